# Global placement, timing-driven at the slow corner, then scan stitching
source flow/setup.tcl
read_db $::env(BUILD)/4_scan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/layers.tcl

# Cells the repair inside timing-driven placement may not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

global_placement -timing_driven -density 0.6

source flow/scan_stitch.tcl

# Supplies of the buffers that placement added
global_connect

write_db $::env(BUILD)/5_gpl.odb
