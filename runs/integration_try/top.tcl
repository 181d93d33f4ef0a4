# The integrator's top with the block as a macro, at one corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty file $path"
  }
  return $path
}

proc figure {args} {
  puts $::result [join $args]
  flush $::result
}

proc try_line {name passed detail} {
  set line "TRY ${name} [expr {$passed ? "PASS" : "FAIL"}] $detail"
  puts $line
  figure check $line
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc pin_centre {instance pin} {
  set box [[[ord::get_db_block] findITerm $instance/$pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One port of the top on a die edge, with a pin on the given layer's track
proc top_pin {name layer x y} {
  set x [microns $x]
  set y [microns $y]
  if {$layer eq "M6"} {
    set size {0.2 0.032}
  } else {
    set size {0.024 0.2}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Setup and hold of one path, split at the block pin
# Each path's figures are read at once and the path is never kept, because OpenROAD crashed in
# an earlier try on a path kept across a later timing search.
proc split_path {to pin delay} {
  set paths [find_timing_paths -to [get_pins $to] -path_delay $delay]
  if {$paths eq ""} {
    error "no $delay path to $to"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set at_pin ""
  set arrival ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {[get_full_name [get_property $point pin]] eq $pin} {
      set at_pin $arrival
    }
  }
  if {$at_pin eq ""} {
    error "the $delay path to $to does not pass $pin"
  }
  return [list $slack $at_pin $arrival]
}

# Cells that drive a pin's net, back to the port
proc driver_chain {instance pin} {
  set chain {}
  set iterm [[ord::get_db_block] findITerm $instance/$pin]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return $chain
    }
    set cell [$driver getInst]
    lappend chain [$cell getName]
    set iterm ""
    foreach candidate [$cell getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
      }
    }
    if {$iterm eq "" || [llength $chain] > 50} {
      error "clock path to $instance/$pin not traced"
    }
  }
}

set corner_libraries {
  SS {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz}
  TT {AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz OA_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib SIMPLE_RVT_TT_nldm_211120.lib.gz}
  FF {AO_RVT_FF_nldm_211120.lib.gz INVBUF_RVT_FF_nldm_220122.lib.gz OA_RVT_FF_nldm_211120.lib.gz SEQ_RVT_FF_nldm_220123.lib SIMPLE_RVT_FF_nldm_211120.lib.gz}
}
set model_names {SS slow TT typical FF fast}

if {[catch {
  set corner [setting TRY_CORNER]
  set views [setting TRY_VIEWS]
  set work [setting TRY_WORK]
  set platform [file join [setting FLOW_HOME] platforms asap7]
  set ::result [open [setting TRY_RESULT] w]

  # Views
  read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour {R L SL} {
    read_lef [need_file $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
  read_lef [need_file $views/matapedia_frc.lef]
  foreach library [dict get $corner_libraries $corner] {
    read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_$library]
  }
  read_liberty [need_file $views/matapedia_frc_[dict get $model_names $corner].lib]
  read_verilog [need_file [setting TRY_REPOSITORY]/runs/integration_try/frc_try_top.v]
  link_design frc_try_top
  set_cmd_units -time ps -capacitance fF

  # Floorplan
  lassign [setting TRY_DIE] die_width die_height
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
  source [need_file $platform/openRoad/make_tracks.tcl]
  source [need_file $platform/setRC.tcl]
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]

  # Block and ports
  lassign [setting TRY_ORIGIN] origin_x origin_y
  set macro [$block findInst u_frc]
  $macro setOrient R0
  $macro setLocation [dbu $origin_x] [dbu $origin_y]
  $macro setPlacementStatus FIRM

  lassign [pin_centre u_frc fab_clk] x y
  top_pin fab_clk M6 0 $y
  lassign [pin_centre u_frc fab_rst_n] x y
  top_pin fab_rst_n M6 0 $y
  lassign [pin_centre u_frc lsi_tdata[0]] x y
  top_pin lsi_in M6 0 $y
  set lsi_pin_y $y
  lassign [pin_centre u_frc test_mode] x y
  top_pin test_mode M5 $x 0
  lassign [pin_centre u_frc test_se] x y
  top_pin test_se M5 $x 0
  lassign [pin_centre u_frc vec_data[0]] x y
  top_pin vec_out M6 [dbu $die_width] $y

  # The flop's clock comes down from above the notch, as the neighbour's clock would.
  lassign [setting TRY_NOTCH_FLOP] notch_x notch_y
  set track_x [expr {round(([dbu $notch_x] - 12) / 48.0) * 48 + 12}]
  top_pin vec_clk M5 $track_x [dbu $die_height]

  # Flops
  # u_lsi_flop stands 5.94 um left of the block, which gives the block pin a data edge of about
  # 43 ps at SS, as in the earlier tries.
  set row_height [dbu 0.27]
  set lsi_flop [$block findInst u_lsi_flop]
  $lsi_flop setLocation [expr {[dbu $origin_x] - [dbu 5.94]}] [expr {($lsi_pin_y / $row_height) * $row_height}]
  $lsi_flop setPlacementStatus PLACED
  set vec_flop [$block findInst u_vec_flop]
  $vec_flop setLocation [dbu $notch_x] [dbu $notch_y]
  $vec_flop setPlacementStatus PLACED

  # Legalization
  detailed_placement
  lassign [$vec_flop getLocation] x y
  set moved [expr {$x != [dbu $notch_x] || $y != [dbu $notch_y]}]
  try_line notch_placement [expr {!$moved}] \
    "u_vec_flop after legalization at [microns $x] [microns $y], wanted at $notch_x $notch_y in the notch"
  $vec_flop setLocation [dbu $notch_x] [dbu $notch_y]
  $vec_flop setPlacementStatus FIRM
  if {[catch {check_placement -verbose} message]} {
    figure placement_check "fails once the flop is back in the notch: $message"
  } else {
    figure placement_check "passes with the flop in the notch"
  }

  # Constraints of the top
  set clock_rows {}
  set channel [open [need_file $work/clocks.txt]]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 5} {
      error "clocks.txt: unparsed line '$line'"
    }
    dict set clock_rows [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  lassign [dict get $clock_rows fab_clk] port period setup hold
  create_clock -name fab_clk -period $period [get_ports {fab_clk vec_clk}]
  set_clock_transition 20 [get_clocks fab_clk]
  set_input_transition 20 [get_ports {fab_clk vec_clk}]
  set_clock_uncertainty -setup $setup [get_clocks fab_clk]
  set_clock_uncertainty -hold $hold [get_clocks fab_clk]

  # Clock tree
  estimate_parasitics -placement
  clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
  detailed_placement
  set lsi_chain [driver_chain u_lsi_flop CLK]
  set block_chain [driver_chain u_frc fab_clk]
  set own [lmap cell $lsi_chain { if {$cell in $block_chain} continue; set cell }]
  set delay_buffers [llength [lsearch -all -glob $own delaybuf*]]
  figure tree u_lsi_flop delay_buffers $delay_buffers own [llength $own] lsi_flop_path [llength $lsi_chain] block_pin_path [llength $block_chain] \
    total [expr {[llength [$block getInsts]] - 3}]
  figure tree_chain u_lsi_flop $lsi_chain
  figure tree_chain u_frc $block_chain

  # Global routing
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  set congestion [file rootname [setting TRY_RESULT]]_congestion.rpt
  global_route -allow_congestion -congestion_report_file $congestion -verbose
  estimate_parasitics -global_routing

  # Two ports with ideal clocks, split at the block pin
  unset_propagated_clock [all_clocks]
  foreach delay {max min} {
    report_checks -to [get_pins u_frc/lsi_tdata[0]] -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1
    report_checks -to [get_pins u_vec_flop/D] -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1
  }
  lassign [split_path u_frc/lsi_tdata[0] u_frc/lsi_tdata[0] max] slack at_pin arrival
  figure ideal lsi_setup needed_by [format %.1f [expr {$arrival + $slack}]] top_share [format %.1f $at_pin] \
    edge [format %.1f [get_property [get_pins u_frc/lsi_tdata[0]] slew_max]]
  lassign [split_path u_frc/lsi_tdata[0] u_frc/lsi_tdata[0] min] slack at_pin arrival
  figure ideal lsi_hold held_until [format %.1f [expr {$arrival - $slack}]]
  lassign [split_path u_vec_flop/D u_frc/vec_data[0] max] slack at_pin arrival
  figure ideal vec_setup valid_after [format %.1f $at_pin] top_share [format %.1f [expr {$period - $setup - $slack - $at_pin}]]
  lassign [split_path u_vec_flop/D u_frc/vec_data[0] min] slack at_pin arrival
  figure ideal vec_hold earliest_change [format %.1f $at_pin]

  # The same paths through the top's tree
  set_propagated_clock [all_clocks]
  foreach {name to pin} {lsi u_frc/lsi_tdata[0] u_frc/lsi_tdata[0] vec u_vec_flop/D u_frc/vec_data[0]} {
    set setup_slack [lindex [split_path $to $pin max] 0]
    set hold_slack [lindex [split_path $to $pin min] 0]
    figure propagated $name setup [format %.1f $setup_slack] hold [format %.1f $hold_slack]
  }
  figure clock_arrival fab_clk block_pin [format %.1f [get_property [get_pins u_frc/fab_clk] arrival_max_rise]] \
    block_pin_edge [format %.1f [get_property [get_pins u_frc/fab_clk] slew_max_rise]] \
    lsi_flop [format %.1f [get_property [get_pins u_lsi_flop/CLK] arrival_max_rise]]

  # Detailed routing at one corner
  if {[setting TRY_DETAILED_ROUTE]} {
    set violations [file rootname [setting TRY_RESULT]]_route_drc.rpt
    if {[catch {detailed_route -output_drc $violations -verbose 1} message]} {
      if {[string match *DRT-0073* $message]} {
        try_line pin_access 0 "block pins that the router can't reach: those of the DRT-0073 lines"
      } else {
        try_line pin_access 0 "not known, the router stopped first"
      }
      try_line detailed_route 0 "stopped: $message"
    } else {
      try_line pin_access 1 "block pins that the router can't reach: none"
      if {![file exists $violations]} {
        error "the router wrote no violation report"
      }
      set channel [open $violations]
      set count [regexp -all -line {^\s*violation type} [read $channel]]
      close $channel
      set unrouted {}
      foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
          lappend unrouted [$net getName]
        }
      }
      try_line detailed_route [expr {$count == 0 && $unrouted eq ""}] \
        "$count violations, unrouted: [expr {$unrouted eq "" ? "none" : [join $unrouted {, }]}]"
    }
  }
  figure end
  close $::result
} message]} {
  puts "TRY top_[setting TRY_CORNER] FAIL $message"
  exit 1
}
puts "TRY top_$corner PASS the session ran every step"
