# Release 1.1 peak floor: functional ECO on the routed 1.0 database
#
# The patch logic comes from synthesis of eco/peak_floor_patch.sv. Its inputs are register
# outputs and D nets of the 1.0 netlist, and its outputs take over the D pins of the registers
# whose next state changes. Fifteen new scan registers hold PEAK_FLOOR. No start cell moves:
# every start cell is fixed while the new cells are placed, and only the nets that gain or lose a
# pin are routed again.

set start_db $::env(ECO_START_DB)
set patch_netlist $::env(ECO_PATCH_NETLIST)
set result_db $::env(ECO_RESULT_DB)
set chains_in $::env(ECO_CHAINS_IN)
set chains_out $::env(ECO_CHAINS_OUT)
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

# Design and timing
read_db $start_db
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(ECO_THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco_peak_floor

# Registers by their source names
# Instance names carry the synthesis suffix ($_DFF_P_ and the like) and escaped brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    dict set registers $register $inst
  }
}

proc register_inst {name} {
  if {![dict exists $::registers $name]} {
    error "ECO: register $name is not in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

# Start state
# Every start cell's place is kept for the check at the end. Fill and decap cells may give way
# to new cells.
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set start_places [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "ECO: [dict size $start_places] start cells, fill and decap cells not counted"


# Session of incremental placement and routing
# Opened before the edits, so that it follows every change.
source $::env(ECO_FOLLOW_TCL)
eco_follow::open_session

# PEAK_FLOOR registers
# Scan flops like the rest of the ring registers; they hold the register's true value, so
# QN gives the complement, as in every register of the 1.0 netlist.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set floor_flops {}
for {set bit 0} {$bit < 15} {incr bit} {
  set inst [odb::dbInst_create $block $flop_master "u_registers.peak_floor\\\[$bit\\\]\$_DFFE_PP_"]
  lappend floor_flops $inst
  set net [odb::dbNet_create $block "${prefix}_floor_n_$bit"]
  [$inst findITerm QN] connect $net
}

# Hooks of the patch logic
# Inputs name a net of the 1.0 netlist, or a register whose true value they take; outputs name
# the D pins that they take over.
set hook_nets [dict create]
set hook_registers [dict create]
set hook_pins [dict create]

for {set bit 0} {$bit < 16} {incr bit} {
  dict set hook_registers "word\[$bit\]" [register_inst "u_ring_node.word\[$bit\]"]
}
for {set bit 0} {$bit < 15} {incr bit} {
  dict set hook_nets "ring_in_data\[$bit\]" [pin_net [register_inst "u_ring_node.word\[$bit\]"] D]
}
dict set hook_registers word_valid [register_inst u_ring_node.word_valid]
dict set hook_registers word_is_header [register_inst u_ring_node.word_is_header]
dict set hook_registers answer_data [register_inst u_ring_node.answer_data]
dict set hook_nets ring_rst_n [pin_net [register_inst u_clock_reset.u_ring_reset_sync.chain\[1\]] QN]

# The ring's valid input after its port buffer, which is the only load of the port
set port_net [[$block findBTerm ring_in_valid] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
  error "ECO: ring_in_valid drives [llength $port_loads] pins, not one port buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]
dict set hook_nets ring_in_valid [pin_net $port_buffer Y]

for {set bit 0} {$bit < 8} {incr bit} {
  dict set hook_registers "read_address\[$bit\]" [register_inst "u_ring_node.read_address\[$bit\]"]
}
for {set bit 0} {$bit < 15} {incr bit} {
  set inst [register_inst "u_ring_node.ring_out_data\[$bit\]"]
  dict set hook_nets "ring_out_data_next\[$bit\]" [pin_net $inst D]
  dict set hook_pins "ring_out_data_patched\[$bit\]" [$inst findITerm D]
}
for {set bit 0} {$bit < 16} {incr bit} {
  set inst [register_inst "u_registers.ring_errors\[$bit\]"]
  dict set hook_registers "ring_errors\[$bit\]" $inst
  dict set hook_nets "ring_errors_next\[$bit\]" [pin_net $inst D]
  dict set hook_pins "ring_errors_patched\[$bit\]" [$inst findITerm D]
}
for {set bit 0} {$bit < 15} {incr bit} {
  set inst [lindex $floor_flops $bit]
  dict set hook_nets "peak_floor_n\[$bit\]" [pin_net $inst QN]
  dict set hook_pins "peak_floor_next\[$bit\]" [$inst findITerm D]
}

# held_value is packed, so the first peak's bits are held_value[0] to held_value[14].
for {set bit 0} {$bit < 15} {incr bit} {
  dict set hook_registers "first_peak\[$bit\]" [register_inst "u_peaks.u_tests.held_value\[$bit\]"]
}
set flag_inst [register_inst u_peaks.u_tests.result_flagged]
dict set hook_nets result_flagged_next [pin_net $flag_inst D]
dict set hook_pins result_flagged_patched [$flag_inst findITerm D]

# True value of a register
# Most registers of the 1.0 netlist drive an inverter from QN; its output is taken where there
# is one, else a new inverter is added.
set added_inverters {}
proc true_value {register_inst} {
  global block prefix added_inverters new_insts
  set qn [pin_net $register_inst QN]
  foreach iterm [$qn getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INVx* [[$cell getMaster] getName]]} {
      return [pin_net $cell Y]
    }
  }
  set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
  set name "${prefix}_inverter[llength $added_inverters]"
  set inverter [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_y"]
  [$inverter findITerm A] connect $qn
  [$inverter findITerm Y] connect $net
  lappend added_inverters $inverter
  lappend new_insts $inverter
  return $net
}

# Patch cells
# The netlist holds only cell instances; an assign or a constant would need a cell of its own.
set text [read [open $patch_netlist]]
if {[regexp {\massign\M} $text]} {
  error "ECO: the patch netlist has an assign"
}
set new_nets [dict create]
set patch_cells {}
set new_insts $floor_flops

proc patch_net {name} {
  global hook_nets hook_registers new_nets block prefix
  if {[dict exists $hook_nets $name]} {
    return [dict get $hook_nets $name]
  }
  if {[dict exists $hook_registers $name]} {
    dict set hook_nets $name [true_value [dict get $hook_registers $name]]
    return [dict get $hook_nets $name]
  }
  if {![dict exists $new_nets $name]} {
    if {[regexp {'b} $name]} {
      error "ECO: the patch netlist ties a pin to $name"
    }
    set net [odb::dbNet_create $block "${prefix}_[regsub -all {[^A-Za-z0-9]+} $name {_}]"]
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

# An inverter of a register's true value is that register's QN.
set cells [regexp -all -inline {(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\(([^;]*)\);} $text]
foreach {all master name pins} $cells {
  if {[string match INVx* $master]} {
    set input [string trim [lindex [regexp -inline {\.A\(([^)]*)\)} $pins] 1]]
    set output [string trim [lindex [regexp -inline {\.Y\(([^)]*)\)} $pins] 1]]
    if {[dict exists $hook_registers $input]} {
      dict set hook_nets $output [pin_net [dict get $hook_registers $input] QN]
    }
  }
}

foreach {all master name pins} $cells {
  set output [string trim [lindex [regexp -inline {\.Y\(([^)]*)\)} $pins] 1]]
  if {[string match INVx* $master] && [dict exists $hook_nets $output]} {
    continue
  }
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create $block $lib_master "${prefix}[string trim $name _\\]"]
  lappend patch_cells $inst
  lappend new_insts $inst
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    [$inst findITerm $pin] connect [patch_net [string trim $net]]
  }
}
puts "ECO: [llength $patch_cells] patch cells, [llength $added_inverters] inverters and [llength $floor_flops] registers"

# Patched next states take over the D pins
dict for {port iterm} $hook_pins {
  if {![dict exists $new_nets $port]} {
    error "ECO: the patch netlist does not drive $port"
  }
  $iterm disconnect
  $iterm connect [dict get $new_nets $port]
}

# Supplies
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach inst $new_insts {
  [$inst findITerm VDD] connect $vdd
  [$inst findITerm VSS] connect $vss
}

# First places
# Each new cell goes to the mean place of the start cells it is wired to, then a few rounds
# pull the new cells towards each other. Legal places come later.
proc wired_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
        lappend places [$cell getLocation]
      }
    }
  }
  return $places
}

foreach round {1 2 3 4 5} {
  foreach inst $new_insts {
    set places [wired_places $inst]
    if {[llength $places] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
  }
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Scan
# The new registers are spliced into the ring clock's chain before its register nearest to
# them, in order of x, so the chain list gains fifteen entries there.
set chain_lines [split [string trimright [read [open $chains_in]] "\n"] "\n"]
set ring_chain ""
set links {}
set current ""
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index root length]} {
    set current $index
    if {[string match *ring_clock_mux* $root]} {
      set ring_chain $index
    }
  } elseif {$current ne "" && $current eq $ring_chain && ![string match #* $line]} {
    lappend links $line
  }
}
if {$ring_chain eq ""} {
  error "ECO: no chain of ring_clk in $chains_in"
}

# Clock
# Each new register hangs on the nearest leaf buffer of the ring clock, at most five on one leaf.
# The leaves are those of the ring clock's chain, since the registers' module also holds core
# clock registers.
set ring_leaves [dict create]
foreach name $links {
  regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register
  set net [pin_net [register_inst $register] CLK]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set ring_leaves [$net getName] [list $net [$iterm getInst] 0]
    }
  }
}
puts "ECO: [dict size $ring_leaves] leaf nets of ring_clk"
foreach inst $floor_flops {
  lassign [$inst getLocation] x y
  set best ""
  dict for {name leaf} $ring_leaves {
    lassign $leaf net driver added
    if {$added >= 5} {
      continue
    }
    set d [distance $driver $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  lassign [dict get $ring_leaves $best] net driver added
  [$inst findITerm CLK] connect $net
  dict set ring_leaves $best [list $net $driver [incr added]]
}

lassign {0 0} x_sum y_sum
foreach inst $floor_flops {
  lassign [$inst getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set x_mean [expr {$x_sum / 15}]
set y_mean [expr {$y_sum / 15}]
set best ""
foreach name [lrange $links 1 end] {
  regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register
  set d [distance [register_inst $register] $x_mean $y_mean]
  if {$best eq "" || $d < $best_distance} {
    set best $name
    set best_distance $d
  }
}
regexp {^(.*)\$_[A-Z0-9_]+_$} $best -> next_register
set next_inst [register_inst $next_register]
set si_net [pin_net $next_inst SI]
set se_net [pin_net $next_inst SE]

set ordered [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $floor_flops]
set previous_net $si_net
foreach inst $ordered {
  [$inst findITerm SI] connect $previous_net
  [$inst findITerm SE] connect $se_net
  set previous_net [pin_net $inst QN]
}
set next_si [$next_inst findITerm SI]
$next_si disconnect
$next_si connect $previous_net

set out [open $chains_out w]
puts $out "# Scan chains of matapedia_frc after the peak floor ECO, written by flow/eco_peak_floor.tcl"
puts $out "# chain INDEX DOMAIN_ROOT LENGTH, then the registers from test_si to test_so"
set current ""
foreach line $chain_lines {
  if {[string match #* $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index root length]} {
    set current $index
    if {$index eq $ring_chain} {
      set line "chain $index $root [expr {$length + 15}]"
    }
  } elseif {$current eq $ring_chain && $line eq $best} {
    foreach inst $ordered {
      puts $out [string map {\\ ""} [$inst getName]]
    }
  }
  puts $out $line
}
close $out
puts "ECO: 15 registers spliced into chain $ring_chain ahead of $best"

# Placement and routing of what changed
# Start cells are fixed, so only the new cells take legal places; fill and decap cells give way.
foreach name [dict keys $start_places] {
  [$block findInst $name] setPlacementStatus FIRM
}
puts "ECO: placement gave [eco_follow::place]"

# Repair of the new and touched nets
# Every start cell and every start net that the edit did not touch is held, so the repairs
# size and buffer only the patch; the clock leaves stay held too. Setup is left to the patch's own sizes: with every other
# net held, a setup repair could only buffer the touched register outputs for paths that the
# patch does not change.
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $ring_leaves [$net getName]]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $start_places] {
  [$block findInst $name] setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO: [dict size $touched] nets open to repair, [llength $held_nets] held"
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design
repair_timing -hold -hold_margin 10
foreach name [dict keys $start_places] {
  [$block findInst $name] setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set follow [eco_follow::place_and_route]
puts "ECO: placement and routing gave $follow"
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}

# No start cell may have moved.
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ECO: start cell $name was removed"
    incr moved
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    puts "ECO: start cell $name moved from $place"
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: $moved start cells moved or were removed"
}

# Gaps that the new cells left are filled again.
filler_placement $::env(FILL_CELLS)

# Timing after the edit
report_checks -path_delay max -group_path_count 5 -corner slow > $report_dir/setup_after.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/hold_after.rpt
report_wns -digits 2 >> $report_dir/setup_after.rpt
report_worst_slack -min -digits 2 >> $report_dir/hold_after.rpt
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] || [is_fill $inst]} {
    continue
  }
  puts "ECO cell [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}

write_db $result_db
