# Macro placement along the data flow
#
# Every SRAM and register file has its pins on the left edge (M4), so R0 faces its pins to the
# left and MY to the right. Macros stand in pairs whose pin edges face each other across a
# routing channel, and pairs stand back to back, so each pin edge sees its logic past the end of
# the channel.

source [file join [file dirname [info script]] l_shape.tcl]
lassign [l_core] core_x0 core_y0 core_x1 core_y1 notch_x notch_y

# Macros that stand side by side or stacked keep this gap. Where they abut, a pin near the
# corner of one lies closer to the other's obstruction than the M4 spacing allows.
set ::macro_gap 0.5

# Finds the one instance of a master whose name fits one of the patterns. In the patterns ? stands
# for the hierarchy separator, whatever the netlist uses, and names are matched without the
# escapes that the netlist puts before brackets.
proc find_macro {master args} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] instances of $master match $args"
  }
  return [lindex $found 0]
}

# Patterns for the memory at an index of a unit, numbered in its name (u_luma_ram3) or by a
# generate loop (g_luma[3].u_luma_ram).
proc indexed {unit memory index} {
  list "${unit}?*${memory}${index}?u_macro" "${unit}?*\\\[${index}\\\]?${memory}?u_macro"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Places a macro and returns its box in microns. The placer snaps it to the pin tracks, which
# can move it up or right by a fraction of a track, so it is moved back where it would cross
# the limits given.
proc put {inst x y orientation {max_x ""} {max_y ""}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set try 0} {$try < 3} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set box [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    set over_x [expr {$max_x eq "" ? 0 : [lindex $box 2] - $max_x}]
    set over_y [expr {$max_y eq "" ? 0 : [lindex $box 3] - $max_y}]
    if {$over_x <= 0 && $over_y <= 0} {
      break
    }
    if {$over_x > 0} {
      set x [expr {$x - $over_x - 0.05}]
    }
    if {$over_y > 0} {
      set y [expr {$y - $over_y - 0.05}]
    }
  }
  if {$over_x > 0 || $over_y > 0} {
    error "macro placement: [$inst getName] crosses its limit"
  }
  $inst setPlacementStatus FIRM
  return $box
}

# Hard placement blockage in microns
proc keep_clear {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Places pairs left to right from x, each a left macro turned MY and a right one at R0 with a
# channel between their pin edges, which is kept clear of cells. Returns the right end.
proc pair_row {insts x y channel {top_aligned 0}} {
  foreach {left right} $insts {
    lassign [macro_size $left] width height
    set base [expr {$top_aligned ? $y - $height : $y}]
    set max_y [expr {$top_aligned ? $y : ""}]
    lassign [put $left $x $base MY "" $max_y] left_x0 left_y0 left_x1 left_y1
    lassign [put $right [expr {$left_x1 + $channel}] $left_y0 R0 "" $max_y] right_x0 right_y0 right_x1 right_y1
    keep_clear $left_x1 $left_y0 $right_x0 $left_y1
    set x [expr {$right_x1 + $::macro_gap}]
  }
  return [expr {$x - $::macro_gap}]
}

# PLL in the bottom-right corner, with its keep-out
set pll [find_macro frc_pll u_pll]
lassign [macro_size $pll] pll_width pll_height
set keep_out $::env(PLL_KEEP_OUT)
lassign [put $pll [expr {$core_x1 - $pll_width}] $core_y0 R0 $core_x1] pll_x0 pll_y0 pll_x1 pll_y1
keep_clear [expr {$pll_x0 - $keep_out}] $core_y0 $core_x1 [expr {$pll_y1 + $keep_out}]

# Transform RAMs along the bottom edge, left of the PLL
# The cross-power pair comes first, nearest the lsi and spo FIFOs, then the corner-turn pairs.
# A gap of 15 um of rows is left beside the keep-out for the PLL's clock gate and control.
set transform_rams {}
foreach {memory index} {u_cross_ram 0 u_cross_ram 1 u_corner_ram 0 u_corner_ram 1 u_corner_ram 2 u_corner_ram 3} {
  lappend transform_rams [find_macro fakeram_256x64 {*}[indexed u_transform $memory $index]]
}
set fifo_lo [find_macro fakeregfile_64x64 u_lsi_fifo?*u_regfile_lo?u_macro {*}[indexed u_lsi_fifo* u_regfile 0]]
set fifo_hi [find_macro fakeregfile_64x64 u_lsi_fifo?*u_regfile_hi?u_macro {*}[indexed u_lsi_fifo* u_regfile 1]]
set fifo_spo [find_macro fakeregfile_64x64 u_spo_fifo?*u_regfile?u_macro]
lassign [macro_size $fifo_lo] fifo_width fifo_height
set transform_channel 8.0
lassign [macro_size [lindex $transform_rams 0]] ram_width ram_height
set row_width [expr {6 * $ram_width + 3 * $transform_channel + 2 * $::macro_gap}]
set row_end [expr {$core_x1 - $pll_width - $keep_out - 15.0}]
if {$row_end - $row_width < $core_x0 + $fifo_width + 14.0} {
  error "macro placement: the lower band is too narrow for the transform RAMs"
}
pair_row $transform_rams [expr {$row_end - $row_width}] $core_y0 $transform_channel

# lsi and spo FIFOs, stacked against the left edge of the lower band, pins towards the core
set y [expr {$core_y0 + 0.5 * ($notch_y - $core_y0 - 3 * $fifo_height - 2 * $::macro_gap)}]
foreach fifo [list $fifo_lo $fifo_hi $fifo_spo] {
  set y [expr {[lindex [put $fifo $core_x0 $y MY] 3] + $::macro_gap}]
}

# Row-above peak table at the inside corner
# One RAM sits below the corner and one above it against the notch wall, both facing the
# peak search to their left.
set peak_low [find_macro fakeram7_256x34 {*}[indexed u_peaks u_peak_ram 0]]
set peak_high [find_macro fakeram7_256x34 {*}[indexed u_peaks u_peak_ram 1]]
lassign [macro_size $peak_low] peak_width peak_height
put $peak_low [expr {$notch_x - $peak_width}] [expr {$notch_y - $peak_height - $::macro_gap}] R0 $notch_x
set vec_low [lindex [put $peak_high [expr {$notch_x - $peak_width}] $notch_y R0 $notch_x] 3]

# Upper arm, under the top edge: luma RAM pairs from the left edge, then the cand FIFO back to
# back with the last luma RAM, a channel, and the two candidate lists in the corner at the wall.
set luma_rams {}
for {set index 0} {$index < 6} {incr index} {
  lappend luma_rams [find_macro fakeram_256x64 {*}[indexed u_rematch u_luma_ram $index]]
}
set cand_fifo [find_macro fakeregfile_32x46 u_cand_fifo?*u_regfile?u_macro]
set cand_list0 [find_macro fakeram7_64x28 {*}[indexed u_rematch u_cand_ram 0]]
set cand_list1 [find_macro fakeram7_64x28 {*}[indexed u_rematch u_cand_ram 1]]
lassign [macro_size $cand_fifo] cand_fifo_width cand_fifo_height
lassign [macro_size $cand_list0] list_width list_height
set cand_channel 6.0
set spare [expr {$notch_x - $core_x0 - 6 * $ram_width - $cand_fifo_width - $cand_channel - $list_width - 3 * $::macro_gap}]
set luma_channel [expr {min(10.0, $spare / 3.0)}]
if {$luma_channel < 4.0} {
  error "macro placement: the upper arm is too narrow for the luma RAMs ($spare um to spare)"
}
set x [expr {[pair_row $luma_rams $core_x0 $core_y1 $luma_channel 1] + $::macro_gap}]
lassign [put $cand_fifo $x [expr {$core_y1 - $cand_fifo_height}] MY "" $core_y1] fifo_x0 fifo_y0 fifo_x1 fifo_y1
lassign [put $cand_list0 [expr {$notch_x - $list_width}] [expr {$core_y1 - $list_height}] R0 $notch_x $core_y1] list_x0 list_y0
lassign [put $cand_list1 $list_x0 [expr {$list_y0 - $list_height - $::macro_gap}] R0 $notch_x \
  [expr {$list_y0 - $::macro_gap}]] list_x0 list_y0
keep_clear $fifo_x1 $fifo_y0 $list_x0 $fifo_y1

# vec FIFO against the notch wall, between the peak table and the candidate lists
set vec_fifo [find_macro fakeregfile_32x46 u_vec_fifo?*u_regfile?u_macro]
lassign [macro_size $vec_fifo] vec_width vec_height
set vec_high $list_y0
if {$vec_high - $vec_low < $vec_height} {
  error "macro placement: no room for the vec FIFO on the notch wall"
}
put $vec_fifo [expr {$notch_x - $vec_width}] [expr {0.5 * ($vec_low + $vec_high - $vec_height)}] R0 $notch_x
