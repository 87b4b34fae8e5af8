set block [ord::get_db_block]
set db [ord::get_db]
set eco_gates 0
set eco_rewires 0
set eco_nets {}

proc eco_log {text} {
  global eco_report
  puts "eco: $text"
  puts $eco_report $text
}

proc eco_fail {text} {
  eco_log "FAIL: $text"
  exit 1
}

proc is_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the net behind any repair buffers
proc root_net {net} {
  set driver [driver_inst $net]
  while {$driver ne "" && [is_buffer $driver]} {
    set net [[lindex [input_iterms $driver] 0] getNet]
    set driver [driver_inst $net]
  }
  return $net
}

# Of a net and the copies that repair buffers made of it, the one with a load nearest to a point and
# room for one more load, so that a new load does not drag a branch across the die.
proc nearest_copy {net x y {fanout_limit 8}} {
  set best ""
  set best_distance inf
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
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
        lappend queue [[output_iterm $inst] getNet]
      }
    }
    if {$loads < $fanout_limit && $nearest < $best_distance} {
      set best $current
      set best_distance $nearest
    }
  }
  if {$best eq ""} {
    eco_fail "no copy of [$net getName] has room for another load"
  }
  return $best
}

# logic gate that drives a net, past repair buffers
proc logic_driver {net} {
  driver_inst [root_net $net]
}

proc find_inst {pattern} {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} {
    eco_fail "$pattern matches [llength $cells] instances"
  }
  sta::sta_to_db_inst [lindex $cells 0]
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "net $name not found"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

# value of a cell's output from its Liberty function, with pins given as a dict of 0 and 1
proc cell_output {master values} {
  set function [get_property [lindex [get_lib_pins */$master/[output_pin_name $master]] 0] function]
  set expression [string map {+ || * && ^ ^} $function]
  foreach pin [lsort -decreasing [dict keys $values]] {
    regsub -all "\\m$pin\\M" $expression [dict get $values $pin] expression
  }
  expr $expression
}

proc output_pin_name {master} {
  global db
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# an unused spare gate of a master, nearest to a point
proc take_spare {master x y} {
  global block used_spares
  set best ""
  set best_distance inf
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master || [info exists used_spares($name)]} {
      continue
    }
    set used 0
    foreach iterm [input_iterms $inst] {
      if {![string match spare_*_low* [[$iterm getNet] getName]] && ![string match spare_*_high [[$iterm getNet] getName]]} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    lassign [center $inst] cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    eco_fail "no free spare $master"
  }
  set used_spares([$best getName]) 1
  incr ::eco_gates
  eco_log [format "spare %s (%s) at %.1f %.1f, %.0f um from %.1f %.1f" [$best getName] $master {*}[center $best] $best_distance $x $y]
  return $best
}

proc touch {net} {
  global eco_nets
  if {[lsearch -exact $eco_nets [$net getName]] < 0} {
    lappend eco_nets [$net getName]
  }
}

# spares and their ties are dont_touch against repair, which the change itself lifts for the pin it moves
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  touch $net
  incr ::eco_rewires
  eco_log "  [$inst getName]/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc write_touched {file} {
  global eco_nets
  set out [open $file a]
  foreach name $eco_nets {
    puts $out $name
  }
  close $out
}
