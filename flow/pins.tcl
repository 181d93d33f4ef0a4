# Port pins on the edges of the L, grouped by interface

source [file join [file dirname [info script]] l_shape.tcl]
lassign [l_die] die_x0 die_y0 die_x1 die_y1 notch_x notch_y
lassign [l_core] core_x0 core_y0 core_x1 core_y1

# Horizontal pins on M6 pass over the register files at the left edge, which block M1 to M4.
# Pins stand on the routing tracks, every sixth on M6 and every tenth on M5.
set side_layer M6
set side_pitch 0.384
set end_layer M5
set end_pitch 0.48
set pin_depth 0.2

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

# Places the ports in order along one edge, each pin inside the die and touching the edge: left
# and wall pins run upwards at a fixed x, bottom and top pins rightwards at a fixed y. The notch
# wall faces right, so its pins lie left of it.
# The pitch is rounded to a whole number of tracks, so every pin lands on a track and not only
# the first. A pin between tracks has no access point for the parent's router.
proc pin_row {ports layer edge fixed start pitch} {
  upvar pin_depth depth
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set tracks [expr {$edge in {left wall} ? [$grid getGridY] : [$grid getGridX]}]
  set offset [lindex $tracks 0]
  set track [expr {[lindex $tracks 1] - $offset}]
  set step [expr {max(1, round($pitch * $dbu / $track)) * $track}]
  set position [expr {$offset + int(ceil(($start * $dbu - $offset) / double($track))) * $track}]
  set inward [dict get {left 1 wall -1 bottom 1 top -1} $edge]
  set depth_center [expr {$fixed + $inward * $depth / 2}]
  foreach port $ports {
    set along [expr {double($position) / $dbu}]
    if {$edge in {left wall}} {
      place_pin -pin_name $port -layer $layer -location [list $depth_center $along] -pin_size [list $depth $width]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $along $depth_center] -pin_size [list $width $depth]
    }
    incr position $step
  }
  return [expr {double($position) / $dbu}]
}

# lsi and spo, left edge of the lower band
set lsi_ports [concat [bus lsi_tdata 128] lsi_tvalid lsi_tlast [bus lsi_tuser 4] lsi_tready]
set spo_ports [concat [bus spo_tdata 64] spo_tvalid spo_tlast spo_tready]
set position [pin_row $lsi_ports $side_layer left $die_x0 [expr {$die_y0 + 4.0}] $side_pitch]
set position [pin_row {fab_clk fab_rst_n} $side_layer left $die_x0 [expr {$position + 1.0}] 1.0]
pin_row $spo_ports $side_layer left $die_x0 [expr {$position + 1.0}] $side_pitch

# cand, top edge of the upper arm, ending above the candidate lists at the inside corner
set cand_ports [concat [bus cand_data 28] cand_valid cand_ready]
set start [expr {$notch_x - 6.0 - [llength $cand_ports] * $end_pitch}]
pin_row $cand_ports $end_layer top $die_y1 $start $end_pitch

# vec, left wall of the notch, beside the vec FIFO
set vec_ports [concat [bus vec_data 40] vec_valid vec_ready]
set start [expr {$notch_y + 0.5 * ($die_y1 - $notch_y) - 0.5 * [llength $vec_ports] * $side_pitch}]
pin_row $vec_ports $side_layer wall $notch_x $start $side_pitch

# Ring, resets and test, bottom edge of the lower band near the left corner
set ring_ports [concat ring_clk ring_rst_n [bus ring_in_data 16] ring_in_valid [bus ring_out_data 16] ring_out_valid]
set test_ports [concat core_rst_n test_clk test_mode test_se [bus test_si 8] [bus test_so 8]]
set position [pin_row $ring_ports $end_layer bottom $die_y0 [expr {$die_x0 + 14.0}] $end_pitch]
pin_row $test_ports $end_layer bottom $die_y0 [expr {$position + 2.0}] $end_pitch

# ref_clk enters just left of the PLL keep-out, which fills the bottom-right corner of the core.
set block [ord::get_db_block]
set pll_width [expr {double([[[$block findInst u_pll] getMaster] getWidth]) / [$block getDbUnitsPerMicron]}]
set keep_out_left [expr {$core_x1 - $pll_width - $::env(PLL_KEEP_OUT)}]
pin_row ref_clk $end_layer bottom $die_y0 [expr {$keep_out_left - 2.0}] $end_pitch
