# Detailed placement
source flow/setup.tcl
read_db $::env(BUILD)/5_gpl.odb

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD)/6_dpl.odb
write_def $::env(BUILD)/6_dpl.def
