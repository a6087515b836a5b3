source flow/common.tcl
source flow/corners.tcl

set_thread_count $::env(ROUTE_THREADS)
set corners {SS TT FF}
open_corners 7_route.odb $corners
set_parasitics
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set reports $out/reports
set summary $reports/eco_summary.txt
file delete $summary

# the same extraction as the route stage, read at every corner
# extraction reorders the wires of the database it runs in, and a database written or routed after it lost
# the router's patches (15,846 minimum-area misses on M2 at sign-off), so it runs in a session of its own on
# a copy.
proc extract {name} {
  global out corners
  write_db $out/$name.odb
  set ::env(EXTRACT_NAME) $name
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
  file delete $out/$name.odb
  foreach corner $corners {
    read_spef -corner $corner $out/$name.spef
  }
}

# register clock pins above the slew target at TT, worst first, as {pin slew} pairs
proc slow_clock_pins {target} {
  set slow {}
  foreach pin [all_registers -clock_pins] {
    utl::redirectStringBegin
    report_slews -scenes TT -digits 2 $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      error "eco: no slew at TT for [get_full_name $pin]"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $target} {
      lappend slow [list [get_full_name $pin] $slew]
    }
  }
  return [concat {*}[lsort -real -decreasing -index 1 $slow]]
}

proc barred {cell} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# next larger drive strength of the same function and threshold voltage, or "" at the largest
proc stronger_cell {cell} {
  if {![regexp {^([A-Z0-9]+?)x(\d+)(p\d+)?(DC|f)?(_ASAP7_75t_[A-Z]+)$} $cell -> base whole part tag suffix]} {
    return ""
  }
  set strength [expr {$whole + ($part eq "" ? 0 : double("0.[string range $part 1 end]"))}]
  set best ""
  set best_strength 0
  foreach candidate [get_lib_cells -quiet ${base}x*$suffix] {
    set name [get_name $candidate]
    if {![regexp "^${base}x(\\d+)(p\\d+)?(DC|f)?${suffix}\$" $name -> other_whole other_part]} continue
    if {[barred $name]} continue
    set other [expr {$other_whole + ($other_part eq "" ? 0 : double("0.[string range $other_part 1 end]"))}]
    if {$other > $strength && ($best eq "" || $other < $best_strength)} {
      set best $name
      set best_strength $other
    }
  }
  return $best
}

proc location_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [[$inst getMaster] getName]
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# a leaf buffer of the tree gets a twin on the same input net, which takes over the registers on the far
# side of the leaf's centre along its longer side. both halves keep the leaf's arrival, where a buffer in
# series would delay half of them.
proc split_leaf {inst round} {
  global block split_nets
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set box [$output getTermBBox]
  set vertical [expr {[$box dy] > [$box dx]}]
  lassign [centre_of $loads] centre_x centre_y
  set driver_box [$inst getBBox]
  set driver_side [expr {$vertical ? [$driver_box yMin] >= $centre_y : [$driver_box xMin] >= $centre_x}]
  set far {}
  foreach iterm $loads {
    set load_box [[$iterm getInst] getBBox]
    set side [expr {$vertical ? [$load_box yMin] >= $centre_y : [$load_box xMin] >= $centre_x}]
    if {$side != $driver_side} {
      lappend far $iterm
    }
  }
  if {[llength $far] < 2 || [llength $far] == [llength $loads]} {
    return 0
  }
  set name [$inst getName]_split$round
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block [$output getName]_split$round]
  $net setSigType CLOCK
  [$twin findITerm A] connect $input
  [$twin findITerm Y] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [centre_of $far] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  lappend split_nets $output
  puts "eco: leaf $name takes [llength $far] of [llength $loads] registers"
  return 1
}

set clock_target $::env(ECO_CLOCK_SLEW)
set rounds $::env(ECO_ROUNDS)
for {set round 0} {$round <= $rounds} {incr round} {
  extract 7_3_eco_$round
  report_slack $corners "routed, eco round $round" $summary
  set slow [slow_clock_pins $clock_target]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set slew_pins [regexp -all {VIOLATED} [utl::redirectStringEnd]]
  set report [open $summary a]
  puts $report "  $slew_pins pins above their maximum slew at SS, TT or FF"
  puts $report [format "  %d register clock pins above %.0f ps at TT" [expr {[llength $slow] / 2}] $clock_target]
  foreach {name slew} [lrange $slow 0 19] {
    puts $report "    $name $slew"
  }
  close $report
  set reroute [expr {$round == 0 ? $::env(ECO_REROUTE_NETS) : {}}]
  if {$round == $rounds || (![llength $slow] && $hold >= 0 && $setup >= 0 && !$slew_pins && ![llength $reroute])} break

  # placement before the edits, to find what they move
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [location_of $inst]
  }
  remove_fillers
  global_route -start_incremental
  set split_nets {}

  # electrical
  # a net that placement buffered for its estimated wire can exceed the slew limit once routed
  repair_design

  # setup
  # the route stage repairs setup on global-route parasitics with no margin, so extraction can take a few
  # paths just past it. the round repairs them with a small margin.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100

  # hold
  # the route stage repairs hold on global-route parasitics, and extraction moves a few paths by some ps.
  # the repair runs as in the route stage, with scan_en free and the delay cells allowed. it comes ahead
  # of the leaf splits, which edit the netlist outside the repair's own parasitics.
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  set_case_analysis 0 [get_ports scan_en]

  # clock slew at TT
  # a leaf whose registers spread over a wide net has a slow edge at the far ones, so the leaf is split.
  # a clock gate that drives its registers directly is raised one drive strength instead.
  set drivers {}
  foreach {name slew} $slow {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set leaves {}
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set cell [[$inst getMaster] getName]
    if {[string match BUF* $cell]} {
      lappend leaves $inst
      continue
    }
    set stronger [stronger_cell $cell]
    if {$stronger eq ""} {
      puts "eco: $name ($cell) has no stronger cell"
      continue
    }
    puts "eco: clock driver $name from $cell to $stronger"
    replace_cell [get_cells $name] $stronger
  }
  foreach inst $leaves {
    if {![split_leaf $inst $round]} {
      puts "eco: leaf [$inst getName] has no far side to split off"
    }
  }

  # only new and changed cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [location_of $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets of new, moved or resized cells and of split leaves lose their wires and are routed again
  set changed 0
  set nets {}
  foreach net $split_nets {
    dict set nets [$net getName] $net
  }
  foreach name $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to route again"
    }
    dict set nets $name $net
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [location_of $inst]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, $changed cells new, moved or resized, [dict size $nets] nets routed again"
  global_connect
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt

  # a detailed route over kept wires found 420 violations in untouched routing of run 007 within its first
  # pass, so every wire is taken off and the whole block is routed again from its guides
  if {$::env(ECO_REROUTE_ALL)} {
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }

  detailed_route -output_drc $reports/eco_drc_$round.rpt -drc_report_iter_step 10 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    write_db $out/7_3_eco_drc.odb
    error "eco: $violations violations after detailed routing in round $round"
  }

  # fill
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^FILLER.*_ASAP7_75t_(L|SL)$} [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
  filler_placement $fillers
  check_placement -verbose
}

finish_stage 7_3_eco.odb

# reports on the last extraction
report_clocks {SS FF} $reports/eco_clocks.txt
report_checks -path_delay min -group_path_count 10 -scenes FF -digits 1 > $reports/eco_hold.txt
report_checks -path_delay max -group_path_count 10 -scenes SS -digits 1 > $reports/eco_setup.txt
puts [exec cat $summary]
