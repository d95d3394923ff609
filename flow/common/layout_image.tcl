read_db $::env(IMAGE_ODB)
gui::show "source $::env(IMAGE_SCRIPT)" false
