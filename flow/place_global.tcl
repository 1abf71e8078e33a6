# Global placement, timing-driven at the slow corner, then scan stitching
source flow/setup.tcl
read_db $::env(BUILD)/4_scan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/layers.tcl

# Cells the repair inside timing-driven placement may not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# The logic gathers in the corner square, between the ways it serves. At the
# platform's density of 0.6, with the clock tree and hold buffers added there
# later, global routing overflowed there by over 100 tracks a gcell while the
# east end of the south arm stayed empty. A density of 0.5 and
# routability-driven spreading give the corner square room for them.
global_placement -timing_driven -routability_driven -density 0.5

source flow/scan_stitch.tcl

# Supplies of the buffers that placement added
global_connect

write_db $::env(BUILD)/5_gpl.odb
