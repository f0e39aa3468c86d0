# Supplies of placement cells

# Connect the supply pins of buffers that repair added during placement, which the
# floorplan's global connection never saw.
global_connect
