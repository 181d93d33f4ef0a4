# Layout, libraries and modes of a routed database, shared by the census scripts

namespace eval census {
  variable memories {fakeram_256x64 fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46}

  proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
    return $::env($name)
  }

  proc input_file {name} {
    set file [setting $name]
    if {![file isfile $file]} {
      error "$name: no file '$file'"
    }
    return $file
  }

  proc platform {} {
    return [file join [setting FLOW_HOME] platforms asap7]
  }

  proc read_layout {} {
    variable memories
    set lef [file join [platform] lef]
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
      read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach memory $memories {
      read_lef $lef/$memory.lef
    }
    read_lef macros/frc_pll.lef
    set def [input_file CENSUS_DEF]
    read_def $def
    set block [ord::get_db_block]
    if {[llength [$block getInsts]] == 0} {
      error "no instances in $def"
    }
    puts "database: $def"
    return $block
  }

  # Cells of all three flavours, the memories' typical view, the PLL's own view of the corner
  proc liberty_files {corner} {
    variable memories
    set tag [string toupper $corner]
    set lib [file join [platform] lib NLDM]
    set files {}
    foreach flavour {RVT LVT SLVT} {
      lappend files $lib/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
        $lib/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
        $lib/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
        $lib/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
        $lib/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    foreach memory $memories {
      lappend files $lib/$memory.lib
    }
    lappend files macros/frc_pll_$corner.lib
    foreach file $files {
      if {![file isfile $file]} {
        error "no Liberty file $file"
      }
    }
    return $files
  }

  # Scenes mode_corner, each mode's constraints read after its scenes
  # The constraints place the port budgets at the mean clock arrival of the built trees, which
  # they take from the scenes of their own mode, so those must exist first.
  proc read_modes {modes corners} {
    set spef [file normalize [input_file CENSUS_SPEF]]
    set done {}
    foreach corner $corners {
      foreach file [liberty_files $corner] {
        if {$file ni $done} {
          read_liberty $file
          lappend done $file
        }
      }
    }
    # ASAP7 has one set of extraction rules, so every scene shares one reading of the SPEF.
    read_spef -name extracted $spef
    set ::clock_tree_built 1
    foreach mode $modes {
      set_mode $mode
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [liberty_files $corner] -spef extracted
      }
      read_sdc -mode $mode constraints/$mode.sdc
      set_propagated_clock [all_clocks]
    }
    set_mode [lindex $modes 0]
  }

  proc write_csv {file header rows} {
    if {![llength $rows]} {
      error "no rows for $file"
    }
    set out [open $file w]
    puts $out [join $header ,]
    foreach row $rows {
      puts $out [join $row ,]
    }
    close $out
    puts "wrote $file ([llength $rows] rows)"
  }
}
