# Hand-off views of the block, one step a session

set step $::env(VIEWS_STEP)

if {$step eq "abstract"} {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Outline as rectangles
  # One band between each pair of corner heights, split at the outline's walls.
  set corners [[$block getDieAreaPolygon] getPoints]
  set heights [lsort -integer -unique [lmap point $corners { lindex $point 1 }]]
  set outline {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set walls {}
    foreach point $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
      lassign $point x0 y0
      lassign $next x1 y1
      if {$x0 == $x1 && min($y0, $y1) < $middle && max($y0, $y1) > $middle} {
        lappend walls $x0
      }
    }
    foreach {left right} [lsort -integer $walls] {
      lappend outline [lmap value [list $left $low $right $high] { expr {double($value) / $dbu} }]
    }
  }

  # Abstract
  # write_abstract_lef blocks each layer over the die's bounding box, which would close the
  # notch, and the vec pins on its wall, to the top level. Each obstruction is cut back to the
  # outline, so the notch stays free on every layer.
  set lef_file $::env(VIEWS_LEF)
  write_abstract_lef -bloat_occupied_layers $lef_file
  set die [$block getDieArea]
  set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
  set channel [open $lef_file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set written {}
  set in_obstructions 0
  foreach line $lines {
    set words [string trim $line " ;"]
    if {$words eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $words eq "END"} {
      set in_obstructions 0
    } elseif {$in_obstructions && [lindex $words 0] eq "RECT"} {
      if {[lmap value [lrange $words 1 end] { expr {double($value)} }] ne $die_box} {
        error "abstract: obstruction '$words' is not the die's bounding box"
      }
      foreach rect $outline {
        lappend written [format "     RECT  %s %s %s %s ;" {*}$rect]
      }
      continue
    }
    lappend written $line
  }
  set channel [open $lef_file w]
  puts $channel [join $written \n]
  close $channel

  # Abstract check
  # From the file as written: every obstructed layer is blocked by exactly the outline's
  # rectangles, and each routing layer over the PLL's keep-out.
  set pll [$block findInst u_pll]
  if {$pll eq "NULL"} {
    error "abstract check: no instance u_pll"
  }
  set pll_box [$pll getBBox]
  set keep_out {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$pll_box xMin] && [$box yMin] <= [$pll_box yMin] &&
        [$box xMax] >= [$pll_box xMax] && [$box yMax] >= [$pll_box yMax]} {
      set keep_out [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    }
  }
  if {$keep_out eq ""} {
    error "abstract check: no placement blockage holds u_pll"
  }
  set channel [open $lef_file]
  set obstructions {}
  set in_obstructions 0
  foreach line [split [read $channel] \n] {
    set words [string trim $line " ;"]
    if {$words eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $words eq "END"} {
      set in_obstructions 0
    } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
      dict set obstructions $layer {}
    } elseif {$in_obstructions && [lindex $words 0] eq "RECT"} {
      dict lappend obstructions $layer [lmap value [lrange $words 1 end] { expr {double($value)} }]
    } elseif {$in_obstructions} {
      error "abstract check: unread line '$words' among the obstructions"
    }
  }
  close $channel
  dict for {layer rects} $obstructions {
    if {[lsort $rects] ne [lsort $outline]} {
      error "abstract check: $layer is blocked by {$rects}, not by the outline {$outline}"
    }
  }
  lassign $keep_out keep_x0 keep_y0 keep_x1 keep_y1
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set covered 0
    if {[dict exists $obstructions [$layer getName]]} {
      foreach rect [dict get $obstructions [$layer getName]] {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $keep_x0 && $y0 <= $keep_y0 && $x1 >= $keep_x1 && $y1 >= $keep_y1} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      error "abstract check: [$layer getName] leaves the PLL keep-out {$keep_out} open"
    }
  }
  puts "abstract check: [dict size $obstructions] layers blocked by the outline {$outline},\
    PLL keep-out {$keep_out} blocked on every routing layer"

  # Netlist
  # Taps, fill and decaps have no signal pins, and are left out as the flow's own netlist does.
  set physical_only {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch [lmap term [$master getMTerms] { $term getSigType }] SIGNAL] < 0} {
      lappend physical_only [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical_only] $::env(VIEWS_NETLIST)
} else {
  # Timing model of one corner
  # Only this corner's libraries are loaded. With several, every model takes the slow corner's
  # clock-to-output, which hides hold misses at the top.
  foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
  }
  read_db $::env(VIEWS_DB)
  source [file join [file dirname [info script]] set_rc.tcl]

  # The stage number that leads the database's name tells whether the clock trees are built.
  if {![regexp {^([0-9])_} [file tail $::env(VIEWS_DB)] -> stage]} {
    error "views: no stage number in the name of $::env(VIEWS_DB)"
  }
  set ::clock_tree_built [expr {$stage >= 4}]

  # Constraints and parasitics
  # The SDC has no driving cells, since the model would count the clock port's driver into every
  # arc. The parasitics are read again after the SDC, whose loads the timer misses otherwise.
  if {$::env(VIEWS_PARASITICS) eq "placement"} {
    read_sdc $::env(VIEWS_SDC)
    estimate_parasitics -placement
  } else {
    read_spef $::env(VIEWS_PARASITICS)
    read_sdc $::env(VIEWS_SDC)
    read_spef $::env(VIEWS_PARASITICS)
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  set design [[ord::get_db_block] getName]
  write_timing_model -library_name ${design}_$step -cell_name $design $::env(VIEWS_LIBERTY)
  if {[info exists ::env(VIEWS_CONSTRAINTS)]} {
    write_sdc $::env(VIEWS_CONSTRAINTS)
  }
}
