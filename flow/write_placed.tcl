read_db $::env(RESULTS)/3_place.odb
write_def $::env(OUT)
