# Setup repair on placement estimates
# The resize step repairs only slew and load. The transform paths' input muxes drive long wires
# from the corner-turn RAMs, so they are sized and buffered here, before the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
report_worst_slack -max -digits 1
