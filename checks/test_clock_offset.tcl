# Offset between the domains' mean test_clk arrivals in the test modes, routed and extracted

source [file join [file dirname [info script]] common.tcl]

# In bypass and shift the port budgets count from the mean test_clk arrival, which the core
# domain sets, so each ps that another domain's registers come later must be paid on every port
# input and crossing into that domain as hold delay. The smallest hold cell (BUFx2, RVT) adds
# 12.8 ps at FF, so an offset under 10 ps costs such a path at most one cell, where the 38 to
# 47 ps of release 1.2 cost four to eight.
set offset_limit [check::setting TEST_CLOCK_OFFSET_LIMIT_PS 10]

check::run test_clock_offset ${offset_limit}ps {
  set corners {ss ff}
  set block [check::read_layout [check::setting CHECK_DEF]]
  if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
    error "the offset is judged on a routed layout with its SPEF only"
  }
  check::read_corners $corners
  read_sdc constraints/bypass.sdc
  set_propagated_clock [all_clocks]
  puts "parasitics: [check::parasitics $corners]"

  # Domain of a register: the root mux that its clock comes through, up the buffers and
  # inverters of the tree
  proc root_mux {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set source ""
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set source [$other getInst]
        }
      }
      if {$source eq ""} {
        return ""
      }
      set master [[$source getMaster] getName]
      if {[string match AO22* $master]} {
        return [$source getName]
      }
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return ""
      }
      set net [[$source findITerm A] getNet]
    }
    return ""
  }

  set domains [dict create]
  set outside 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set mux [root_mux $iterm]
    if {![regexp {u_(core|fab|ring)_clock_mux} $mux -> domain]} {
      incr outside
      continue
    }
    dict lappend domains $domain $pin
  }
  if {[dict size $domains] != 3} {
    error "registers found behind [dict size $domains] root muxes, not 3: [dict keys $domains]"
  }
  puts "registers on no root mux (the lock synchronizers on the PLL clock), left out: $outside"

  # Middle of the early and late arrival of test_clk's rising edge, as the port budgets take it
  proc arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[string first "(test_clk ^)" $line] >= 0 && [regexp {(-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
        return [expr {($early + $late) / 2.0}]
      }
    }
    error "no arrival of test_clk at [get_full_name $pin] ($corner)"
  }

  set largest 0.0
  foreach corner $corners {
    set means {}
    dict for {domain pins} $domains {
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [arrival $pin $corner]}]
      }
      dict set means $domain [expr {$sum / [llength $pins]}]
      puts [format "%s %-4s %5d registers, mean test_clk arrival %6.1f ps" $corner $domain [llength $pins] \
        [dict get $means $domain]]
    }
    set values [dict values $means]
    set offset [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "%s offset between domains %.1f ps" $corner $offset]
    set largest [expr {max($largest, $offset)}]
  }
  check::result [expr {$largest <= $offset_limit}] [format "%.1fps" $largest]
}
