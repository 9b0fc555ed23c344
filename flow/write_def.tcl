# DEF of a layout stage

read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)
