# Scan flop swap, run after the floorplan

namespace eval scan_swap {
  # The synchronizer stages keep their plain flops, so that nothing but their own stage
  # follows a first stage. The reset synchronizers use asynchronous-reset flops, which have
  # no scan twin; no other register may.
  variable keep_patterns {*.first_stage$_* *.second_stage$_*}
  variable reset_stage {\.chain(\\?\[[0-9]+\\?\])?\$_}

  variable twin_of {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
  }

  # Clock gates instantiated in the RTL, whose test enable the RTL sets
  variable rtl_gate {(^|[./])u_(pll|clock|write_clock|read_clock)_gate[./]}

  proc kept {name} {
    variable keep_patterns
    foreach pattern $keep_patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }

  # Scan twin of a plain flop, same drive and threshold flavour; empty for any other cell
  proc twin {db master_name} {
    variable twin_of
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} {
      return ""
    }
    if {![dict exists $twin_of $base]} {
      return ""
    }
    set master [$db findMaster [dict get $twin_of $base]$flavour]
    if {$master eq "NULL"} {
      error "scan swap: no scan twin [dict get $twin_of $base]$flavour in the libraries"
    }
    return $master
  }

  proc sequential {master_name} {
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]
  }

  # Replaces one flop by its twin under the same name, place and connections. SI goes to the
  # flop's own QN until the stitch, so no pin floats and every QN already carries the load
  # it will have in a chain.
  proc swap {block inst master enable_net} {
    set name [$inst getName]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $master $name]
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net

    set output [$scan_inst findITerm QN]
    set output_net [$output getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "${name}_scan_qn"]
      $output connect $output_net
    }
    [$scan_inst findITerm SI] connect $output_net
  }

  # Synthesis ties the test enable of the clock gates it infers low, so shift would not clock the
  # registers behind a closed gate. Each such gate takes test_se instead, and a tie cell that is
  # left without a load goes.
  proc connect_gate_enables {block enable_net} {
    variable rtl_gate
    set count 0
    set ties {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]] || [regexp $rtl_gate [$inst getName]]} {
        continue
      }
      set pin [$inst findITerm SE]
      set net [$pin getNet]
      if {$net eq $enable_net} {
        continue
      }
      if {$net ne "NULL"} {
        set tie ""
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "OUTPUT" && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
          }
        }
        if {$tie eq "" || [llength [$net getBTerms]]} {
          error "scan swap: clock gate [$inst getName] has its test enable on [$net getName], which no tie cell holds low"
        }
        $pin disconnect
        dict set ties [$net getName] [list $net $tie]
      }
      $pin connect $enable_net
      incr count
    }

    set removed 0
    dict for {name entry} $ties {
      lassign $entry net tie
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
    }
    puts "scan swap: $count inferred clock gates take test_se, $removed tie cells removed"
  }

  proc run {} {
    variable reset_stage
    set db [ord::get_db]
    set block [ord::get_db_block]

    set enable_port [$block findBTerm test_se]
    if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
      error "scan swap: no test_se port"
    }
    set enable_net [$enable_port getNet]

    # Sort the registers first, then swap
    set plain {}
    set kept_count 0
    set other {}
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {![sequential $master_name]} {
        continue
      }
      set master [twin $db $master_name]
      if {$master eq ""} {
        lappend other "[$inst getName] ($master_name)"
      } elseif {[kept [$inst getName]]} {
        incr kept_count
      } else {
        lappend plain $inst $master
      }
    }

    set asynchronous 0
    foreach entry $other {
      if {![string match *DFFASRHQN* $entry] || ![regexp $reset_stage $entry]} {
        error "scan swap: register without a scan twin: $entry"
      }
      incr asynchronous
    }
    if {[llength $plain] == 0} {
      error "scan swap: no flop to swap"
    }

    set counts {}
    foreach {inst master} $plain {
      dict incr counts [$master getName]
      swap $block $inst $master $enable_net
    }

    set swapped [expr {[llength $plain] / 2}]
    puts "scan swap: $swapped flops to scan flops, $kept_count synchronizer stages kept"
    dict for {name count} $counts {
      puts "scan swap:   $count x $name"
    }
    puts "scan swap: $asynchronous reset synchronizer stages kept"

    connect_gate_enables $block $enable_net
  }
}

scan_swap::run
