# every plain flop becomes the scan flop of the same drive, and until the chains are stitched after
# global placement each scan input loops back from its own flop's output
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq "" || [regexp $scan_excluded $name]} {
    continue
  }
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  $inst rename "$name.plain"
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  odb::dbInst_destroy $inst
  dict for {term net} $nets {
    [$scan_inst findITerm $term] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops swapped in: $swapped"
