set ::clock_tree_built 1
set start_db $::env(ECO_START)
source $::env(FLOW_DIR)/scripts/load.tcl
set eco_report [open $::env(ECO_REPORT) w]
source eco/common.tcl
set cells_before [llength [$block getInsts]]

source eco/$::env(ECO_CHANGE)/eco.tcl

# a metal-only change adds, moves and removes no cell
if {[llength [$block getInsts]] != $cells_before} {
  eco_fail "the cell count changed from $cells_before to [llength [$block getInsts]]"
}
eco_log "gates $eco_gates (limit 30), pins rewired $eco_rewires, nets touched [llength $eco_nets]"
if {$eco_gates > 30} {
  eco_fail "more than 30 gates"
}
close $eco_report
write_touched $::env(ECO_TOUCHED)
write_db $::env(ECO_OUT)
