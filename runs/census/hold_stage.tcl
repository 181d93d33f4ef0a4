# Hold cells present in one stage database of the flow

set database $::env(CENSUS_STAGE_DB)
if {![file isfile $database]} {
  error "no database $database"
}
read_db $database
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set out [open $::env(CENSUS_STAGE_OUT) w]
puts $out "stage,cell"
foreach name $names {
  puts $out "[file rootname [file tail $database]],$name"
}
close $out
puts "hold cells in $database: [llength $names]"
