eco_log "change: switch at the next aligned word"

# the switch register and the gate that forms its next state
set switch_flop [find_inst {u_scheduler.switch_taken*}]
set switch_gate [logic_driver [pin_net $switch_flop D]]
set gate_master [[$switch_gate getMaster] getName]
set gate_inputs [input_iterms $switch_gate]
eco_log "switch condition: [$switch_gate getName] ($gate_master), output [[root_net [pin_net $switch_flop D]] getName]"
if {[llength $gate_inputs] != 2} {
  eco_fail "the switch condition is a gate of [llength $gate_inputs] inputs, so the SPE-start term is not its own net"
}

# The SPE-start term of the picked word also loads the pick_first register, so it is the input of the
# switch gate that lies in that register's fan-in within three gates.
set pick_flop [find_inst {u_scheduler.pick_first*}]
set cone {}
set frontier [list [root_net [pin_net $pick_flop D]]]
for {set level 0} {$level < 3} {incr level} {
  set next {}
  foreach net $frontier {
    lappend cone [$net getName]
    set driver [driver_inst $net]
    if {$driver eq "" || [string match *_DFF* [$driver getName]]} {
      continue
    }
    foreach iterm [input_iterms $driver] {
      lappend next [root_net [$iterm getNet]]
    }
  }
  set frontier $next
}
foreach net $frontier {
  lappend cone [$net getName]
}
set term_pin ""
foreach iterm $gate_inputs {
  if {[lsearch -exact $cone [[root_net [$iterm getNet]] getName]] >= 0} {
    if {$term_pin ne ""} {
      eco_fail "both inputs of the switch gate lie in the pick_first fan-in"
    }
    set term_pin [[$iterm getMTerm] getName]
    set term_net [$iterm getNet]
  } else {
    set ready_pin [[$iterm getMTerm] getName]
    set ready_net [$iterm getNet]
  }
}
if {$term_pin eq ""} {
  eco_fail "no input of the switch gate reaches pick_first"
}
eco_log "SPE-start term: pin $term_pin on [$term_net getName] (root [[root_net $term_net] getName]), switch-ready term: pin $ready_pin on [$ready_net getName]"

# the term's true value is the one at which the output still follows the other input
set tie_value ""
foreach value {0 1} {
  set low [cell_output $gate_master [dict create $term_pin $value $ready_pin 0]]
  set high [cell_output $gate_master [dict create $term_pin $value $ready_pin 1]]
  if {$low != $high} {
    set tie_value $value
  }
}
if {$tie_value eq ""} {
  eco_fail "the SPE-start term of $gate_master never lets the other input through"
}
eco_log "SPE-start term held at $tie_value"

# a spare tie of that value, nearest to the gate
lassign [center $switch_gate] gate_x gate_y
set tie_master [expr {$tie_value ? $::env(SPARE_TIE_HIGH) : $::env(SPARE_TIE_LOW)}]
set best ""
set best_distance inf
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $tie_master} {
    continue
  }
  set tie_net [[output_iterm $inst] getNet]
  if {[llength [$tie_net getITerms]] > 8} {
    continue
  }
  lassign [center $inst] x y
  set d [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$d < $best_distance} {
    set best $inst
    set best_distance $d
  }
}
if {$best eq ""} {
  eco_fail "no spare $tie_master with a free load"
}
set tie_net [[output_iterm $best] getNet]
eco_log [format "tie %s on %s, %.0f um from the gate" [$best getName] [$tie_net getName] $best_distance]
rewire $switch_gate $term_pin $tie_net
