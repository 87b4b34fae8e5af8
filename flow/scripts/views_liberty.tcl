set corner $::env(VIEWS_CORNER)
set design $::env(DESIGN_NAME)

# one corner loaded
foreach lib $::env(VIEWS_LIBS_$corner) {
  read_liberty $lib
}
read_db $::env(VIEWS_FLOW)/6_final.odb
read_spef $::env(VIEWS_SPEF_$corner)
set block [ord::get_db_block]

# every driver with a load annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set dangling 0
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set pin [$block findITerm $name]
  if {$pin eq "NULL"} {
    lappend missing $name
    continue
  }
  set net [$pin getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    incr dangling
  } else {
    lappend missing $name
  }
}
puts "drivers without a load, so without parasitics: $dangling"
if {![regexp {Found (\d+) partially} $annotation -> partial] || $partial > 0 || [llength $missing]} {
  puts [lrange $missing 0 9]
  error "views: $::env(VIEWS_SPEF_$corner) leaves [llength $missing] loaded drivers without parasitics"
}

# constraints without the input drivers, which the model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
puts [format "%s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# model
write_timing_model -library_name ${design}_$::env(VIEWS_PVT) -cell_name $design $::env(VIEWS_LIBERTY)
