# DEF FOR THE PICTURE
read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb
write_def $::env(OBJECTS_DIR)/$::env(IMAGE_STAGE).def
