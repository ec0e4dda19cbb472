# The release 1.2 database with one spare no longer dont_touch
read_db $::env(DB)
[[ord::get_db_block] findInst spare_i001_inv0] setDoNotTouch 0
write_db $::env(OUT)
