# DEF of a database, for comparing two builds
read_db $::env(DB)
write_def $::env(DEF)
