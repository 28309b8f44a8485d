# The scan twin shares only CLK, D and QN with the plain flop, so each flop is rebuilt under its
# own name with the twin's master and its three nets. SE and SI stay open until the stitch.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  set name [$inst getName]
  if {$twin eq "" || [matches_any $name $scan_exclude]} {
    continue
  }
  set nets {}
  foreach term {CLK D QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {term net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $term] connect $net
    }
  }
  incr swapped
}

set unswapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    dict incr unswapped $master
  }
}
puts "scan swap: $swapped flops swapped, flops left off the chains: [expr {[dict size $unswapped] ? $unswapped : {none}}]"
