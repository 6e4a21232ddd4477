# Placement and clock tree of one layout stage, as DEF for the power session

read_db $::env(POWER_DB)
write_def $::env(POWER_DEF)
