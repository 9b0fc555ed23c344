# Fill taken out of a routed layout

read_db $::env(DB_FILE)
remove_fillers
write_db $::env(OUT_DB)
