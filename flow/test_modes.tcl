# Functional and test modes in one session, so that repairs also see the test modes
#
# The flow times the functional constraints alone. In the test modes every domain runs on
# test_clk, so the crossings between domains, the scan paths and the test ports are timed
# for hold there only. The test modes join here as modes of their own, at both corners.

set ::clock_tree_built 1
read_sdc -mode func $::env(FUNCTIONAL_SDC)

# A mode's scenes come before its constraints, whose port budgets read the clock arrival
# at the mode's own scenes.
foreach sdc $::env(TEST_MODE_SDC) {
  set mode [file rootname [file tail $sdc]]
  set_mode $mode
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}

# In shift, test_se is held high, and the timer passes no rising edge through a clock gate
# whose test enable is held at 1, which would leave every register behind a gate untimed here
# and without hold repair. The flow's shift scenes therefore leave test_se free; sign-off
# times the gated registers with it held.
set_mode shift
unset_case_analysis [get_ports test_se]
set_mode func
set_propagated_clock [all_clocks]
