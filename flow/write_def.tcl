# Writes a stage's database as DEF
read_db $::env(ODB)
write_def $::env(DEF)
