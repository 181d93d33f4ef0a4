# Scan chain stitch by placement, run after global placement

namespace eval scan_stitch {
  variable chain_count 8
  variable enable_fanout 20
  variable buffer_master BUFx4_ASAP7_75t_R
  variable inverter_master INVx4_ASAP7_75t_R
  variable first_stage_pattern {*.first_stage$_*}
  variable repeater {^(BUF|HB|INV|CKINV)}
  variable inverter {^(INV|CKINV)}
  variable bank_limit 64

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return "NULL"
  }

  proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    return $loads
  }

  proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # Clock root of a register: the first cell up the clock net that is neither a buffer, an
  # inverter nor a clock gate, or a port. An odd count of inverters makes its own domain.
  proc clock_root {net} {
    variable root_of_net
    variable repeater
    variable inverter
    set start [$net getName]
    if {[info exists root_of_net($start)]} {
      return $root_of_net($start)
    }
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        set root [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" \
                          : "undriven [$net getName]"}]
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $repeater $master]} {
        set net [[$inst findITerm A] getNet]
        set inverted [expr {$inverted ^ [regexp $inverter $master]}]
      } elseif {[regexp {^ICG} $master]} {
        set net [[$inst findITerm CLK] getNet]
      } else {
        set root [$inst getName]
        break
      }
      if {$net eq "NULL"} {
        error "scan stitch: clock of $start ends unconnected at [$inst getName]"
      }
    }
    if {$inverted} {
      append root " inverted"
    }
    set root_of_net($start) $root
    return $root
  }

  # First clock gate up a register's clock net, or empty
  proc clock_gate {net} {
    variable repeater
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        return [$inst getName]
      }
      if {![regexp $repeater $master]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # Chains per domain in proportion to its registers, at least one each (largest remainder)
  proc share_chains {sizes total_chains} {
    set domain_count [dict size $sizes]
    if {$domain_count > $total_chains} {
      error "scan stitch: $domain_count clock domains for $total_chains chains"
    }
    set total 0
    dict for {domain size} $sizes {
      incr total $size
    }
    set shares {}
    set remainders {}
    set given 0
    dict for {domain size} $sizes {
      set exact [expr {double($size) * $total_chains / $total}]
      set count [expr {max(1, int(floor($exact)))}]
      dict set shares $domain $count
      lappend remainders [list $domain [expr {$exact - $count}]]
      incr given $count
    }
    foreach entry [lsort -real -decreasing -index 1 $remainders] {
      if {$given >= $total_chains} {
        break
      }
      dict incr shares [lindex $entry 0]
      incr given
    }
    while {$given > $total_chains} {
      set donor ""
      dict for {domain count} $shares {
        if {$count > 1 && ($donor eq "" || [dict get $sizes $domain] / $count \
              < [dict get $sizes $donor] / [dict get $shares $donor])} {
          set donor $domain
        }
      }
      dict incr shares $donor -1
      incr given -1
    }
    return $shares
  }

  # Serpentine through bands of equal height, upwards or downwards. The band height balances
  # the wire inside a band against the wire between bands.
  # The registers of one bank, behind one clock gate, stay together in the chain. A scan hop
  # from one gate's registers to another's sees the skew between the two branches, and in
  # release 1.3 about a quarter of such hops needed hold cells, against none inside a bank.
  proc serpentine {flops upwards} {
    if {[llength $flops] < 2} {
      return $flops
    }
    set banks {}
    foreach flop $flops {
      dict lappend banks [lindex $flop 3] $flop
    }
    set units {}
    dict for {bank members} $banks {
      set sum_x 0
      set sum_y 0
      foreach flop $members {
        incr sum_x [lindex $flop 1]
        incr sum_y [lindex $flop 2]
      }
      set count [llength $members]
      lappend units [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }

    set xs [lmap unit $units {lindex $unit 1}]
    set ys [lmap unit $units {lindex $unit 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set band [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $units]))}]
    set keyed {}
    foreach unit $units {
      lassign $unit members x y
      set index [expr {int(($y - $y0) / $band)}]
      if {!$upwards} {
        set index [expr {-$index}]
      }
      set backwards [expr {$index % 2}]
      set along [expr {$backwards ? -$x : $x}]
      set members [lsort -integer -index 1 $members]
      if {$backwards} {
        set members [lreverse $members]
      }
      lappend keyed [list $index $along $members]
    }
    set ordered [lsort -integer -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]
    concat {*}[lmap entry $ordered {lindex $entry 2}]
  }

  # One chain of one stripe: up its left half and down its right half, so both of its ends
  # lie at the bottom, where the test ports are.
  proc order_chain {flops} {
    set sorted [lsort -integer -index 1 $flops]
    set half [expr {[llength $sorted] / 2}]
    concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
      [serpentine [lrange $sorted $half end] 0]
  }

  # Net that a scan port is wired to: the port's own net, or past the port buffer if the flow
  # has put one there.
  proc input_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "scan stitch: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $port]
      $bterm connect $net
    }
    set loads [loads_of $net]
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[regsub -all {\[(\d+)\]} $port {_\1}]_scan"]
        }
        return [$output getNet]
      }
    }
    return $net
  }

  # Removes a dead constant net with the buffers and tie cells that drive only it
  proc drop_if_unread {net} {
    while {$net ne "NULL" && [llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
      set driver [driver_of $net]
      set upstream "NULL"
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master]} {
          return
        }
        if {[regexp {^BUF} $master]} {
          set upstream [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
      set net $upstream
    }
  }

  # The constant behind a port: through buffers to a tie cell, or empty
  proc tie_behind {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^TIE} $master]} {
        return $inst
      }
      if {![regexp {^BUF} $master]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # Moves test_so from its tie onto the last register of the chain. Synthesis and the flow may
  # leave several constant ports on one net, so the port gets a net and a buffer of its own
  # unless it already has both.
  proc connect_output {block port net} {
    variable buffer_master
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "scan stitch: no port $port"
    }
    set port_net [$bterm getNet]
    if {[tie_behind $port_net] eq ""} {
      error "scan stitch: $port is not tied off; is the design stitched already?"
    }
    set driver [driver_of $port_net]
    set alone [expr {[llength [$port_net getBTerms]] == 1 && [llength [loads_of $port_net]] == 0}]
    if {$alone && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set old_net [$input getNet]
      $input disconnect
      $input connect $net
      drop_if_unread $old_net
      return
    }

    $bterm disconnect
    drop_if_unread $port_net
    # Names made from a bus port drop its brackets, which netlist and parasitics readers
    # would otherwise take for a bit of a bus.
    set plain [regsub -all {\[(\d+)\]} $port {_\1}]
    set own_net [$block findNet $port]
    if {$own_net ne "NULL"} {
      set own_net [odb::dbNet_create $block "${plain}_scan"]
    } else {
      set own_net [odb::dbNet_create $block $port]
    }
    $bterm connect $own_net
    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create $block $master "${plain}_scan_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $own_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }

  # Splits loads {iterm x y} across the longer side into as few groups as fit, of even size
  proc split_loads {loads fanout} {
    set count [llength $loads]
    if {$count <= $fanout} {
      return [list $loads]
    }
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set cut [expr {$count * ($groups / 2) / $groups}]
    concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
      [split_loads [lrange $sorted $cut end] $fanout]
  }

  # Registers and clock gates behind test_se, through whatever repeaters placement put in.
  # Returns the sinks that see test_se as it is, those that see it inverted (the enables
  # that hold the memory clock gates shut in shift), and the repeaters.
  proc enable_sinks {net inverted sinks_name inverted_name repeaters_name} {
    variable repeater
    variable inverter
    upvar 1 $sinks_name sinks $inverted_name inverted_sinks $repeaters_name repeaters
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $repeater $master]} {
        lappend repeaters $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          enable_sinks $output [expr {$inverted ^ [regexp $inverter $master]}] sinks inverted_sinks \
            repeaters
        }
      } elseif {$inverted} {
        lappend inverted_sinks $iterm
      } else {
        lappend sinks $iterm
      }
    }
  }

  # Balanced buffer tree on test_se, built level by level from the sinks up by location.
  # Repeaters that placement has already put on the net go first: they form a chain up to
  # twenty deep.
  proc build_enable_tree {block} {
    variable enable_fanout
    variable buffer_master
    variable inverter_master
    set root [[$block findBTerm test_se] getNet]
    set sinks {}
    set inverted_sinks {}
    set repeaters {}
    enable_sinks $root 0 sinks inverted_sinks repeaters
    foreach iterm [concat $sinks $inverted_sinks] {
      $iterm disconnect
    }
    foreach inst $repeaters {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }

    # Inverted sinks share one inverter, a load of the tree like any sink, placed at their
    # middle; the repairs size and buffer its net.
    if {[llength $inverted_sinks]} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_master] scan_enable_inverter]
      set inverted_net [odb::dbNet_create $block scan_enable_inverted]
      [$inverter findITerm Y] connect $inverted_net
      set sum_x 0
      set sum_y 0
      foreach iterm $inverted_sinks {
        $iterm connect $inverted_net
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      $inverter setLocation [expr {$sum_x / [llength $inverted_sinks]}] [expr {$sum_y / [llength $inverted_sinks]}]
      $inverter setPlacementStatus PLACED
      lappend sinks [$inverter findITerm A]
    }
    foreach iterm $sinks {
      $iterm connect $root
    }

    set master [[ord::get_db] findMaster $buffer_master]
    set loads {}
    foreach iterm $sinks {
      lappend loads [list $iterm {*}[center [$iterm getInst]]]
    }
    set level 0
    set buffer_count 0
    while {[llength $loads] > $enable_fanout} {
      set next {}
      set index 0
      foreach group [split_loads $loads $enable_fanout] {
        set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
        set sum_x 0
        set sum_y 0
        foreach load $group {
          lassign $load iterm x y
          $iterm disconnect
          $iterm connect $net
          incr sum_x $x
          incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $root
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
      }
      incr buffer_count $index
      set loads $next
      incr level
    }
    puts "scan stitch: test_se reaches [llength $sinks] pins through $buffer_count buffers in\
      $level levels, in place of [llength $repeaters] repeaters, [llength $inverted_sinks] of them\
      inverted"
  }

  proc run {} {
    variable chain_count
    variable first_stage_pattern
    variable bank_limit
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Scan registers by clock domain
    set domains {}
    set registers {}
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "scan stitch: [$inst getName] is not placed; run the stitch after global placement"
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL"} {
        error "scan stitch: [$inst getName] has no clock"
      }
      set root [clock_root $clock_net]
      if {[string match undriven* $root]} {
        error "scan stitch: clock of [$inst getName] is $root"
      }
      lappend registers [list $inst $root [clock_gate $clock_net]]
    }
    if {[llength $registers] == 0} {
      error "scan stitch: no scan registers; the swap must run first"
    }

    # Banks: registers behind one clock gate. A gate ahead of more registers than a bank holds
    # is a whole domain's gate, and its registers are placed in the chain one by one.
    set gate_size {}
    foreach register $registers {
      set gate [lindex $register 2]
      if {$gate ne ""} {
        dict incr gate_size $gate
      }
    }
    foreach register $registers {
      lassign $register inst root gate
      if {$gate eq "" || [dict get $gate_size $gate] > $bank_limit} {
        set gate [$inst getName]
      }
      dict lappend domains $root [list $inst {*}[center $inst] $gate]
    }
    set sizes [dict map {root flops} $domains {llength $flops}]
    set shares [share_chains $sizes $chain_count]

    # Stripes by x within each domain, largest domain first
    set chains {}
    set by_size [lsort -integer -decreasing -stride 2 -index 1 $sizes]
    foreach {root size} $by_size {
      set flops [lsort -integer -index 1 [dict get $domains $root]]
      set count [dict get $shares $root]
      for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * $size / $count}]
        set last [expr {($stripe + 1) * $size / $count - 1}]
        lappend chains [list $root [order_chain [lrange $flops $first $last]]]
      }
    }

    # Wire each chain from test_si[k] to test_so[k]
    set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) \
                            : "$::env(RESULTS_DIR)/scan_chains.txt"}]
    set out [open $chain_file w]
    puts $out "# Scan chains of [$block getName], written by flow/scan_stitch.tcl"
    puts $out "# chain INDEX DOMAIN_ROOT LENGTH, then the registers from test_si to test_so"
    set index 0
    foreach chain $chains {
      lassign $chain root flops
      set previous [input_net $block "test_si\[$index\]"]
      set wire 0
      set last_x ""
      set last_bank ""
      set crossings 0
      foreach flop $flops {
        lassign $flop inst x y bank
        if {$last_bank ne "" && $bank ne $last_bank && \
              ($bank ne [$inst getName] || $last_bank ne [$last_inst getName])} {
          incr crossings
        }
        set last_bank $bank
        set last_inst $inst
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$last_x ne ""} {
          set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
      }
      set last [lindex $flops end 0]
      if {[string match $first_stage_pattern [$last getName]]} {
        error "scan stitch: chain $index would end on the synchronizer stage [$last getName]"
      }
      connect_output $block "test_so\[$index\]" $previous

      puts $out "chain $index [string map {\\ {} { } _} $root] [llength $flops]"
      foreach flop $flops {
        puts $out [string map {\\ {}} [[lindex $flop 0] getName]]
      }
      puts "scan stitch: chain $index, $root, [llength $flops] registers,\
        [format %.0f [expr {double($wire) / $dbu}]] um between them, $crossings hops into or out\
        of a bank"
      incr index
    }
    close $out
    puts "scan stitch: chain list in $chain_file"

    build_enable_tree $block
  }
}

scan_stitch::run

# Supplies of the new buffers
# The stitch adds the enable tree and the chain-end buffers after the grid was connected.
global_connect
