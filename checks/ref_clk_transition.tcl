# ref_clk transition at the PLL's reference pin at every corner

source [file join [file dirname [info script]] common.tcl]

check::run ref_clk_transition 40ps {
  set limit 40.0
  set corners {ss tt ff}
  set block [check::read_layout [check::setting CHECK_DEF]]
  check::pll $block
  check::read_corners $corners
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  puts "parasitics: [check::parasitics $corners]"

  # Net from the reference buffer
  set pin [get_pins u_pll/ref_clk]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  foreach driver $drivers {
    puts "driver: [get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"
  }
  if {![llength $drivers]} {
    puts "driver: port [get_full_name [get_ports -of_objects $net]]"
  }

  # Worst edge at each corner
  set worst 0.0
  foreach corner $corners {
    sta::redirect_string_begin
    report_slews -scenes $corner -digits 2 $pin
    set text [sta::redirect_string_end]
    set values {}
    foreach line [split $text "\n"] {
      if {[string first [get_full_name $pin] $line] >= 0} {
        foreach {all value} [regexp -all -inline {(-?[0-9]+\.[0-9]+)} $line] {
          lappend values $value
        }
      }
    }
    if {![llength $values]} {
      error "no slew for [get_full_name $pin] at $corner:\n$text"
    }
    set edge [tcl::mathfunc::max {*}$values]
    set worst [expr {max($worst, $edge)}]
    puts [format "corner %s: %.1f ps" $corner $edge]
  }
  check::result [expr {$worst <= $limit}] [format "%.1fps" $worst]
}
