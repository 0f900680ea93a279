# AFTER THE FLOORPLAN (the low-power build's tile)
# The router's parts of the build (POWER_PARTS_TCL, kept in the database
# for every later stage), then the 1100 grade's step after the floorplan
# (BASE_POST_FLOORPLAN_TCL).
source $::env(POWER_PARTS_TCL)
source $::env(BASE_POST_FLOORPLAN_TCL)
