# ======================================================================
# scan.tcl : neuquen_hje scan flops and clock gate test enables
# ======================================================================

# The top's SE pins take the qualified scan enable (scan_en & test mode),
# the net on the test enable of the decode branch gate, so that scan_en
# alone shifts nothing outside SCAN_MODE. The TAP's flops run on tck and
# stay plain. SI stays open until the chains are stitched by location.
set block [ord::get_db_block]
set db    [ord::get_db]

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_gate_front* [$inst getName]]} {
    set front_gate $inst
  }
}
set scan_enable [[$front_gate findITerm SE] getNet]

# ---------------------------------------------------------------- flops
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[string match u_tap.* $name] || ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]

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

# ---------------------------------------------------------------- clock gates
# Synthesis ties the SE pin of every gate it inferred low, which would
# stop their registers in shift. They take the qualified enable too, and
# the tie cells left without a load go.
set gates 0
set ties  {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $pin disconnect
    lappend ties $net
  }
  $pin connect $scan_enable
  incr gates
}

set removed 0
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

global_connect

puts "scan: $swapped flops now SDFH, $gates inferred clock gates on [$scan_enable getName], $removed tie cells removed"
