eco_log "change: sticky overrun bit in STATUS bit 15"

# Of an event net, its buffered copies and the copies behind inverters, the one with a load nearest to a
# point and room for one more, with its polarity. Where repair put an inverter on the only branch that
# reaches the register file, the event net itself would take a wire across the die.
proc nearest_either {net x y {fanout_limit 8}} {
  set best ""
  set best_distance inf
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    set loads 0
    set nearest inf
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      lassign [center $inst] cx cy
      set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
      if {[is_buffer $inst]} {
        lappend queue [list [[output_iterm $inst] getNet] $inverted]
      } elseif {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
        lappend queue [list [[output_iterm $inst] getNet] [expr {!$inverted}]]
      }
    }
    if {$loads < $fanout_limit && $nearest < $best_distance} {
      set best [list $current $inverted]
      set best_distance $nearest
    }
  }
  if {$best eq ""} {
    eco_fail "no copy of [$net getName] has room for another load"
  }
  return $best
}

# nets of the base, taken near the register file where the overrun counters already load them
set read_flop [find_inst "u_register_file.core_read_data\\\[15\\\]*"]
lassign [center $read_flop] target_x target_y
set overrun_nets {}
for {set bank 0} {$bank < 8} {incr bank} {
  set flop [find_inst "u_scheduler.overrun\\\[$bank\\\]*"]
  lassign [nearest_either [root_net [pin_net $flop Q]] $target_x $target_y] net inverted
  if {$inverted} {
    set gate [take_spare sg13g2_inv_2 $target_x $target_y]
    rewire $gate A $net
    set net [new_net "eco_overrun_$bank"]
    rewire $gate Y $net
  }
  lappend overrun_nets $net
}
eco_log "overrun events: [lmap net $overrun_nets {$net getName}]"

set status_write [find_net u_register_file.status_write]
set status_read [find_net u_register_file.status_read]
# Write data comes from a register port flop and the bit's flop is on clk, which shift mode times
# together at one phase. The bit therefore takes write data behind the hold delays that the base's
# own clk loads of that flop have, or the new path misses hold in shift mode by about 1 ns.
proc behind_hold_delays {net} {
  set delays 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set next [[output_iterm $inst] getNet]
        incr delays [string match sg13g2_dlygate* [[$inst getMaster] getName]]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  list $net $delays
}
set data_flop [find_inst "u_register_file.port_write_data\\\[15\\\]*"]
lassign [behind_hold_delays [pin_net $data_flop Q]] write_data delays
eco_log "write data bit 15 taken behind $delays delay cells"
set read_next [pin_net $read_flop D]
set core_reset [nearest_copy [root_net [pin_net $read_flop RESET_B]] $target_x $target_y]
eco_log "STATUS write strobe [$status_write getName], read select [$status_read getName], write data bit 15 [$write_data getName]"
eco_log "read data bit 15 [$read_flop getName], next state [$read_next getName], core reset [$core_reset getName]"

# The base reads the write strobe nowhere, so its logic may take the port's write flag without the hold
# delays that the flag has on the way to the base's own registers. In the strobe's cone, within two
# gates, a pin on the flag itself moves behind those delays: the same signal, later. A layout whose
# cone already takes the delayed copy needs no move. Repair buffers and inverters count as no gate.
set write_flop [find_inst "u_register_file.port_write\$*"]
set write_flag [pin_net $write_flop Q]
lassign [behind_hold_delays $write_flag] write_flag_late delays
if {$delays == 0} {
  eco_fail "the write flag [$write_flag getName] has no hold delays to take"
}
set moved 0
set cone {}
set front [list [list [driver_inst $status_write] 0]]
while {[llength $front] > 0} {
  set front [lassign $front entry]
  lassign $entry gate level
  if {$gate eq "" || $gate eq $write_flop || [lsearch -exact $cone $gate] >= 0} {
    continue
  }
  set master [[$gate getMaster] getName]
  if {[regexp {^sg13g2_(s?df|dl)} $master]} {
    continue
  }
  if {![regexp {^sg13g2_(buf|inv)_} $master]} {
    incr level
  }
  if {$level > 2} {
    continue
  }
  lappend cone $gate
  foreach iterm [input_iterms $gate] {
    lappend front [list [driver_inst [$iterm getNet]] $level]
  }
}
# hold repair can give the flag several chains of delays, and a pin on any of them is already late
set late_copies {}
set chains [list [list $write_flag 0]]
while {[llength $chains] > 0} {
  set chains [lassign $chains entry]
  lassign $entry net depth
  if {$depth > 0} {
    lappend late_copies $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend chains [list [[output_iterm $inst] getNet] [expr {$depth + [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]]
    }
  }
}
set late 0
foreach gate $cone {
  foreach iterm [input_iterms $gate] {
    if {[$iterm getNet] eq $write_flag} {
      rewire $gate [[$iterm getMTerm] getName] $write_flag_late
      incr moved
    } elseif {[lsearch -exact $late_copies [$iterm getNet]] >= 0} {
      incr late
    }
  }
}
if {$moved == 0 && $late == 0} {
  eco_fail "no pin of the write strobe's cone takes the write flag [$write_flag getName]"
}
eco_log "write strobe: $moved pin(s) moved from the write flag to its copy behind $delays delay cells, [$write_flag_late getName], and $late already on a delayed copy"

# The bit must be clocked in every cycle of an overrun event or a register access, so its flop hangs
# on the free clock or behind the register file's core gate, and on no other gate.
set core_gate [find_inst u_register_file.u_core_gate*]
set core_clock [root_net [pin_net $core_gate GCLK]]
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[lindex [input_iterms $driver] 0] getNet]
  }
  return ""
}

set flop ""
set best_distance inf
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} {
    continue
  }
  set source [clock_source [pin_net $inst CLK]]
  if {$source ne "clk" && $source ne [$core_gate getName]} {
    continue
  }
  lassign [center $inst] x y
  set d [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$d < $best_distance} {
    set flop $inst
    set best_distance $d
    set flop_source $source
  }
}
if {$flop eq ""} {
  eco_fail "no spare flop on the free clock or the core gate"
}
set used_spares([$flop getName]) 1
incr eco_gates
eco_log [format "spare %s at %.1f %.1f, %.0f um from the read data flop, clocked from %s" [$flop getName] {*}[center $flop] $best_distance $flop_source]
set sticky [pin_net $flop Q]

# any overrun
set pairs {}
for {set bank 0} {$bank < 8} {incr bank 2} {
  set gate [take_spare sg13g2_nor2_2 $target_x $target_y]
  rewire $gate A [lindex $overrun_nets $bank]
  rewire $gate B [lindex $overrun_nets [expr {$bank + 1}]]
  set net [new_net "eco_overrun_none_$bank"]
  rewire $gate Y $net
  lappend pairs $net
}
set halves {}
foreach {first second} $pairs {
  set gate [take_spare sg13g2_nand2_2 $target_x $target_y]
  rewire $gate A $first
  rewire $gate B $second
  set net [new_net "eco_overrun_any_[llength $halves]"]
  rewire $gate Y $net
  lappend halves $net
}
set gate [take_spare sg13g2_nor2_2 $target_x $target_y]
rewire $gate A [lindex $halves 0]
rewire $gate B [lindex $halves 1]
set no_overrun [new_net eco_no_overrun]
rewire $gate Y $no_overrun

# The strobe is decoded from the register port's address flops, which shift mode clocks in phase
# with clk, while the bit's flop hangs about 0.85 ns down the clk tree behind the core gate. The base's
# own loads of the address meet hold through delay cells, which a metal change cannot add, so the
# strobe passes spare multiplexers held on their first input, about 0.13 ns each at the fast corner,
# before it clears the bit. Without them hold fails by 0.235 ns, and three leave about 0.14 ns.
lassign [center $flop] flop_x flop_y
set strobe_late $status_write
set strobe_stages 3
for {set stage 0} {$stage < $strobe_stages} {incr stage} {
  set gate [take_spare sg13g2_mux2_1 $flop_x $flop_y]
  rewire $gate A0 $strobe_late
  set strobe_late [new_net "eco_strobe_late_$stage"]
  rewire $gate X $strobe_late
}

# held unless written with 1, and set by an overrun in the same cycle
set gate [take_spare sg13g2_nand2_2 $flop_x $flop_y]
rewire $gate A $strobe_late
rewire $gate B $write_data
set no_clear [new_net eco_sticky_no_clear]
rewire $gate Y $no_clear

set gate [take_spare sg13g2_nand2_2 $flop_x $flop_y]
rewire $gate A $sticky
rewire $gate B $no_clear
set not_kept [new_net eco_sticky_not_kept]
rewire $gate Y $not_kept

set gate [take_spare sg13g2_nand2_2 $flop_x $flop_y]
rewire $gate A $no_overrun
rewire $gate B $not_kept
set sticky_next [new_net eco_sticky_next]
rewire $gate Y $sticky_next

rewire $flop D $sticky_next
rewire $flop RESET_B $core_reset

# read data bit 15 of STATUS; the read select's driver is weak and its loads lie far from the read
# data flop, so the new load sits beside that driver, where it adds no long wire to the select
set read_driver [driver_inst $status_read]
if {$read_driver eq ""} {
  eco_fail "read select [$status_read getName] has no driver"
}
lassign [center $read_driver] select_x select_y
eco_log [format "read select driven by %s at %.1f %.1f" [$read_driver getName] $select_x $select_y]
set gate [take_spare sg13g2_nand2_2 $select_x $select_y]
rewire $gate A $sticky
rewire $gate B $status_read
set sticky_read [new_net eco_sticky_read]
rewire $gate Y $sticky_read

# The select comes from the register port's address flops, which shift mode clocks at the phase of clk,
# so a path from the select straight to the flop misses hold. Where the flop's next state is a NAND2
# with an input behind hold delays, the bit joins ahead of those delays: that input, low, sets the
# bit, so its chain start is ANDed with the inverted bit term.
set read_gate [driver_inst $read_next]
set chain_start ""
if {$read_gate ne "" && [regexp {^sg13g2_nand2_} [[$read_gate getMaster] getName]]} {
  foreach iterm [input_iterms $read_gate] {
    set net [$iterm getNet]
    set delays 0
    set first_delay ""
    while {1} {
      set driver [driver_inst $net]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
        break
      }
      incr delays [string match sg13g2_dlygate* [[$driver getMaster] getName]]
      set first_delay $driver
      set net [[lindex [input_iterms $driver] 0] getNet]
    }
    if {$delays > 0} {
      set chain_start $net
      break
    }
  }
}
if {$chain_start ne ""} {
  lassign [center $first_delay] delay_x delay_y
  eco_log [format "read data bit 15 joins ahead of %d delay cells at %s, %.1f %.1f" $delays [$first_delay getName] $delay_x $delay_y]
  set gate [take_spare sg13g2_nand2_2 $delay_x $delay_y]
  rewire $gate A $chain_start
  rewire $gate B $sticky_read
  set kept_low [new_net eco_read_15_low]
  rewire $gate Y $kept_low

  set gate [take_spare sg13g2_inv_2 $delay_x $delay_y]
  rewire $gate A $kept_low
  set kept [new_net eco_read_15_next]
  rewire $gate Y $kept
  rewire $first_delay A $kept
} else {
  set gate [take_spare sg13g2_inv_2 $target_x $target_y]
  rewire $gate A $read_next
  set read_next_low [new_net eco_read_15_low]
  rewire $gate Y $read_next_low

  set gate [take_spare sg13g2_nand2_2 $target_x $target_y]
  rewire $gate A $read_next_low
  rewire $gate B $sticky_read
  set read_next_new [new_net eco_read_15_next]
  rewire $gate Y $read_next_new
  rewire $read_flop D $read_next_new
}
