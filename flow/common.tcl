set kit $::env(KIT_DIR)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

proc read_libraries {} {
  global kit
  suppress_message STA 1212
  suppress_message ORD 2056

  # the first liberty read sets the units, ps and fF
  foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $kit/asap7sc7p5t_*_${vt}_SS_nldm_*.lib]] {
      read_liberty $lib
    }
  }
  read_liberty $kit/fakeram7_128x64.lib
}

proc set_flow_dont_use {} {
  foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells $pattern]
  }
}

proc open_netlist {} {
  global kit out
  read_lef $kit/tech.lef
  read_lef $kit/cells_L.lef
  read_lef $kit/cells_SL.lef
  read_lef $kit/fakeram7_128x64.lef
  read_libraries
  read_verilog $out/1_synth.v
  link_design $::env(TOP)
  set_flow_dont_use
}

proc open_checkpoint {checkpoint} {
  global out
  read_libraries
  read_db $out/$checkpoint
  set_flow_dont_use
}

proc set_parasitics {} {
  global kit
  source $kit/layer_rc.tcl

  # the platform gives M8 and M9 no resistance, and the power grid analysis needs one
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}

# a constraint that matches nothing is an error, not a warning
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set text [utl::teeStringEnd]
  set bad [regexp -all -inline -line {^.*\[(WARNING|ERROR) STA-\d+\].*$} $text]
  if {[llength $bad]} {
    error "constraints: [join $bad {; }]"
  }
}

# for the hold repair only: the hold uncertainty of the paths between clk and axi_clk raised by
# CROSSING_HOLD_MARGIN over the 8 ps of the constraints, so that those paths keep hold slack for an offset
# between the two clock roots at the top (Integration notes, Offset between the clock roots). The reports
# of the stages that call it include the raise; the sign-off and the hand-off constraints do not.
proc raise_crossing_hold {} {
  set hold [expr {8 + $::env(CROSSING_HOLD_MARGIN)}]
  set_clock_uncertainty -hold $hold -from [get_clocks clk] -to [get_clocks axi_clk]
  set_clock_uncertainty -hold $hold -from [get_clocks axi_clk] -to [get_clocks clk]
}

# until the chains are stitched, open scan inputs are the only endpoints allowed to be unconstrained.
proc check_constrained {{open_scan_inputs 0}} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  set problems {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)/SI$} $line -> inst] && $open_scan_inputs} {
      set found [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $inst]]
      if {$found ne "NULL" && [[$found findITerm SI] getNet] eq "NULL"} continue
    }
    if {[regexp {^\s+\S} $line]} {
      lappend problems [string trim $line]
    } elseif {![regexp {unconstrained endpoints} $line] || !$open_scan_inputs} {
      lappend problems [string trim $line]
    }
  }
  if {[llength $problems]} {
    error "check_setup is not clean, [lrange $problems 0 9]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set row_x [lindex [$row getOrigin] 0]
  set row_y [lindex [$row getOrigin] 1]
  set boxes {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is not fixed"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {($x - $row_x) % [$site getWidth] || ($y - $row_y) % [$site getHeight]} {
      lappend problems "$name is off the placement grid"
    }
    foreach {other other_box} $boxes {
      if {$x < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          $y < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name [list $x $y [$box xMax] [$box yMax]]
  }
  if {[llength $problems]} {
    error "macros: [join $problems {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, [lrange $open 0 9]"
  }
}

# every shape of each supply reaches the grid and every placed cell touches it
proc check_grid {} {
  foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net} message]
    set text [utl::teeStringEnd]
    if {$failed || ![regexp {All shapes on net \S+ are connected} $text] || [regexp {WARNING PSM} $text]} {
      error "power grid: $net is not connected, $message"
    }
  }
}

proc finish_stage {checkpoint {open_scan_inputs 0}} {
  global out
  check_constrained $open_scan_inputs
  check_macros
  global_connect
  check_supplies
  write_db $out/$checkpoint
}
