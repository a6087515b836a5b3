source flow/common.tcl

open_netlist
set_parasitics
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc snap {value step} {
  expr {round(double($value) / $step) * $step}
}

# core from the synthesised area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set core_height [snap [expr {sqrt($core_area / $::env(CORE_ASPECT))}] [expr {2 * $row_height}]]
set core_width [snap [expr {$core_area / $core_height}] $site_width]

# a core fixed in the settings wins over the computed one
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width [snap $::env(CORE_WIDTH) $site_width]
  set core_height [snap $::env(CORE_HEIGHT) [expr {2 * $row_height}]]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

set margin $::env(CORE_MARGIN)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit/tracks.tcl

# tile plan
# four bank tiles run west to east with the ring column between banks 1 and 2. A bank's two halves
# are stacked at the tile's outer side so that their pins face the bank logic, which lies on the side
# towards the centre. the ring SRAMs stay unturned, because a fakeram turned by 90 degrees leaves its M4
# pins inside its own M4 blockage (DRT-0073, no access point). the pins of the pair 0 and 1 face west and
# those of the pair 2 and 3 face east, each towards its own banks, with the trigger matcher below.
set ram_master [[lindex $macros 0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set halo $::env(MACRO_HALO)
set gap $::env(MACRO_STACK_GAP)
set ring_column [expr {$ram_height + 2 * $::env(RING_CHANNEL)}]
set tile_width [expr {($core_width - $ring_column) / 4}]
set band_y [expr {$core_y0 + $::env(MACRO_BAND_FROM_SOUTH) * $core_height}]
set centre_x [expr {$core_x0 + $core_width / 2}]

proc tile_west {tile} {
  global core_x0 tile_width ring_column
  set x [expr {$core_x0 + $tile * $tile_width}]
  if {$tile >= 2} {
    set x [expr {$x + $ring_column}]
  }
  return $x
}

# each macro moves by whole sites and rows until its pins sit on the M4 tracks, and on the M5 tracks
# too where the pins lie on a north or south edge. it stays on the placement grid, and the router gets
# straight access to every pin.
set tech [ord::get_db_tech]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_y0 count track_pitch_y
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] track_x0 count track_pitch_x

proc place_on_tracks {inst x y orient} {
  global dbu site_width row_height track_x0 track_y0 track_pitch_x track_pitch_y
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set facing_y [expr {[$box yMin] == [$macro_box yMin] || [$box yMax] == [$macro_box yMax]}]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set site [expr {round($site_width * $dbu)}]
  set row [expr {round($row_height * $dbu)}]
  set step_x -1
  set step_y -1
  for {set step 0} {$step < 8} {incr step} {
    if {$step_x < 0 && (!$facing_y || ($pin_x + $step * $site - $track_x0) % $track_pitch_x == 0)} {
      set step_x $step
    }
    if {$step_y < 0 && ($pin_y + $step * $row - $track_y0) % $track_pitch_y == 0} {
      set step_y $step
    }
  }
  if {$step_x < 0 || $step_y < 0} {
    error "floorplan: no track position for $name"
  }
  if {!$facing_y} {
    set step_x 0
  }
  lassign [$inst getLocation] origin_x origin_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$origin_x + $step_x * $site}] [expr {$origin_y + $step_y * $row}]
  $inst setPlacementStatus FIRM
}

set placed {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_bank(\d)[./]u_half(\d)[./]} $name -> bank half]} {
    if {$bank < 2} {
      set x [tile_west $bank]
      # bank 1's pair moves east until the core-grid VSS strap at its east edge lies wholly on the
      # SRAMs' bars, which it overlapped by 38 nm, too little for a stack (Specification, Power grid)
      if {$bank == 1} {
        set x [expr {$x + $::env(BANK1_EAST_SITES) * $site_width}]
      }
      set orient MY
    } else {
      set x [expr {[tile_west $bank] + $tile_width - $ram_width}]
      set orient R0
    }
    set y [expr {$band_y + $half * ($ram_height + $gap)}]
  } elseif {[regexp {u_ring[./]u_ram(01|23)[./]} $name -> pair]} {
    set x [expr {$centre_x - $ram_width / 2}]
    set level [expr {$pair eq "01" ? 0 : 1}]
    set y [expr {$band_y + $level * ($ram_height + $gap)}]
    set orient [expr {$pair eq "01" ? "R0" : "MY"}]
  } else {
    error "floorplan: $name has no place in the tile plan"
  }
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  place_on_tracks $inst $x $y $orient
  lappend placed $name
}
if {[llength $placed] != 10} {
  error "floorplan: [llength $placed] macros placed, 10 expected"
}

# rows around the macros, and taps
# a distance of 25 um puts the taps of a row 50 um apart and staggers the rows, so no cell is more
# than 25 um from a tap in its own row and 12.5 um along either well, inside the kit's 30 um. every
# row segment beside a macro starts and ends on a tap, because the tap cell is also the end cap.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo \
  -row_min_width $::env(ROW_MIN_WIDTH)

# pins
source flow/pins.tcl

# one tie cell for each constant input. the new cells are left for the placer, since the repair puts
# them on their load, which for a tied SRAM input lies on the macro's edge.
repair_tie_fanout [lindex [get_lib_pins TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins TIEHIx1_ASAP7_75t_L/H] 0]
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

finish_stage 2_floorplan.odb
