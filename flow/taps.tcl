# Rows cut back from the hard blockages, then taps and endcaps

# tapcell cuts rows only around macros, so rows are first cut out of the PLL keep-out and the
# routing channels between facing macro pins. Nothing may stand in them, taps included.
set block [ord::get_db_block]

proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x0) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_l $site $row_x0 $y $orient $direction $left_sites $site_width
    }
    set right_start [expr {$row_x0 + (($x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_x1 - $right_start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_r $site $right_start $y $orient $direction $right_sites $site_width
    }
  }
}

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    cut_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
