# DEF of one stage's database, for a comparison of two builds
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
