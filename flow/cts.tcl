source flow/common.tcl
source flow/corners.tcl
source flow/scan.tcl

set corners {SS FF}
open_corners 5_3_place.odb $corners
set_parasitics
read_constraints
set block [ord::get_db_block]

# the platform's clock wire estimate of 51 ohm/um is far above that of M5, where the trunks run
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)

# sram clock pins
# the tree builder puts the SRAMs on a tree of their own, which clocks them far ahead of the flip-flops.
# their clock pins are taken off the clock net here and joined to the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  dict set srams [$inst getName] [$iterm getNet]
  $iterm disconnect
}

clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# nets of a tree that clock flip-flops directly, not through a clock gate
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match BUF* $cell]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $cell]} {
        set registers 1
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each SRAM beside the leaf buffer nearest to its clock pin
dict for {name root} $srams {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [register_leaves $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [centre [[$driver getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }

  # the SRAM's clock pin is a large load, so it gets a buffer of its own beside the leaf's, on the same
  # input net. a leaf that also drove the SRAM had the slowest clock edge of the design at TT.
  set leaf_driver ""
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_driver [$driver getInst]
    }
  }
  if {$leaf_driver eq ""} {
    error "cts: no leaf buffer near the clock pin of $name"
  }
  set twin [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_clkbuf]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$twin findITerm Y] connect $net
  $iterm connect $net
  $twin setLocation [[$leaf_driver getBBox] xMin] [[$leaf_driver getBBox] yMin]
  $twin setPlacementStatus PLACED
  puts [format "cts: %s beside %s, %.1f um from its clock pin" $name [$leaf_driver getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# port registers near the mean arrival
# the registers on port paths sit mostly on ungated leaves near the edges, which the tree clocks
# earlier than the gated groups that set the mean. the early ones on each leaf get a delay buffer ahead
# of their clock pins, in rounds, until each is within PORT_SKEW_TARGET of the mean at the slow corner.
# a clock gate whose enable comes from a port counts as well, and its delay moves its whole group. axi_clk
# is left alone: its port registers are a large share of its registers, so delaying them moves the
# mean with them and leaves the clock gates of the register file further behind.
proc balance_port_registers {clock pass} {
  global dbu
  set target $::env(PORT_SKEW_TARGET)
  set mean [mean_clock_arrival $clock SS]
  for {set round 0} {$round < 4} {incr round} {
    set early {}
    foreach side {input output} {
      dict for {name arrival} [port_register_arrivals $clock SS $side] {
        if {$arrival < $mean - $target} {
          dict set early $name $arrival
        }
      }
    }
    set groups {}
    foreach name [dict keys $early] {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend groups [[$iterm getNet] getName] $iterm
        }
      }
    }
    puts [format "cts: %s pass %d round %d, %d port registers more than %.0f ps before the mean of %.1f ps" \
      $clock $pass $round [dict size $early] $target $mean]
    if {![dict size $groups]} break
    set count 0
    dict for {leaf iterms} $groups {
      set pins {}
      set x 0
      set y 0
      foreach iterm $iterms {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lassign [centre [[$iterm getInst] getBBox]] px py
        incr x $px
        incr y $py
      }
      set x [expr {double($x) / [llength $iterms] / $dbu}]
      set y [expr {double($y) / [llength $iterms] / $dbu}]
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $pins -location [list $x $y] \
        -buffer_name port_delay_${clock}_${pass}_${round}_$count
      incr count
    }
    estimate_parasitics -placement
  }
}

# balance axi_clk against clk
# axi_clk reaches far fewer registers, so its tree is shallower. buffers at its root delay it until the
# mean arrivals at the slow corner agree within half a buffer. the first buffer takes the long wire
# from the port and speeds it up, so the step is measured on the buffers after it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
lassign [centre [[$block findBTerm axi_clk] getBBox]] port_x port_y
set location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu + 2.0}]]
set core_mean [mean_clock_arrival clk SS]
set axi_mean [mean_clock_arrival axi_clk SS]
set count 0
set step 0.0
while {$count < 40 && $core_mean - $axi_mean > $step / 2} {
  set buffers [expr {$step > 0 ? max(1, int(($core_mean - $axi_mean) / $step)) : 1}]
  for {set buffer 0} {$buffer < $buffers} {incr buffer} {
    insert_buffer -net axi_clk -buffer_cell $::env(CLOCK_DELAY_BUFFER) -location $location \
      -buffer_name axi_clk_delay_$count
    incr count
  }
  estimate_parasitics -placement
  set before $axi_mean
  set axi_mean [mean_clock_arrival axi_clk SS]
  if {$count > 1} {
    set step [expr {($axi_mean - $before) / $buffers}]
  }
}
puts [format "cts: %d buffers ahead of the axi_clk tree, mean arrival of clk %.1f ps and of axi_clk %.1f ps at SS" \
  $count $core_mean $axi_mean]
if {abs($core_mean - $axi_mean) > max($step, 10.0)} {
  error "cts: the mean arrivals of clk and axi_clk stay [expr {$core_mean - $axi_mean}] ps apart"
}

detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
raise_crossing_hold
estimate_parasitics -placement

set reports $out/reports
set summary $reports/cts_summary.txt
file delete $summary
report_slack $corners "clock tree, before repair" $summary

# electrical repair, which also resizes the buffers of the gated branches and so moves their arrivals
repair_design

balance_port_registers clk 0

# scan chains follow the leaves of the tree
reorder_chains [expr {$::env(SCAN_CHAINS_CLK) + 1}] [synchronizer_followers]
detailed_placement
estimate_parasitics -placement

# timing repair at both corners
# scan_en is freed for the hold repair, so that the shift paths between neighbouring flip-flops get
# their buffers too. it is held again before the checks. the kit's delay cells, barred elsewhere with
# the other small cells, serve the hold repair alone, since one of them replaces a chain of buffers.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring

# the repairs and their legalization move the gated branches by up to 30 ps, so the port registers are
# brought back once more, and the route stage's hold repair covers the few paths this changes
estimate_parasitics -placement
balance_port_registers clk 1
detailed_placement
check_placement -verbose

# reports at both corners
estimate_parasitics -placement
report_clocks $corners $reports/cts_clocks.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_slack $corners "clock tree, after repair" $summary
puts [exec cat $summary]

finish_stage 6_cts.odb
