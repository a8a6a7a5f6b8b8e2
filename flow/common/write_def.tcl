# DEF copy of a saved stage, for the picture, the checks and sign-off

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
