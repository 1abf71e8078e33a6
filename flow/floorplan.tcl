# Floorplan: L outline, way macros, ports and taps
source flow/setup.tcl

read_verilog $::env(BUILD)/1_synth.v
link_design gauge_drt

# L outline
# The notch, the home agent's place, is the northeast rectangle of one third
# of the bounding box. The box is sized from the macro rows and the cell area
# measured after the clock tree and its repair (run route-1, netlist of
# commit 55e9331):
#   notch height: two rows of ways and a 20 um gap, 2 x 42 + 20 = 104 um,
#   plus 0.5 um that the rounding of rows and macro tracks takes
#   cells 7,114 um2 (with tree, repair and hold buffers) + macros 8,618 um2
#   = 15,732 um2, and 14,670 um2 at placement
#   L of 28,800 um2: 54.6% after the tree and 50.9% placed, both within
#   the 53% +/- 3 band; box 1.5 x L = 43,200 um2, notch 14,400 um2
#   notch width 14,400 / 104.5 = 137.8 um, which holds the south row of
#   four ways (4 x 31.65 + 1.08 margin = 127.7 um)
#   legs: (leg + 137.8) x (leg + 104.5) = 43,200, so leg = 87.36 um
#   box 225.16 x 191.86 um
# The first cut, 212.4 x 188.2 um with 84.2 um legs, was sized from the
# cells at placement alone and gave 59.1% after the tree.
# Widths are rounded down to whole sites and heights to whole rows, so that
# rows fill the L exactly.
set site_width 0.054
set row_height 0.27
set box_width [expr {floor(225.16 / $site_width) * $site_width}]
set box_height [expr {floor(191.86 / $row_height) * $row_height}]
set west_leg [expr {floor(87.36 / $site_width) * $site_width}]
set south_leg [expr {floor(87.36 / $row_height) * $row_height}]
set outline [list 0 0  $box_width 0  $box_width $south_leg  $west_leg $south_leg \
  $west_leg $box_height  0 $box_height]

# The rows stop 1.08 um (4 rows, 20 sites) inside every edge, so that the
# outermost rails and their vias lie inside the die, clear of the pins.
set margin 1.08
set core_outline [list $margin $margin \
  [expr {$box_width - $margin}] $margin \
  [expr {$box_width - $margin}] [expr {$south_leg - $margin}] \
  [expr {$west_leg - $margin}] [expr {$south_leg - $margin}] \
  [expr {$west_leg - $margin}] [expr {$box_height - $margin}] \
  $margin [expr {$box_height - $margin}]]
initialize_floorplan -die_area $outline -core_area $core_outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Way macros
# A way is its tag macro (MY, pins east), a 6 um pin channel and its vector
# macro (R0, pins west); the channel opens at both ends. Macros never turn,
# since their M4 pins and supply stripes run east-west. Neighbouring ways
# abut on their pinless sides.
# Ways 0 and 1 sit on the corner square, ways 2 and 3 against the north edge,
# and ways 4 to 7 along the south edge from the east end, so the spare width
# of the south arm joins the corner square.
# The clock pin is at the macro's top. Ways 2 and 3 are mirrored about the x
# axis (tag R180, vector MX), so that their clock pins, too, sit at the
# channel end that opens into rows, where the macro clock buffer stands.
set block [ord::get_db_block]
set channel 6.0
set tag_width [expr {[[[ord::get_db] findMaster fakeram7_256x34] getWidth] / 1000.0}]
set vec_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / 1000.0}]
set macro_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / 1000.0}]
set way_width [expr {$tag_width + $channel + $vec_width}]
set south_row_x [expr {$box_width - $margin - 4 * $way_width}]

# A macro's M4 pins fall on the M4 tracks when its y is a multiple of 0.048 um.
set track 0.048
set lower_row_y [expr {ceil(($south_leg - $margin) / $track) * $track}]
set upper_row_y [expr {floor(($box_height - $margin - $macro_height) / $track) * $track}]
set south_row_y [expr {ceil($margin / $track) * $track}]
if {$south_row_x < $west_leg || $upper_row_y - $lower_row_y - $macro_height < 20} {
  error "the ways do not fit the outline"
}

proc way_origin {way} {
  global margin way_width south_row_x lower_row_y upper_row_y south_row_y
  if {$way < 2} {
    return [list [expr {$margin + $way * $way_width}] $lower_row_y]
  }
  if {$way < 4} {
    return [list [expr {$margin + ($way - 2) * $way_width}] $upper_row_y]
  }
  return [list [expr {$south_row_x + ($way - 4) * $way_width}] $south_row_y]
}

set way_macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} {
    continue
  }
  if {![regexp {u_way_(\d+)/} [$inst getName] -> way]} {
    error "macro [$inst getName] is not in a way"
  }
  lassign [way_origin $way] x y
  set mirrored [expr {$way == 2 || $way == 3}]
  if {$master eq "fakeram7_256x34"} {
    set orientation [expr {$mirrored ? "R180" : "MY"}]
  } else {
    set x [expr {$x + $tag_width + $channel}]
    set orientation [expr {$mirrored ? "MX" : "R0"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  incr way_macros
}
if {$way_macros != 16} {
  error "found $way_macros way macros, not 16"
}

# Rows around the ways
# A 3 um halo on both sides of the 6 um channel leaves no row in it, so the
# channel is for wires only; slivers under 5 um are dropped.
set halo_x 3
set halo_y 2
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 5

# Channel mouths
# Soft blockages keep the placer out of the 8 um beyond each end of a
# channel, where its wires fan out; timing repair may still put buffers there.
set mouth_depth 8
for {set way 0} {$way < 8} {incr way} {
  lassign [way_origin $way] x y
  set left [expr {round(($x + $tag_width) * 1000)}]
  set right [expr {round(($x + $tag_width + $channel) * 1000)}]
  set bottom [expr {round(($y - $halo_y - $mouth_depth) * 1000)}]
  set top [expr {round(($y + $macro_height + $halo_y + $mouth_depth) * 1000)}]
  if {$y > $south_row_y} {
    set mouth [odb::dbBlockage_create $block $left $bottom $right [expr {round($y * 1000)}]]
    $mouth setSoft
  }
  if {$y < $upper_row_y} {
    set mouth [odb::dbBlockage_create $block $left [expr {round(($y + $macro_height) * 1000)}] $right $top]
    $mouth setSoft
  }
}

# Ports
# Each group of ports is spread over its stretch of edge, in the order given,
# on the tracks of its layer (both start at 0.012 um with a 0.048 um pitch).
# Pins are 0.2 um deep and lie inside the die: M4 on the west and notch-west
# edges, M5 on the others.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc place_ports_along {names layer edge from to} {
  set step [expr {($to - $from) / double([llength $names])}]
  set along [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    if {$layer eq "M4"} {
      place_pin -pin_name $name -layer M4 -location [list $edge $track] -pin_size {0.2 0.024}
    } else {
      place_pin -pin_name $name -layer M5 -location [list $track $edge] -pin_size {0.024 0.2}
    }
    set along [expr {$along + $step}]
  }
}

set pin_center 0.1

# west: request in, prediction out, core clock and reset, below the west arm's ways
set west_ports [ports_matching {pred_tag* pred_clean pred_valid clk rst_n req_valid req_ready req_op* req_socket* req_tag* req_addr*}]
place_ports_along [lreverse $west_ports] M4 $pin_center 2 [expr {$lower_row_y - $halo_y - 1}]

# south: writebacks, west of the south arm's ways
set south_ports [ports_matching {wb_valid wb_ready wb_addr*}]
place_ports_along $south_ports M5 $pin_center 2 [expr {$south_row_x - $halo_x - 2}]

# north: APB, its clock and reset, scan; east of the north ways
set north_ports [ports_matching {pclk presetn apb_* scan_en scan_in* scan_out*}]
set north_from [expr {$margin + 2 * $way_width + $halo_x + 1}]
place_ports_along $north_ports M5 [expr {$box_height - $pin_center}] $north_from [expr {$west_leg - 1}]

# notch: probe in on its west edge and release out on its south edge, both
# starting at the inner corner with a pitch of 0.576 um (12 tracks)
set pitch 0.576
set probe_ports [ports_matching {prb_valid prb_ready prb_id* prb_region*}]
place_ports_along $probe_ports M4 [expr {$west_leg - $pin_center}] [expr {$south_leg + 1}] \
  [expr {$south_leg + 1 + $pitch * [llength $probe_ports]}]
set release_ports [ports_matching {rls_valid rls_ready rls_id*}]
place_ports_along $release_ports M5 [expr {$south_leg - $pin_center}] [expr {$west_leg + 1}] \
  [expr {$west_leg + 1 + $pitch * [llength $release_ports]}]

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# Taps
# Both wells of every cell within 25 um of a tap; short rows beside the
# macros get a tap at each end.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(BUILD)/2_floorplan.odb
