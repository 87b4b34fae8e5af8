set check $::env(VIEWS_CHECK)
set subject [expr {[info exists ::env(VIEWS_FILE)] ? $::env(VIEWS_FILE) : $::env(VIEWS_DIR)}]
set design $::env(DESIGN_NAME)
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc read_text {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

if {$check eq "sdc"} {
  define_corners {*}$::env(VIEWS_CORNERS)
  foreach corner $::env(VIEWS_CORNERS) {
    foreach lib $::env(VIEWS_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $::env(VIEWS_FLOW)/6_final.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ports of the routed design
set signals [dict create]
set supplies [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies [$bterm getName] $bterm
  } else {
    dict set signals [$bterm getName] [$bterm getIoType]
  }
}
puts "$design: [dict size $signals] signal ports, supplies [dict keys $supplies]"

switch $check {
  lef {
    set lines [split [read_text $::env(VIEWS_FILE)] \n]
    set pins [dict create]
    set obstructions [dict create]
    set section ""
    foreach line $lines {
      if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      } elseif {[regexp {^  PIN\s+(\S+)} $line -> section]} {
        dict set pins $section {direction "" use "" shapes {}}
      } elseif {[regexp {^  OBS\s*$} $line]} {
        set section OBS
      } elseif {[regexp {^  END\s*(\S*)} $line]} {
        set section ""
      } elseif {$section ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
        dict set pins $section direction $direction
      } elseif {$section ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
        dict set pins $section use $use
      } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      } elseif {$section ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        if {$section eq "OBS"} {
          dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
        } else {
          dict with pins $section { lappend shapes [list $layer $x0 $y0 $x1 $y1] }
        }
      }
    }

    # outline
    if {![info exists macro] || $macro ne $design} {
      fail "no MACRO $design"
    }
    set die_width [expr {[$die dx] / double($micron)}]
    set die_height [expr {[$die dy] / double($micron)}]
    if {![info exists width] || abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
      fail "SIZE is not the die, $die_width by $die_height"
    }

    # signal pins
    set pin_layers [list $::env(PIN_LAYER_HORIZONTAL) $::env(PIN_LAYER_VERTICAL)]
    set by_layer [dict create]
    dict for {name direction} $signals {
      if {![dict exists $pins $name]} {
        fail "port $name has no PIN"
        continue
      }
      set pin [dict get $pins $name]
      if {[dict get $pin direction] ne $direction} {
        fail "PIN $name is [dict get $pin direction], the port is $direction"
      }
      if {![llength [dict get $pin shapes]]} {
        fail "PIN $name has no shape"
      }
      foreach shape [dict get $pin shapes] {
        set layer [lindex $shape 0]
        dict incr by_layer $layer
        if {$layer ni $pin_layers} {
          fail "PIN $name has a shape on $layer"
        }
      }
    }
    set signal_pins 0
    foreach name [dict keys $pins] {
      if {![dict exists $supplies $name]} {
        incr signal_pins
      }
    }
    if {$signal_pins != [dict size $signals]} {
      fail "$signal_pins signal PINs for [dict size $signals] ports"
    }
    puts "signal pins $signal_pins of [dict size $signals] ports, shapes by layer $by_layer"

    # supply pins
    set supply_layer $::env(VIEWS_SUPPLY_LAYER)
    dict for {name bterm} $supplies {
      set straps 0
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $supply_layer} {
            incr straps
          }
        }
      }
      if {![dict exists $pins $name]} {
        fail "supply $name has no PIN"
        continue
      }
      set pin [dict get $pins $name]
      set use [expr {[$bterm getSigType] eq "POWER" ? "POWER" : "GROUND"}]
      if {[dict get $pin use] ne $use} {
        fail "PIN $name is USE [dict get $pin use], not $use"
      }
      set layers [lsort -unique [lmap shape [dict get $pin shapes] {lindex $shape 0}]]
      if {$layers ne [list $supply_layer] || [llength [dict get $pin shapes]] != $straps || $straps == 0} {
        fail "PIN $name has [llength [dict get $pin shapes]] shapes on $layers, the design $straps straps on $supply_layer"
      }
      puts "supply pin $name: [llength [dict get $pin shapes]] straps on $layers"
    }

    # obstructions
    set wanted [lsort $::env(VIEWS_OBS_LAYERS)]
    if {[lsort [dict keys $obstructions]] ne $wanted} {
      fail "OBS on [lsort [dict keys $obstructions]], wanted on $wanted"
    }
    dict for {layer boxes} $obstructions {
      set whole 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= 0 && $y0 <= 0 && $x1 >= $die_width - 0.001 && $y1 >= $die_height - 0.001} {
          set whole 1
        }
      }
      if {!$whole} {
        fail "OBS on $layer does not cover the die"
      }
    }
    puts "obstructions over the die on [dict keys $obstructions]"
  }

  spef {
    set routed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
      }
    }
    foreach {corner scale} $::env(VIEWS_RC_SCALES) {
      set spef $::env(VIEWS_SPEF_$corner)
      set in [open $spef]
      set header ""
      while {[gets $in line] >= 0 && ![string match {\*D_NET*} $line]} {
        append header $line \n
      }
      close $in
      if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $header -> name] || $name ne $design} {
        fail "$spef is not of $design"
      }
      if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF\s*$} $header -> unit] || $unit != $scale} {
        fail "$spef has no capacitance unit of $scale pF"
      }
      set nets [exec grep -c {^\*D_NET } $spef]
      if {$nets != $routed} {
        fail "$spef holds $nets nets, the design $routed routed signal nets"
      }
      puts [format "%-5s %s: %d nets of %d routed, unit %s pF" $corner [file tail $spef] $nets $routed $unit]
    }
  }

  liberty {
    set pins [dict create]
    set pin ""
    foreach line [split [read_text $::env(VIEWS_FILE)] \n] {
      if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> library]} {
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      } elseif {[regexp {^\s*nom_voltage\s*:\s*([-0-9.]+)} $line -> voltage]} {
      } elseif {[regexp {^\s*nom_temperature\s*:\s*([-0-9.]+)} $line -> temperature]} {
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        dict set pins $pin {direction "" clock 0 related {} types {}}
      } elseif {[regexp {^\s*bus\s*\(} $line]} {
        set pin ""
      } elseif {$pin eq ""} {
      } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> way]} {
        dict set pins $pin direction [string toupper $way]
      } elseif {[regexp {^\s*clock\s*:\s*true} $line]} {
        dict set pins $pin clock 1
      } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> from_pin]} {
        dict with pins $pin { lappend related $from_pin }
      } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> arc_type]} {
        dict with pins $pin { lappend types $arc_type }
      }
    }

    # library
    set pvt $::env(VIEWS_PVT)
    if {![info exists library] || $library ne "${design}_$pvt" || ![info exists cell] || $cell ne $design} {
      fail "no library ${design}_$pvt with cell $design"
    }
    if {![regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $pvt -> volts tenths minus degrees]} {
      error "views: no voltage and temperature in $pvt"
    }
    set corner_voltage "$volts.$tenths"
    set corner_temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
    if {![info exists voltage] || abs($voltage - $corner_voltage) > 0.001
        || ![info exists temperature] || abs($temperature - $corner_temperature) > 0.1} {
      fail "the library is not at $corner_voltage V and $corner_temperature C"
    }

    # pins and arcs
    set clocks [lsort [lmap name [dict keys $pins] {expr {[dict get $pins $name clock] ? $name : [continue]}}]]
    set untimed {}
    set kinds [dict create]
    dict for {name direction} $signals {
      if {![dict exists $pins $name]} {
        fail "port $name is not in the model"
        continue
      }
      set pin [dict get $pins $name]
      if {[dict get $pin direction] ne $direction} {
        fail "pin $name is [dict get $pin direction], the port is $direction"
      }
      foreach related [dict get $pin related] {
        if {$related ni $clocks} {
          fail "pin $name has an arc from $related, which is no clock"
        }
      }
      foreach type [lsort -unique [dict get $pin types]] {
        dict incr kinds $type
      }
      if {![llength [dict get $pin types]]} {
        lappend untimed $name
      }
    }
    foreach name $untimed {
      if {$name ni $::env(VIEWS_UNTIMED_PORTS)} {
        fail "port $name has no arc"
      }
    }
    foreach name $clocks {
      if {"max_clock_tree_path" ni [dict get $pins $name types]} {
        fail "clock $name has no clock tree latency"
      }
    }
    if {[dict size $pins] != [dict size $signals]} {
      fail "[dict size $pins] pins in the model, [dict size $signals] signal ports"
    }
    puts "model $library, cell $cell at $voltage V and $temperature C"
    puts "[dict size $pins] pins, clocks $clocks, without arcs: $untimed"
    puts "pins by arc type: $kinds"
  }

  netlist {
    set module ""
    set ports [dict create]
    set cells [dict create]
    set instances 0
    set spares 0
    foreach line [split [read_text $::env(VIEWS_FILE)] \n] {
      if {[regexp {^\s*module\s+(\S+)} $line -> name]} {
        set module $name
      } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> kind high low name]} {
        if {$high eq ""} {
          dict set ports $name [string toupper $kind]
        } else {
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set ports "$name\[$bit\]" [string toupper $kind]
          }
        }
      } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]
                && $master ni {module input output inout wire assign}} {
        dict incr cells $master
        incr instances
        if {[string match {spare_*} [string trimleft $name \\]]} {
          incr spares
        }
      }
    }
    if {$module ne $design} {
      fail "the netlist holds module $module, not $design"
    }

    # ports
    dict for {name direction} $signals {
      if {![dict exists $ports $name]} {
        fail "port $name is not in the netlist"
      } elseif {[dict get $ports $name] ne $direction} {
        fail "port $name is [dict get $ports $name] in the netlist, $direction in the layout"
      }
    }
    if {[dict size $ports] != [dict size $signals]} {
      fail "[dict size $ports] ports in the netlist, [dict size $signals] signal ports in the layout"
    }

    # cells against the layout
    set placed [dict create]
    set kinds [dict create]
    set placed_spares 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      dict incr placed [$master getName]
      dict set kinds [$master getName] [$master getType]
      if {[string match spare_* [$inst getName]]} {
        incr placed_spares
      }
    }
    if {$spares != $placed_spares} {
      fail "$spares spare cells in the netlist, $placed_spares in the layout"
    }
    set left_out [dict create]
    dict for {master count} $placed {
      set written [expr {[dict exists $cells $master] ? [dict get $cells $master] : 0}]
      if {$written == $count} continue
      if {$written == 0 && [dict get $kinds $master] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
        dict set left_out $master $count
      } else {
        fail "$master: $written in the netlist, $count in the layout"
      }
    }
    dict for {master count} $cells {
      if {![dict exists $placed $master]} {
        fail "$master: $count in the netlist, none in the layout"
      }
    }

    # contents
    set scan_flops 0
    foreach pair $::env(SCAN_TWINS) {
      set twin [lindex [split $pair :] 1]
      if {[dict exists $cells $twin]} {
        incr scan_flops [dict get $cells $twin]
      }
    }
    set fill 0
    foreach master $::env(FILL_CELLS) {
      if {[dict exists $cells $master]} {
        incr fill [dict get $cells $master]
      }
    }
    set diodes [expr {[dict exists $cells $::env(ANTENNA_DIODE)] ? [dict get $cells $::env(ANTENNA_DIODE)] : 0}]
    set taps 0
    dict for {master count} $cells {
      if {[dict get $kinds $master] eq "CORE_WELLTAP"} {
        incr taps $count
      }
    }
    puts "netlist: [dict size $ports] ports, $instances instances of [dict size $cells] masters"
    puts "scan flops $scan_flops, spare cells $spares, fill $fill, taps $taps, antenna diodes $diodes"
    puts "left out of the netlist: [expr {[dict size $left_out] ? $left_out : "nothing"}]"
    if {$scan_flops == 0} {
      fail "no scan flops"
    }
    if {$spares == 0} {
      fail "no spare cells"
    }
  }

  sdc {
    set mode $::env(VIEWS_MODE)
    set text [read_text $::env(VIEWS_FILE)]
    if {[regexp -line {^\s*source\s} $text]} {
      fail "$::env(VIEWS_FILE) sources another file"
    }
    foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff} {
      if {[string first $word $text] >= 0} {
        fail "$::env(VIEWS_FILE) names $word"
      }
    }
    foreach corner $::env(VIEWS_CORNERS) {
      read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
    }

    # The constraints are read alone, with no clock tree flag and no helper.
    read_sdc $::env(VIEWS_FILE)
    foreach {corner setup hold} [read_text $::env(VIEWS_WORK)/${mode}_source.slack] {
      set delivered_setup [worst_slack -max -scene $corner]
      set delivered_hold [worst_slack -min -scene $corner]
      puts [format "%-5s setup %.4f against %.4f, hold %.4f against %.4f ns" $corner $delivered_setup $setup $delivered_hold $hold]
      if {abs($delivered_setup - $setup) > 0.0005 || abs($delivered_hold - $hold) > 0.0005} {
        fail "$corner slack differs from the flow's constraints"
      }
    }
    write_sdc -digits 6 $::env(VIEWS_WORK)/${mode}_delivered_as_read.sdc
    set source [split [read_text $::env(VIEWS_WORK)/${mode}_source_as_read.sdc] \n]
    set delivered [split [read_text $::env(VIEWS_WORK)/${mode}_delivered_as_read.sdc] \n]
    set differences 0
    foreach old $source new $delivered {
      if {$old ne $new && [incr differences] <= 5} {
        puts "flow:      $old"
        puts "delivered: $new"
      }
    }
    if {$differences} {
      fail "$differences lines of the constraints as read differ from the flow's"
    }
    puts "$mode: constraints as read equal the flow's, [llength $delivered] lines"
  }

  default {
    error "views: no check named $check"
  }
}

if {$failures} {
  error "views: $check check of $subject failed $failures times"
}
puts "$check check passed"
