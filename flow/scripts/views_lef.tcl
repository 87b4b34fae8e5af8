read_db $::env(VIEWS_FLOW)/6_final.odb

# abstract
set abstract $::env(VIEWS_WORK)/abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# The supply straps are the block's pins, and the chip lands its TopMetal2 vias on them. The
# abstract covers every layer in use, TopMetal1 too, so only the listed layers keep their obstruction.
set in [open $abstract]
set out [open $::env(VIEWS_LEF) w]
set in_obstruction 0
set keep 1
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $::env(VIEWS_OBS_LAYERS)}]
  }
  if {$keep} {
    puts $out $line
  }
}
close $in
close $out
