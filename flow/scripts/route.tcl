set ::clock_tree_built 1
set start_db $::env(FLOW_BUILD)/4_cts.odb
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/modes.tcl
set block [ord::get_db_block]

# global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/5_congestion.rpt
estimate_parasitics -global_routing

# repair on the global routes, where anything is left to repair
set sram_clocks [get_pins -of_objects [get_cells -filter "is_memory" *] -filter "is_clock"]
set setup_slack [worst_slack -max]
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clocks
set hold_slack [worst_slack -min]
unset_clock_uncertainty -hold $sram_clocks
puts [format "route: at global route setup %.3f, hold %.3f with the memories' margin" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < $::env(HOLD_SLACK_MARGIN)} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clocks
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  unset_clock_uncertainty -hold $sram_clocks
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# antennas
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# Fill goes in before detailed routing, and without decap cells, which break the kit's rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# detailed route
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 \
  -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT)
check_antennas

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# reports on extracted wires
set stage 6_final
source $::env(FLOW_DIR)/scripts/final_report.tcl
set density_report $build/reports/6_final_density.rpt
source $::env(FLOW_DIR)/scripts/density.tcl

set length 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set length [expr {$length + [[$net getWire] getLength]}]
  }
}
set out [open $build/reports/6_final_route.rpt w]
puts $out [format "signal wire length %.0f um" [expr {$length / 1000.0}]]
set violations 0
if {[file exists $build/reports/5_route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $build/reports/5_route_drc.rpt]]]
}
puts $out "router violations $violations"
close $out
puts [exec cat $build/reports/6_final_route.rpt]
