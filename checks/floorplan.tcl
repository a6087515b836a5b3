set passed 0
set failed 0

proc item {name ok {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name"
  } else {
    incr failed
    puts "FAIL $name $detail"
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# settings of the flow
item setting/utilization [expr {$::env(CORE_UTILIZATION) == 0.52}] "CORE_UTILIZATION is $::env(CORE_UTILIZATION)"
item setting/aspect [expr {$::env(CORE_ASPECT) == 2.5}] "CORE_ASPECT is $::env(CORE_ASPECT)"
foreach script {flow/global_place.tcl flow/detail_place.tcl} {
  set text [read [open $script]]
  item setting/layers/$script [regexp {set_routing_layers -signal M2-M7 -clock M2-M7} $text]
}

# outline, long edges north and south
set ratio [expr {double([$core dx]) / [$core dy]}]
item outline/aspect [expr {$ratio > 2.3 && $ratio < 2.7}] [format "core %.1f x %.1f um" [microns [$core dx]] [microns [$core dy]]]

# starting utilization: the core holds the synthesized cells and the macros at 52%, fill aside
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area]
item utilization [expr {$utilization > 0.50 && $utilization < 0.70}] [format "%.1f%%" [expr {100 * $utilization}]]

# macros: ten, banks west to east with the ring in the middle, pins facing the logic of their tile
item macros/count [expr {[llength $macros] == 10}] "[llength $macros] macros"
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set column {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set pins_x0 1e12
  set pins_x1 -1e12
  set pins_y0 1e12
  set pins_y1 -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set pins_x0 [expr {min($pins_x0, [$pin xMin])}]
    set pins_x1 [expr {max($pins_x1, [$pin xMax])}]
    set pins_y0 [expr {min($pins_y0, [$pin yMin])}]
    set pins_y1 [expr {max($pins_y1, [$pin yMax])}]
  }
  set macro_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {u_bank(\d)[./]u_half(\d)} $name -> bank half]} {
    dict lappend column $bank [$box xMin]
    if {$macro_x < $centre_x} {
      set facing [expr {$pins_x0 == [$box xMax] || $pins_x1 == [$box xMax]}]
    } else {
      set facing [expr {$pins_x0 == [$box xMin] || $pins_x1 == [$box xMin]}]
    }
    item macros/facing/$name $facing "pins do not face the bank logic ([$inst getOrient])"
  } elseif {[regexp {u_ring[./]u_ram(01|23)} $name -> pair]} {
    dict lappend column ring [$box xMin]
    if {$pair eq "01"} {
      set facing [expr {$pins_x0 == [$box xMin]}]
    } else {
      set facing [expr {$pins_x1 == [$box xMax]}]
    }
    item macros/facing/$name [expr {$facing && [$inst getOrient] in {R0 MY MX R180}}] \
      "pins do not face the banks of the pair, or the macro is turned ([$inst getOrient])"
  } else {
    item macros/known/$name 0 "not in the tile plan"
  }
}
set order {}
foreach key {0 1 ring 2 3} {
  set xs [lsort -unique [dict get $column $key]]
  item macros/stacked/$key [expr {[llength $xs] == 1}] "halves at x $xs"
  lappend order [lindex $xs 0]
}
item macros/order [expr {$order eq [lsort -integer $order]}] "west to east $order"

# keep-outs: no standard cell inside a macro's halo
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron]) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
item keepouts [expr {[llength $intruders] == 0}] "[llength $intruders] cells in a halo, [lrange $intruders 0 4]"

# pin sides and order
set north {^(cd_|fo_in)}
set south {^(fo_out|fr_|trig_|bx_|s_axi_|clk$|rst_n$|axi_clk$|axi_rst_n$)}
set west {^(scan_in|scan_en)}
set east {^scan_out}
set wrong {}
set layers {}
set port_x {}
set fast_or {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    lappend layers "$name on $layer"
  }
  if {[regexp $north $name]} {
    set edge [expr {[$box yMax] == [$die yMax]}]
  } elseif {[regexp $south $name]} {
    set edge [expr {[$box yMin] == [$die yMin]}]
  } elseif {[regexp $west $name]} {
    set edge [expr {[$box xMin] == [$die xMin]}]
  } elseif {[regexp $east $name]} {
    set edge [expr {[$box xMax] == [$die xMax]}]
  } else {
    set edge 0
  }
  if {!$edge} {
    lappend wrong $name
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^cd_data\[(\d+)\]$} $name -> bit]} {
    dict lappend port_x [expr {$bit / 56}] $x
  } elseif {[regexp {^cd_(valid|ready)\[(\d+)\]$} $name -> kind bit]} {
    dict lappend port_x $bit $x
  } elseif {[regexp {^fo_(in|out)\[(\d+)\]$} $name -> way bit]} {
    dict set fast_or $bit $way $x
  }
}
item pins/sides [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their edge, [lrange $wrong 0 4]"
item pins/layers [expr {[llength $layers] == 0}] "[lrange $layers 0 4]"
set previous -1
set ordered 1
for {set port 0} {$port < 8} {incr port} {
  set xs [lsort -integer [dict get $port_x $port]]
  if {[lindex $xs 0] <= $previous} {
    set ordered 0
  }
  set previous [lindex $xs end]
}
item pins/port_order $ordered "column-drain ports not west to east in port order"
set skewed {}
dict for {bit ways} $fast_or {
  if {![dict exists $ways in] || ![dict exists $ways out] || [dict get $ways in] != [dict get $ways out]} {
    lappend skewed $bit
  }
}
item pins/fast_or [expr {[llength $skewed] == 0}] "fo_in not above fo_out for bits [lrange $skewed 0 7]"

# supply straps on M8 and M9 only, and M9 straps of both nets
# the rails and the pads of the via stacks are left out by length
set strap_length [expr {10 * [$block getDbUnitsPerMicron]}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] eq "FOLLOWPIN"} continue
      if {max([$wire getDX], [$wire getDY]) < $strap_length} continue
      dict lappend straps [[$wire getTechLayer] getName] [$net getName]
    }
  }
}
set layers_ok [expr {[dict exists $straps M9] && "VDD" in [dict get $straps M9] && "VSS" in [dict get $straps M9]}]
set strap_layers {}
dict for {layer nets} $straps {
  if {$layer ni {M8 M9}} {
    set layers_ok 0
  }
  lappend strap_layers "$layer [llength $nets]"
}
item grid/layers $layers_ok "straps of 10 um or more: [join $strap_layers {, }]"

# scan: every flip-flop is a scan flip-flop on scan_en, and every chain ends on its port
set plain {}
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
  if {[string match SDFH* $master]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      lappend loose [$inst getName]
    }
  }
}
item scan/flops [expr {[llength $plain] == 0 && $scan_flops > 0}] "[llength $plain] plain flip-flops, [lrange $plain 0 4]"
item scan/enable [expr {[llength $loose] == 0}] "[llength $loose] scan enables open"
set unchained {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driven 0
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
      set tied [string match TIE* [[[$iterm getInst] getMaster] getName]]
    }
  }
  if {!$driven || $tied} {
    lappend unchained $chain
  }
}
item scan/chains [expr {[llength $unchained] == 0}] "chains not ending on their port: $unchained"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
