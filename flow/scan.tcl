# Scan flops: every DFFHQN becomes its scan twin SDFH, SE on scan_en
# OpenROAD's scan_replace crashes on this kit, so the swap is done here in
# odb. The chains are stitched by location after global placement; until
# then every SI is tied low.
source flow/setup.tcl
read_db $::env(BUILD)/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}

# Tie for the unstitched scan inputs
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm L] connect $tie_net

# Swap
# Only DFFHQN and DFFLQN have a scan twin (SDFH, SDFL) with the same output
# QN; any other register or latch in the netlist stops the flow.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFASRHQN|DFFHQx|DFFLQx|DHL|DLL)} $master]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
if {!$swapped} {
  error "no flop to swap"
}
puts "scan: $swapped flops swapped to their scan twins"

# Supplies of the new cells
global_connect

write_db $::env(BUILD)/4_scan.odb
