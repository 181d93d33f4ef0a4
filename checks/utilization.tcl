# Utilization over the L-shaped core: cells, taps and macros

source [file join [file dirname [info script]] common.tcl]

set target [check::setting UTILIZATION_TARGET 53]
set spread [check::setting UTILIZATION_SPREAD 5]
set low [expr {$target - $spread}]
set high [expr {$target + $spread}]

check::run utilization [format "%g-%g%%" $low $high] {
  set def [check::setting CHECK_DEF]
  set block [check::read_layout $def]
  set core [check::core_l $def]
  set core_area [expr {[check::area [lindex $core 0]] + [check::area [lindex $core 1]]}]

  # Areas by kind; fill and decap cells are left out
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  set outside {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set box [check::box_um [$inst getBBox]]
    set inside [expr {[check::area [check::clip $box [lindex $core 0]]] + [check::area [check::clip $box [lindex $core 1]]]}]
    if {$inside < [check::area $box] - 1e-6} {
      lappend outside [$inst getName]
    }
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      set kind taps
    } else {
      set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [check::area $box]}]
  }
  if {[llength $outside]} {
    error "[llength $outside] instances lie partly outside the core L: [lrange $outside 0 2]"
  }
  set used [tcl::mathop::+ {*}[dict values $areas]]
  puts [format "core L %.1f um2: cells %.1f, taps %.1f, macros %.1f um2" $core_area \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros]]
  set utilization [expr {100.0 * $used / $core_area}]
  check::result [expr {$utilization >= $low && $utilization <= $high}] [format "%.1f%%" $utilization]
}
