# SLVT share of the standard cells

source [file join [file dirname [info script]] common.tcl]

# The specification allows 32%, which is also the goal of release 1.4. SLVT_GOAL_PCT can set
# a tighter goal.
set goal [check::setting SLVT_GOAL_PCT 32]

check::run slvt_share 32% {
  set limit 32.0
  set block [check::read_layout [check::setting CHECK_DEF]]

  # Cells by flavour
  # Taps, fill and decap cells are physical only and are left out; tie cells count.
  set counts [dict create R 0 L 0 SL 0]
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr left_out
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      error "cell $name of [$inst getName] has no threshold suffix"
    }
    dict incr counts $flavour
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    error "no standard cells"
  }
  dict for {flavour count} $counts {
    puts [format "cells %-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  puts "cells in all $total; taps, fill and decap left out: $left_out"
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "SLVT share %.1f%%: the specification's limit %.1f%%, the release goal %.1f%%" $share $limit $goal]
  check::result [expr {$share <= $limit && $share <= $goal}] [format "%.1f%%" $share]
}
