# placement picture: cells shaded by module, supply straps and pins shown, signal nets hidden
read_db $::env(IMAGE_ODB)
gui::show "source $::env(IMAGE_SCRIPT)" false
