# Placed partition as DEF, for the layout picture
read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb
write_def $::env(OBJECTS_DIR)/$::env(IMAGE_STAGE).def
