# Floorplan script stand-in for the check cases: it sets no target.
SLICE_HEIGHT = 112.0
