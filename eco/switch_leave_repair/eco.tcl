# A copy that leaves in the pick or commit cycle of a switch leaves the path reading that copy until the
# path is clocked again. One cycle after the commit the path is written its pending copy once more, from
# the egress read stage, over the monitor's select bus, and no path is picked in that cycle.
eco_log "change: repair of a path whose old copy leaves at a switch"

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

proc take_spare_flop {gate x y} {
  global block used_spares
  set best ""
  set best_distance inf
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_*_flop $name] || [info exists used_spares($name)]} {
      continue
    }
    if {![string match spare_*_low* [[pin_net $inst D] getName]] || [clock_source [pin_net $inst CLK]] ne $gate} {
      continue
    }
    lassign [center $inst] fx fy
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    eco_fail "no free spare flop clocked from $gate"
  }
  set used_spares([$best getName]) 1
  incr ::eco_gates
  eco_log [format "spare %s at %.1f %.1f, %.0f um from %.1f %.1f, clocked from %s" [$best getName] {*}[center $best] $best_distance $x $y $gate]
  return $best
}

proc tie_high_near {inst} {
  global block
  lassign [center $inst] x y
  set best ""
  set best_distance inf
  foreach tie [$block getInsts] {
    if {![string match spare_* [$tie getName]] || [[$tie getMaster] getName] ne $::env(SPARE_TIE_HIGH)} {
      continue
    }
    set net [[output_iterm $tie] getNet]
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    lassign [center $tie] tx ty
    set d [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    eco_fail "no spare high tie with a free load"
  }
  return $best
}

proc is_endpoint {inst} {
  regexp {^sg13g2_(s?dfr|dll|s?lgcp)|^RM_} [[$inst getMaster] getName]
}

proc is_tree_node {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# 1 when every register, clock gate, memory and port that an instance's outputs reach matches a pattern
proc cone_only {inst pattern} {
  global cone_memo
  set key "$pattern|[$inst getName]"
  if {[info exists cone_memo($key)]} {
    return $cone_memo($key)
  }
  set cone_memo($key) 1
  set result 1
  foreach iterm [$inst getITerms] {
    if {!$result || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      set result 0
      break
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[is_endpoint $next]} {
        if {[[$load getMTerm] getName] eq "SCD" || ![regexp $pattern [$next getName]]} {
          set result 0
          break
        }
      } elseif {![cone_only $next $pattern]} {
        set result 0
        break
      }
    }
  }
  set cone_memo($key) $result
  return $result
}

# loads of a register's fanout tree inside and outside the pattern's cone
proc tree_counts {load pattern} {
  set inst [$load getInst]
  if {[is_tree_node $inst]} {
    set inside 0
    set outside 0
    foreach next [[[output_iterm $inst] getNet] getITerms] {
      if {[$next isInputSignal]} {
        lassign [tree_counts $next $pattern] a b
        incr inside $a
        incr outside $b
      }
    }
    return [list $inside $outside]
  }
  if {[is_endpoint $inst]} {
    set inside [expr {[[$load getMTerm] getName] ne "SCD" && [regexp $pattern [$inst getName]]}]
  } else {
    set inside [cone_only $inst $pattern]
  }
  expr {$inside ? {1 0} : {0 1}}
}

# the largest parts of a tree outside the cone, each with the polarity of the net that it hangs on
proc outside_cover {net polarity pattern} {
  set cover {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [tree_counts $load $pattern] inside outside
    if {$outside == 0} {
      continue
    }
    if {$inside == 0} {
      lappend cover [list $load $polarity]
      continue
    }
    set inst [$load getInst]
    set next [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? !$polarity : $polarity}]
    lappend cover {*}[outside_cover [[output_iterm $inst] getNet] $next $pattern]
  }
  return $cover
}

# A register's tree is split: a gate takes the tree, and the register keeps the loads outside the cone on a
# net of its own, through an inverter where they hang on an inverted net. Returns that net.
proc split_tree {flop gate input pattern tag} {
  set tree [pin_net $flop Q]
  set cover [outside_cover $tree 0 $pattern]
  set direct [new_net eco_${tag}_direct]
  set inverted ""
  set moves {}
  foreach part $cover {
    lassign $part load polarity
    set inst [$load getInst]
    if {$polarity && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      foreach next [[[output_iterm $inst] getNet] getITerms] {
        if {[$next isInputSignal]} {
          lappend moves [list $next 0]
        }
      }
    } else {
      lappend moves [list $load $polarity]
    }
  }
  rewire $flop Q $direct
  rewire $gate $input $direct
  rewire $gate [[[output_iterm $gate] getMTerm] getName] $tree
  foreach move $moves {
    lassign $move load polarity
    if {$polarity} {
      if {$inverted eq ""} {
        lassign [center $flop] x y
        set inverter [take_spare sg13g2_inv_2 $x $y]
        rewire $inverter A $direct
        set inverted [new_net eco_${tag}_inverted]
        rewire $inverter Y $inverted
      }
      rewire [$load getInst] [[$load getMTerm] getName] $inverted
    } else {
      rewire [$load getInst] [[$load getMTerm] getName] $direct
    }
  }
  set loads [expr {[llength [$direct getITerms]] - 1}]
  eco_log "[$flop getName]: [llength $moves] loads kept outside the cone, $loads on its own net"
  if {$loads > 8} {
    eco_fail "[$flop getName] keeps $loads loads, over the fanout limit of 8"
  }
  return $direct
}

# the switch register's copy one cycle later, and a selection waiting behind it, on the pick register's clock gate
set taken_flop [find_inst {u_scheduler.switch_taken*}]
lassign [center $taken_flop] taken_x taken_y
set common_gate [find_inst {u_scheduler.u_common_gate*}]
set taken [nearest_copy [root_net [pin_net $taken_flop Q]] $taken_x $taken_y]
set reset [nearest_copy [root_net [pin_net $taken_flop RESET_B]] $taken_x $taken_y]
set held_flop [take_spare_flop [$common_gate getName] $taken_x $taken_y]
set dropped_flop [take_spare_flop [$common_gate getName] $taken_x $taken_y]
set held [pin_net $held_flop Q]
set dropped [pin_net $dropped_flop Q]
rewire $held_flop D $taken
rewire $held_flop RESET_B $reset
rewire $dropped_flop RESET_B $reset

# trees of the select registers and the bank events, split before any gate joins them
set select_write_flop [find_inst {u_monitor.select_write*}]
set select_copy_flop [find_inst {u_monitor.select_copy*}]
set select_path_flops {}
set read_path_flops {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend select_path_flops [find_inst "u_monitor.select_path\\\[$bit\\\]*"]
  lappend read_path_flops [find_inst "u_egress.read_path\\\[$bit\\\]*"]
}
set read_copy_flop [find_inst {u_egress.read_bank\[2\]*}]
set event_flops {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend event_flops [find_inst "u_scheduler.event_valid\\\[$bank\\\]*"]
}

# held, and its inverted copies for the selects and the banks
lassign [center $held_flop] held_x held_y
set gate [take_spare sg13g2_inv_2 $held_x $held_y]
rewire $gate A $held
set held_low [new_net eco_switch_held_low]
rewire $gate Y $held_low
lassign [center $select_write_flop] select_x select_y
set gate [take_spare sg13g2_inv_2 [expr {($held_x + $select_x) / 2}] [expr {($held_y + $select_y) / 2}]]
rewire $gate A $held_low
set held_select [new_net eco_switch_held_select]
rewire $gate Y $held_select
set bank_x 0.0
set bank_y 0.0
foreach flop $event_flops {
  lassign [center $flop] x y
  set bank_x [expr {$bank_x + $x / 8}]
  set bank_y [expr {$bank_y + $y / 8}]
}
set gate [take_spare sg13g2_inv_2 $bank_x $bank_y]
rewire $gate A $held_low
set held_banks [new_net eco_switch_held_banks]
rewire $gate Y $held_banks

# the select bus: the held switch's path and copy from the egress read stage, and the write strobe
set scheduler_cone {^u_scheduler\.}
for {set bit 0} {$bit < 6} {incr bit} {
  set flop [lindex $select_path_flops $bit]
  lassign [center $flop] x y
  set mux [take_spare sg13g2_mux2_1 $x $y]
  split_tree $flop $mux A0 $scheduler_cone select_path_$bit
  rewire $mux A1 [root_net [pin_net [lindex $read_path_flops $bit] Q]]
  rewire $mux S $held_select
}
lassign [center $select_copy_flop] x y
set mux [take_spare sg13g2_mux2_1 $x $y]
split_tree $select_copy_flop $mux A0 $scheduler_cone select_copy
rewire $mux A1 [root_net [pin_net $read_copy_flop Q]]
rewire $mux S $held_select

# neither held nor waiting
lassign [center $dropped_flop] x y
set gate [take_spare sg13g2_nor2_2 $x $y]
rewire $gate A $held
rewire $gate B $dropped
set quiet [new_net eco_select_quiet]
rewire $gate Y $quiet

set mux [take_spare sg13g2_mux2_1 $select_x $select_y]
set select_write [split_tree $select_write_flop $mux A1 $scheduler_cone select_write]
rewire $mux A0 [tie_high_near $mux]
rewire $mux S $quiet

# a selection waits while a held switch has the bus
set gate [take_spare sg13g2_a22oi_1 $x $y]
rewire $gate A1 $held
rewire $gate A2 $select_write
rewire $gate B1 $held
rewire $gate B2 $dropped
set waiting_low [new_net eco_select_waiting_low]
rewire $gate Y $waiting_low
set gate [take_spare sg13g2_inv_2 $x $y]
rewire $gate A $waiting_low
set waiting [new_net eco_select_waiting]
rewire $gate Y $waiting
rewire $dropped_flop D $waiting

# the pick register is clocked in both cycles
set enable [pin_net $common_gate GATE]
lassign [center $common_gate] x y
set mux [take_spare sg13g2_mux2_1 $x $y]
rewire $mux A1 $enable
rewire $mux A0 [tie_high_near $mux]
rewire $mux S $quiet
set enable_any [new_net eco_common_enable_any]
rewire $mux X $enable_any
rewire $common_gate GATE $enable_any

# each bank reads busy for the pick while the switch is held
set pick_cone {^u_scheduler\.(switch_taken|picked_last|pick_|hungry)}
for {set bank 0} {$bank < 8} {incr bank} {
  set flop [lindex $event_flops $bank]
  lassign [center $flop] x y
  set mux [take_spare sg13g2_mux2_1 $x $y]
  split_tree $flop $mux A0 $pick_cone event_valid_$bank
  rewire $mux A1 [tie_high_near $mux]
  rewire $mux S $held_banks
}
