set die_box [$block getDieArea]
set die_top [expr {double([$die_box yMax]) / $dbu}]
set die_right [expr {double([$die_box xMax]) / $dbu}]

# track offset, pitch and minimum width of each pin layer
set tracks {M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
set pin_length 0.4

proc on_track {layer value} {
  global tracks
  lassign [dict get $tracks $layer] offset pitch
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc put_pin {name layer x y} {
  global tracks pin_length
  set width [lindex [dict get $tracks $layer] 2]
  set half [expr {$pin_length / 2}]
  if {$layer in {M5 M7}} {
    set x [on_track $layer $x]
    set y [expr {$y > 0 ? $y - $half : $half}]
    set size [list $width $pin_length]
  } else {
    set y [on_track $layer $y]
    set x [expr {$x > 0 ? $x - $half : $half}]
    set size [list $pin_length $width]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# sort the ports by interface
set column_drain {}
set fast_or {}
set centre {}
set west {}
set east {}
set centre_groups {{^fr_} {^trig_} {^bx_} {^(clk|rst_n|axi_clk|axi_rst_n)$} {^s_axi_}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^cd_(valid|ready)\[(\d+)\]$} $name -> kind bit]} {
    set slot [expr {$kind eq "valid" ? 0 : 57}]
    lappend column_drain [list $bit $slot $name]
  } elseif {[regexp {^cd_data\[(\d+)\]$} $name -> bit]} {
    lappend column_drain [list [expr {$bit / 56}] [expr {1 + $bit % 56}] $name]
  } elseif {[regexp {^fo_(in|out)\[(\d+)\]$} $name -> way bit]} {
    lappend fast_or [list $bit $way $name]
  } elseif {[regexp {^scan_in\[(\d+)\]$} $name -> bit]} {
    lappend west [list [expr {$bit < 8 ? $bit : $bit + 1}] $name]
  } elseif {$name eq "scan_en"} {
    lappend west [list 8 $name]
  } elseif {[regexp {^scan_out\[(\d+)\]$} $name -> bit]} {
    lappend east [list [expr {$bit < 8 ? $bit : $bit + 1}] $name]
  } else {
    set group 0
    while {$group < [llength $centre_groups] && ![regexp [lindex $centre_groups $group] $name]} {
      incr group
    }
    if {$group == [llength $centre_groups]} {
      error "pins: $name belongs to no edge"
    }
    set base $name
    set bit 0
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    lappend centre [list $group $base $bit $name]
  }
}

# north, column drains above their fifo, port p over bank p/2
set port_width [expr {$tile_width / 2}]
foreach entry $column_drain {
  lassign $entry port slot name
  set segment [expr {[tile_west [expr {$port / 2}]] + ($port % 2) * $port_width}]
  set x [expr {$segment + ($slot + 0.5) * $port_width / 58}]
  put_pin $name $::env(PIN_LAYER_PORTS) $x $die_top
}

# fast-or, bit i of fo_in straight above bit i of fo_out
set fast_or_count [expr {[llength $fast_or] / 2}]
foreach entry $fast_or {
  lassign $entry bit way name
  set x [expr {$core_x0 + ($bit + 0.5) * $core_width / $fast_or_count}]
  put_pin $name $::env(PIN_LAYER_FASTOR) $x [expr {$way eq "in" ? $die_top : 0}]
}

# south centre, frame stream, trigger, strobe, clocks and resets, axi4-lite
set centre [lsort -integer -index 2 $centre]
set centre [lsort -index 1 $centre]
set centre [lsort -integer -index 0 $centre]
set pitch $::env(SOUTH_PIN_PITCH)
set x [expr {$centre_x - ([llength $centre] - 1) * $pitch / 2}]
foreach entry $centre {
  put_pin [lindex $entry 3] $::env(PIN_LAYER_PORTS) $x 0
  set x [expr {$x + $pitch}]
}

# scan, inputs west and outputs east at the height of their chain
set side_pitch [expr {$core_height / 17}]
foreach entry $west {
  lassign $entry slot name
  put_pin $name $::env(PIN_LAYER_SIDES) 0 [expr {$core_y1 - ($slot + 0.5) * $side_pitch}]
}
foreach entry $east {
  lassign $entry slot name
  put_pin $name $::env(PIN_LAYER_SIDES) $die_right [expr {$core_y1 - ($slot + 0.5) * $side_pitch}]
}
