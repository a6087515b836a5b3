source flow/common.tcl

open_checkpoint 3_pdn.odb
set_parasitics
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# each flip-flop is replaced by a new instance of its scan twin under the same name, because the
# twin has two more pins and odb swaps only between masters with equal pins. scan_replace is not
# used, since it crashes on this kit. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $cell -> size flavour]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $cell]} {
    error "scan: [$inst getName] is a $cell, which has no scan twin"
  }
}
puts "scan: $swapped flip-flops swapped for their scan twins"

finish_stage 4_scan.odb 1
