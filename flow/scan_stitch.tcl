source flow/common.tcl
source flow/scan.tcl

open_checkpoint 5_1_global.odb
set_parasitics
read_constraints

set block [ord::get_db_block]

# flip-flops by clock domain
set domains {}
foreach clock {clk axi_clk} {
  set flops {}
  foreach register [all_registers -clock $clock] {
    set inst [sta::sta_to_db_inst $register]
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  dict set domains $clock $flops
}
set both [llength [dict get $domains clk]]
incr both [llength [dict get $domains axi_clk]]
set all 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr all
  }
}
if {$both != $all} {
  error "scan: $all scan flip-flops, of which $both are clocked by exactly one of clk and axi_clk"
}

# the first stage of each reset synchronizer is followed by its own second stage in the chain, so a
# chain never ends on it and its output meets nothing but the synchronizer.
set follower [synchronizer_followers]

# west to east, each synchronizer's second stage placed right after its first
proc order_west_to_east {flops} {
  global follower
  set seconds {}
  dict for {first second} $follower {
    lappend seconds [$second getName]
  }
  set keyed {}
  foreach inst $flops {
    if {[$inst getName] in $seconds} continue
    lappend keyed [list [lindex [location $inst] 0] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    set inst [lindex $entry 1]
    lappend ordered $inst
    if {[dict exists $follower [$inst getName]]} {
      lappend ordered [dict get $follower [$inst getName]]
    }
  }
  return $ordered
}

# clk chains in bands from north to south, matching the order of their pins
set chain_count $::env(SCAN_CHAINS_CLK)
set keyed {}
foreach inst [dict get $domains clk] {
  lappend keyed [list [lindex [location $inst] 1] $inst]
}
set keyed [lsort -integer -decreasing -index 0 $keyed]
set total [llength $keyed]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set band {}
  foreach entry [lrange $keyed $first $last] {
    lappend band [lindex $entry 1]
  }
  lappend chains $band
}
lappend chains [dict get $domains axi_clk]

# keep a synchronizer's two stages in one band
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set band [lindex $chains $chain]
  dict for {first second} $follower {
    set here [lsearch -exact $band $second]
    if {$here < 0} continue
    set there -1
    for {set other 0} {$other < [llength $chains]} {incr other} {
      if {[lsearch -exact [lindex $chains $other] [$block findInst $first]] >= 0} {
        set there $other
      }
    }
    if {$there != $chain} {
      lset chains $chain [lreplace $band $here $here]
      lset chains $there [concat [lindex $chains $there] [list $second]]
    }
  }
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# the constant that drove a scan output before stitching: its buffers and tie cell go with it
proc remove_dangling {net} {
  global block
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

# stitch
set chain 0
foreach band $chains {
  set previous [port_net "scan_in\[$chain\]"]
  set ordered [order_west_to_east $band]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set constant [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$constant ne "NULL"} {
    remove_dangling $constant
  }
  puts "scan: chain $chain has [llength $ordered] flip-flops"
  incr chain
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# walk every chain from its input to its output
set chain 0
foreach band $chains {
  set walked [lindex [walk_chain $chain] 0]
  if {[llength $walked] != [llength $band]} {
    error "scan: chain $chain holds [llength $walked] flip-flops, [llength $band] stitched"
  }
  if {[dict exists $follower [[lindex $walked end] getName]]} {
    error "scan: chain $chain ends on the synchronizer stage [[lindex $walked end] getName]"
  }
  incr chain
}

finish_stage 5_2_stitch.odb
