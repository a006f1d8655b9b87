# Floorplan script stand-in for the check cases: its target puts the good
# slice (63.5% placed) outside the band of 2 points around it.
SLICE_UTILIZATION = 0.600
