# Shared steps of the layout target checks

namespace eval check {
  variable key ""
  variable limit ""
  variable platform ""
  variable memories {fakeram_256x64 fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46}
  variable flavours {R L SL}
  variable liberty_flavours {RVT LVT SLVT}
  variable corner_tags {ss SS tt TT ff FF}

  proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
    if {$default eq ""} {
      error "$name is not set"
    }
    return $default
  }

  # Result line
  # Every check ends on one line that the README's table reads, and a failure exits 1.
  proc result {pass figure} {
    variable key
    variable limit
    puts [format "CHECK %s %s %s %s" $key [expr {$pass ? "PASS" : "FAIL"}] $figure $limit]
    exit [expr {$pass ? 0 : 1}]
  }

  # Runs a check body; anything it can't do is a failure.
  proc run {name target body} {
    variable key
    variable limit
    set key $name
    set limit $target
    if {[catch {uplevel #0 $body} message]} {
      puts "error: $message"
      puts [format "CHECK %s FAIL - %s" $key $limit]
      exit 1
    }
  }

  proc platform_dir {} {
    return [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
  }

  # Views and database
  proc read_layout {def} {
    variable memories
    variable flavours
    if {![file isfile $def]} {
      error "no DEF at '$def'"
    }
    set lef [file join [platform_dir] lef]
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
      read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach memory $memories {
      read_lef $lef/$memory.lef
    }
    read_lef macros/frc_pll.lef
    read_def $def
    puts "database: $def"
    return [ord::get_db_block]
  }

  # Liberty of one corner: the cells of all three flavours, the memories' typical view and
  # the PLL's own view of that corner
  proc corner_libraries {corner} {
    variable liberty_flavours
    variable memories
    variable corner_tags
    set tag [dict get $corner_tags $corner]
    set lib [file join [platform_dir] lib NLDM]
    set files {}
    foreach flavour $liberty_flavours {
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

  proc read_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
      }
    }
  }

  # Parasitics: the flow's SPEF once it exists, read for every corner since ASAP7 has one set
  # of extraction rules; else placement estimates. Returns the source, for the report.
  proc parasitics {corners} {
    set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
    if {$spef ne ""} {
      if {![file isfile $spef]} {
        error "no SPEF at '$spef'"
      }
      foreach corner $corners {
        read_spef -corner $corner $spef
      }
      return "extracted parasitics from $spef"
    }
    set ::env(PLATFORM_DIR) [platform_dir]
    source flow/set_rc.tcl
    # Clock nets are estimated on M5, where the trees are routed, as the flow does from the
    # tree on; the platform's clock estimate is more than twice its resistance.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return "placement estimates, clock nets on M5 (no SPEF yet)"
  }

  proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
  }

  proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }

  proc area {box} {
    lassign $box x0 y0 x1 y1
    expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}
  }

  proc clip {box limit} {
    lassign $box x0 y0 x1 y1
    lassign $limit lx0 ly0 lx1 ly1
    list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]
  }

  proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-4 && $bx0 < $ax1 - 1e-4 && $ay0 < $by1 - 1e-4 && $by0 < $ay1 - 1e-4}
  }

  proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }

  # Core L as two boxes, lower band and upper arm
  # The DEF's DIEAREA holds the L's six corners. The database keeps no core outline, so the
  # core is the die moved in by the margin that the lowest and leftmost rows show.
  proc core_l {def} {
    set file [open $def]
    set head [read $file 65536]
    close $file
    if {![regexp {DIEAREA([^;]*);} $head -> points]} {
      error "no DIEAREA in $def"
    }
    set xs {}
    set ys {}
    foreach {x y} [regexp -all -inline {[-0-9]+} $points] {
      lappend xs [um $x]
      lappend ys [um $y]
    }
    if {[llength $xs] != 6} {
      error "the die is not an L: [llength $xs] corners"
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach x $xs y $ys {
      if {$x > $x0 && $x < $x1} {
        set notch_x $x
      }
      if {$y > $y0 && $y < $y1} {
        set notch_y $y
      }
    }
    set row_x0 {}
    set row_y0 {}
    foreach row [[ord::get_db_block] getRows] {
      lappend row_x0 [um [[$row getBBox] xMin]]
      lappend row_y0 [um [[$row getBBox] yMin]]
    }
    if {![llength $row_x0]} {
      error "the DEF has no rows"
    }
    set margin [expr {min([tcl::mathfunc::min {*}$row_x0] - $x0, [tcl::mathfunc::min {*}$row_y0] - $y0)}]
    set core_x0 [expr {$x0 + $margin}]
    set core_y0 [expr {$y0 + $margin}]
    set core_x1 [expr {$x1 - $margin}]
    set core_y1 [expr {$y1 - $margin}]
    set corner_x [expr {$notch_x - $margin}]
    set corner_y [expr {$notch_y - $margin}]
    list [list $core_x0 $core_y0 $core_x1 $corner_y] [list $core_x0 $corner_y $corner_x $core_y1]
  }

  proc pll {block} {
    set inst [$block findInst u_pll]
    if {$inst eq "NULL"} {
      error "no instance u_pll"
    }
    if {[[$inst getMaster] getName] ne "frc_pll"} {
      error "u_pll is a [[$inst getMaster] getName], not frc_pll"
    }
    return $inst
  }
}
