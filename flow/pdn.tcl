# Power grid: M1/M2 rails, M5 to M7 straps, M8/M9 mesh with block pins on M9
source flow/setup.tcl
read_db $::env(BUILD)/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Signals route on M2 to M7, so the straps there stay narrow; M8 and M9 carry
# the current and take the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want 45 nm between V6 cuts and more room between V8 cuts
# than pdngen's default arrays give, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Way macros
# Their supply pins are M4 stripes running east-west over the whole macro;
# M5 straps cross them and join the M6 straps of the core grid above. Ways
# 2 and 3 are mirrored (MX, R180), so every orientation in use is listed.
define_pdn_grid -name ways -voltage_domains CORE -macro \
  -cells {fakeram7_256x34 fakeram_256x64} -orient {R0 MY MX R180} -halo {1 1 1 1}
add_pdn_stripe -grid ways -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid ways -layers {M4 M5}
add_pdn_connect -grid ways -layers {M5 M6}

pdngen

write_db $::env(BUILD)/3_pdn.odb
