read_db $::env(RAST_PICTURE_ODB)
write_def $::env(RAST_PICTURE_DEF)
