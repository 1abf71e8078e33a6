# Bad inputs for the project's own measures, one per FAULT: macros_removed, clock_pin_open, slvt_heavy,
# clock_buffer_weak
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
  clock_buffer_weak {
    # the clock buffer with the most register clock pins on its output net
    # swapped to the smallest buffer of its flavour; needs a database with
    # a clock tree. A register clock pin is a pin of use CLOCK on a cell
    # that drives no clock net (a clock gate drives one).
    set weakest ""
    set most 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        set drives_clock 0
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            set drives_clock 1
          }
        }
        if {!$drives_clock} {
          incr registers
        }
      }
      if {$registers > $most} {
        set most $registers
        set weakest $inst
      }
    }
    if {$weakest eq ""} {
      error "no clock buffer drives register clock pins; the database has no clock tree"
    }
    # The smallest buffer of the same flavour (the name's last field: L, R or SL)
    set flavour [lindex [split [[$weakest getMaster] getName] _] end]
    set smallest ""
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[string match BUF* [$master getName]] && [lindex [split [$master getName] _] end] eq $flavour
            && ($smallest eq "" || [$master getWidth] < [$smallest getWidth])} {
          set smallest $master
        }
      }
    }
    puts "clock buffer [$weakest getName] ([[$weakest getMaster] getName], $most register clock pins) swapped to [$smallest getName]"
    $weakest swapMaster $smallest
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $::env(FAULT_DB)
