# Cell restrictions
# The floorplan stage repairs timing without the list that later stages set, so it is set here too.
set_dont_use $::env(DONT_USE_CELLS)
