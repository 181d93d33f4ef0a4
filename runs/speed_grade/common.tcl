# Shared steps of the speed grade sessions

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  return $path
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc name {object} {
  if {$object in {NULL {}}} {
    return ""
  }
  sta::get_full_name $object
}

proc unit_of {instance_name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $instance_name -> unit]} {
    return $unit
  }
  return ""
}

proc flavour {cell} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> tag]} {
    return [dict get {R RVT L LVT SL SLVT} $tag]
  }
  return ""
}

proc master_of {pin} {
  [sta::sta_to_db_inst [$pin instance]] getMaster
}

proc cell_of {pin} {
  [master_of $pin] getName
}

# Unit of an inferred clock gate, which synthesis names at the top: the unit that most of the
# registers behind it belong to, through the clock buffers after it.
proc gate_unit {instance} {
  set counts [dict create]
  set nets {}
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        set unit [unit_of [$sink getName]]
        if {$unit ne ""} {
          dict incr counts $unit
        } elseif {[regexp {^(BUF|INV|HB)} [[$sink getMaster] getName]]} {
          foreach out [$sink getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    if {[dict size $counts]} {
      break
    }
    set nets $next
  }
  set best ""
  set most 0
  dict for {unit count} $counts {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return [expr {$best eq "" ? "top" : $best}]
}

proc end_unit {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set unit [unit_of [name [$pin instance]]]
  if {$unit ne ""} {
    return $unit
  }
  if {[string match ICG* [cell_of $pin]]} {
    return [gate_unit [sta::sta_to_db_inst [$pin instance]]]
  }
  return top
}

# Failing endpoint class
# Reset bounds come first, then crossings, ports, clock gates and memories; what is left runs
# between registers of one clock.
proc endpoint_class {end start role launch capture} {
  set pin [$end pin]
  set reset_starts {core_rst_n fab_rst_n ring_rst_n u_pll/lock}
  if {[string match *recovery* $role] || [string match *removal* $role] || [name $start] in $reset_starts} {
    return "reset bound"
  }
  if {$launch ne "" && $capture ne "" && $launch ne $capture} {
    return "crossing bound"
  }
  if {[$pin is_top_level_port] || [$start is_top_level_port]} {
    return "port budget"
  }
  if {[string match *gating* $role] || [string match ICG* [cell_of $pin]]} {
    return "clock gate enable"
  }
  if {[[master_of $pin] isBlock]} {
    return "SRAM write"
  }
  if {[[master_of $start] isBlock]} {
    return "SRAM read"
  }
  return "register to register"
}

# One line for every setup endpoint; gives the failing path ends
proc write_endpoints {file} {
  set endpoints [open $file w]
  puts $endpoints "slack_ps\trole\tclass\tunit\tstart_unit\tlaunch\tcapture\tendpoint\tstartpoint"
  set failing {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set start_pin [get_property $end startpoint]
    set role [$end check_role]
    set launch [name [get_property $end startpoint_clock]]
    set capture [name [$end target_clk]]
    set slack [$end slack]
    set class [endpoint_class $end $start_pin $role $launch $capture]
    set unit [end_unit [$end pin]]
    set start_unit [end_unit $start_pin]
    puts $endpoints [join [list [ps $slack] $role $class $unit $start_unit $launch $capture \
      [name [$end pin]] [name $start_pin]] \t]
    if {$slack < 0} {
      lappend failing $end
    }
  }
  close $endpoints
  return $failing
}
