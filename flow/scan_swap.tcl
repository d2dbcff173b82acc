# ======================================================================
# scan_swap.tcl : DFFHQN flops swapped for their SDFH scan twins
# ======================================================================

# The tools' own scan insertion crashes on ASAP7, so the database is
# edited directly. Both cells give QN only, so no data bit is inverted.
# SI stays open until the chains are stitched by location.
set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]

  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

puts "scan swap: $swapped flops now SDFH"
