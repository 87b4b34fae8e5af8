# slow corner, with the sign-off run's parasitics
foreach liberty $::env(SLOW_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(PICK_NETLIST)
link_design $::env(PICK_TOP)
read_spef $::env(PICK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PICK_SDC)
set_propagated_clock [all_clocks]

# the loop's registers: the pick, the committed path, the round-robin mask and the hungry flags
set loop [get_cells {u_scheduler.pick_path*_DFF* u_scheduler.picked_last*_DFF* u_scheduler.upper_mask*_DFF* u_scheduler.hungry*_DFF*}]
if {[llength $loop] == 0} {
  puts "pick loop: FAIL: no loop registers found"
  exit 1
}
puts "pick loop: [llength $loop] registers"
set report $::env(PICK_REPORT)
report_checks -from $loop -to $loop -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full -digits 3 > $report
set file [open $report]
set text [read $file]
close $file
set found 0
foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
  regexp {^\s*(\S+)} $block -> start
  regexp -line {^Endpoint: (\S+)} $block -> end
  if {![regexp -line {(-?[0-9.]+)\s+slack} $block -> slack]} {
    puts "pick loop: FAIL: no slack for $start"
    exit 1
  }

  # cells from the launching register's output to the capturing register's input
  set levels 0
  set buffers 0
  set counting 0
  foreach line [split $block "\n"] {
    if {![regexp {[\^v] (\S+)/(\w+) \((\w+)\)$} $line -> instance pin cell]} {
      continue
    }
    if {$instance eq $start && $pin eq "Q"} {
      set counting 1
    } elseif {$instance eq $end} {
      break
    } elseif {$counting} {
      incr levels
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
        incr buffers
      }
    }
  }
  puts [format "pick loop: %s -> %s slack %.3f ns, %d levels of which %d buffers or inverters" $start $end $slack $levels $buffers]
  incr found
}
if {$found == 0} {
  puts $text
  puts "pick loop: FAIL: no timed path inside the loop"
  exit 1
}
