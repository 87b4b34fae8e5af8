read_db $::env(VIEWS_FLOW)/6_final.odb
set tech [ord::get_db_tech]

# The database keeps the 2 ohm a cut that setRC.tcl gives the estimates, a tenth of the technology
# LEF's value. Extraction takes the LEF's cut resistances instead, as sign-off does.
set in [open $::env(TECH_LEF)]
set layer ""
while {[gets $in line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
    set type ""
  } elseif {$layer ne "" && [regexp "^END\\s+$layer\\s*\$" $line]} {
    set layer ""
  } elseif {$layer ne ""} {
    regexp {^\s*TYPE\s+(\S+)} $line -> type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
      puts [format "cut %-8s %6.2f ohm, %6.2f in the database" $layer $ohms [[$tech findLayer $layer] getResistance]]
      [$tech findLayer $layer] setResistance $ohms
    }
  }
}
close $in

# extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set extracted $::env(VIEWS_WORK)/extracted.spef
write_spef $extracted

# corners by capacitance unit
foreach {corner scale} $::env(VIEWS_RC_SCALES) {
  set in [open $extracted]
  set out [open $::env(VIEWS_SPEF_$corner) w]
  set unit 0
  while {!$unit && [gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $scale PF"
      set unit 1
    } elseif {[string match {\*D_NET*} $line]} {
      break
    }
    puts $out $line
  }
  if {!$unit} {
    error "views: no *C_UNIT 1 PF line ahead of the nets in $extracted"
  }
  fcopy $in $out
  close $in
  close $out
  puts "$corner: $::env(VIEWS_SPEF_$corner), capacitance unit $scale pF"
}
file delete $extracted
