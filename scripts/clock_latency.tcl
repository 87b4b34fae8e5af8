# one corner a session, with the layout's parasitics of that corner
foreach liberty $::env(LATENCY_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(LATENCY_NETLIST)
link_design $::env(LATENCY_TOP)
read_spef $::env(LATENCY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]

# the port budgets count from these arrivals
foreach clock {clk reg_clk} {
  set mean [mean_clock_arrival $clock]
  set reference [lindex [at_mean_arrival $clock] end]
  if {$reference eq "" || $reference eq $clock} {
    puts "clock latency: FAIL: no reference pin for $clock"
    exit 1
  }
  puts [format "clock latency: %s %s mean %.3f ns, reference pin %s" $::env(LATENCY_CORNER) $clock $mean [get_full_name $reference]]
}
