# The platform's RC script sets 2 ohm a cut, so the cuts take the technology LEF's resistance again
# (20 ohm on Via1 to Via4) before extraction.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
      $tech_layer setResistance $ohms
    }
  }
}
close $lef

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef

# The kit's rules are nominal, so capacitance is taken 12% up at the slow corners and 12% down at the
# fast ones, the spread of the kit's other extraction sets.
set spef [open $build/6_final.spef]
set text [read $spef]
close $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  set out [open $build/6_final_$corner.spef w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $out
}
unset text
foreach {scene corner} {slow slow fast fast shift_slow slow shift_fast fast} {
  read_spef -corner $scene $build/6_final_$corner.spef
}

source $::env(FLOW_DIR)/scripts/timing_report.tcl
