# Top ECO settings

# Split the wires that come within a tenth of the slew limit. The ECO reads
# the open extraction, the one whose slews the project is judged on; a limit
# of 230 ps, which served when the ECO read the layout tool's own extraction
# (top run 39), split 160 wires, whose buffers legalizing then moved up to 90
# um from their places in the full side channels, and left one pin 19 ps
# over the limit after three rounds (top run 43).
set_max_transition 290 [current_design]

# Give the long wires on the paths that still miss setup the slew split's
# chain of buffers too
set ::env(ECO_SPLIT_SETUP_SLACK) 0

# Cure the hold misses left after routing with a margin of 8 ps, the hold
# uncertainty, where the first round aims at 15: the later round's padding
# at 15 ps took a port input 0.7 ps short of setup (top run 52)
set ::env(ECO_LATE_HOLD_MARGIN) 8
