source flow/common.tcl

open_checkpoint 8_final.odb
set_parasitics
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set views $out/views
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef

# netlist without fill and taps, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$::env(TOP).v

# pin orders of the north and south edges, west to east, with the x of each pin centre in um
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set north {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    lappend north [list $x [$bterm getName]]
  } elseif {[$box yMin] == [$die yMin]} {
    lappend south [list $x [$bterm getName]]
  }
}
foreach edge {north south} {
  set file [open $views/$::env(TOP)_$edge.txt w]
  foreach entry [lsort -integer -index 0 [set $edge]] {
    puts $file [format "%s %.3f" [lindex $entry 1] [expr {double([lindex $entry 0]) / $dbu}]]
  }
  close $file
  puts "views: [llength [set $edge]] pins on the $edge edge"
}
