# Bad inputs for the project's own measures, one per FAULT: macros_removed, clock_pin_open, slvt_heavy
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

switch $::env(FAULT) {
  macros_removed {
    # the 16 way macros taken out, which leaves the L's core about a quarter full
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        odb::dbInst_destroy $inst
      }
    }
  }
  clock_pin_open {
    # one scan flop's clock pin left on a net of its own, with no driver
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [odb::dbNet_create $block open_clock_net]
        puts "clock pin of [$inst getName] opened"
        break
      }
    }
  }
  slvt_heavy {
    # LVT and RVT cells swapped to their SLVT twins until 40% of the cells are SLVT
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} {
        continue
      }
      if {[string match *_SL [$master getName]]} {
        incr slvt
      } else {
        lappend cells $inst
      }
    }
    set needed [expr {int(0.40 * ($slvt + [llength $cells])) - $slvt}]
    foreach inst [lrange $cells 0 [expr {$needed - 1}]] {
      set twin [[ord::get_db] findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
      if {$twin eq "NULL"} {
        error "[[$inst getMaster] getName] has no SLVT twin"
      }
      $inst swapMaster $twin
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $::env(FAULT_DB)
