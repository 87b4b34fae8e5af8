set ::clock_tree_built 1
set start_db $::env(ECO_START)
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/modes.tcl
set block [ord::get_db_block]
set build $::env(ECO_BUILD)
set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
  lappend places_before [$inst getName] [$inst getLocation] [[$inst getMaster] getName]
}

# only the nets that the changes touched lose their wires and are routed again
set touched {}
set file [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name ne "" && [lsearch -exact $touched $name] < 0} {
    lappend touched $name
  }
}
close $file
puts "eco route: [llength $touched] touched nets"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco route: net $name not found"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# antennas are cured by layer changes alone, because a diode would be a new cell
detailed_route -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter 64 -bridge_antennas \
  -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT)
check_antennas

# no cell added, moved, resized or removed
set places_after {}
foreach inst [$block getInsts] {
  lappend places_after [$inst getName] [$inst getLocation] [[$inst getMaster] getName]
}
if {[llength [$block getInsts]] != $cells_before || $places_after ne $places_before} {
  puts "eco route: FAIL: cells changed, [llength [$block getInsts]] against $cells_before"
  exit 1
}
puts "eco route: $cells_before cells, none added, moved or resized"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# reports on extracted wires
set stage 6_final
source $::env(FLOW_DIR)/scripts/final_report.tcl

# the touched nets: routed length, and the worst slack through each in ns
set out [open $build/reports/eco_route.rpt w]
puts $out [format "%-44s %9s %8s %8s %8s %8s" net length_um setup hold shift_hold_slow shift_hold_fast]
set total 0
foreach name $touched {
  set net [$block findNet $name]
  set length [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / 1000.0}]
  set total [expr {$total + $length}]
  set slacks {}
  foreach {check scene} {max slow min fast min shift_slow min shift_fast} {
    with_output_to_variable text {report_checks -through [get_nets $name] -path_delay $check -scene $scene -format end -digits 3}
    set found [lmap {all slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {set slack}]
    lappend slacks [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : "-"}]
  }
  puts $out [format "%-44s %9.1f %8s %8s %8s %8s" $name $length {*}$slacks]
}
puts $out [format "total routed length of the touched nets %.1f um" $total]
close $out
puts [exec cat $build/reports/eco_route.rpt]
