# Cells to avoid

# Load the list before the stage repairs timing. The stock floorplan stage
# repairs without it and sizes up to the weak cells that the platform bars.
set_dont_use $::env(DONT_USE_CELLS)
