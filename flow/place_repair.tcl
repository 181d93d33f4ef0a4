# Setup repair on placement estimates, and the reset nets kept for the later repairs

source [file join [file dirname [info script]] clock_net.tcl]

# Setup repair
# The resize step repairs only slew and load. The transform paths' input muxes drive long wires
# from the corner-turn RAMs, so they are sized and buffered here, before the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
report_worst_slack -max -digits 1

# Reset nets behind their last gate
# A reset port meets the other sources of the same reset, such as a synchronizer's last stage
# or the PLL enable, in a gate in front of the asynchronous pins. Hold buffers after that gate
# also delay the port's path under its 1 ns bound: six of them took 200 ps of the bypass
# recovery margin of core_rst_n in release 1.2. The nets from such a gate to the pins are
# therefore left to no repair, and hold is mended on the other sources' own inputs.
proc reset_sources {iterm} {
  set found {}
  set seen {}
  set front [list [$iterm getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          dict set found port 1
        }
      }
      set source [clock_net::driver $net]
      if {$source eq "NULL"} {
        continue
      }
      set inst [$source getInst]
      if {[clock_net::is_register $inst]} {
        dict set found register 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  dict keys $found
}

set block [ord::get_db_block]
set kept {}
set reset_pins 0
foreach inst [$block getInsts] {
  if {![clock_net::is_register $inst]} {
    continue
  }
  foreach name {SETN RESETN} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [reset_sources $iterm]] < 2} {
      continue
    }
    incr reset_pins
    set net [$iterm getNet]
    while {1} {
      dict set kept [$net getName] $net
      set source [clock_net::driver $net]
      if {$source eq "NULL" || ![clock_net::is_repeater [$source getInst]]} {
        break
      }
      set net [[[$source getInst] findITerm A] getNet]
      if {[llength [$net getBTerms]]} {
        break
      }
    }
  }
}
foreach net [dict values $kept] {
  $net setDoNotTouch 1
}
puts "reset nets: [dict size $kept] nets before $reset_pins asynchronous pins that a port and registers reach, left to no repair"
