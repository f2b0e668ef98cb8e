# Placed database as DEF, for the floorplan check
read_db $::env(DB)
write_def $::env(DEF)
