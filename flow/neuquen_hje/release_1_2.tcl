# ======================================================================
# release_1_2.tcl : release 1.2 patch of the routed top's connections
# ======================================================================

set design neuquen_hje
set macros {fakeregfile_128x64 fakeram7_64x256}
set base   $::env(BASE_DIR)
set build  $::env(BUILD_DIR)

source flow/platform.tcl
set_thread_count 4
read_db $base/final.odb
file mkdir $build

set block [ord::get_db_block]

# ---------------------------------------------------------------- queries
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Tie cells that the router adds take a register's name with a number.
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "release 1.2: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "release 1.2: [plain_name $inst] has no output"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A gate's function as a Tcl expression over the array v, indexed by
# its input pins.
proc pin_function {master pin} {
  set pins [get_lib_pins -quiet */$master/$pin]
  if {$pins eq ""} {
    return ""
  }
  set function [get_property [lindex $pins 0] function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} function
  return [string map {! ~ * & + |} $function]
}

proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Values of every net that the given nets alone decide, each a bit
# vector over the cases of the mask.
proc evaluate_cone {values mask} {
  set work [dict keys $values]
  while {[llength $work] > 0} {
    set net  [lindex $work 0]
    set work [lrange $work 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![combinational $inst]} {
        continue
      }
      array unset v
      set known 1
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set input [$term getNet]
        if {$input eq "NULL" || ![dict exists $values $input]} {
          set known 0
          break
        }
        set v([[$term getMTerm] getName]) [dict get $values $input]
      }
      set output [[output_term $inst] getNet]
      if {!$known || $output eq "NULL" || [dict exists $values $output]} {
        continue
      }
      set function [pin_function [[$inst getMaster] getName] [[[output_term $inst] getMTerm] getName]]
      if {$function eq ""} {
        continue
      }
      dict set values $output [expr "($function) & $mask"]
      lappend work $output
    }
  }
  return $values
}

# ---------------------------------------------------------------- spares
# A spare is free while every input sits on its group's tie net and its
# output drives nothing. Spares that an earlier try could not route to
# are passed over.
set ::passed_over {}
if {[info exists ::env(SPARES_PASSED_OVER)] && [file exists $::env(SPARES_PASSED_OVER)]} {
  set handle [open $::env(SPARES_PASSED_OVER)]
  set ::passed_over [split [string trim [read $handle]] \n]
  close $handle
}

proc free_spare {kinds place taken} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind] ||
        [lsearch -exact $kinds $kind] < 0 || [lsearch -exact $taken $inst] >= 0 ||
        [lsearch -exact $::passed_over [$inst getName]] >= 0} {
      continue
    }
    set free 1
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${group}_tie")} {
        set free 0
      }
      if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        set free 0
      }
    }
    set here [distance [centre $inst] $place]
    if {$free && ($best eq "" || $here < $best_distance)} {
      set best $inst
      set best_distance $here
    }
  }
  if {$best eq ""} {
    error "release 1.2: no free spare of kind $kinds"
  }
  return $best
}

# ---------------------------------------------------------------- edits
# Every net that gains or loses a pin is a patch net. Spares and their
# tie nets are dont_touch, which is lifted for the edit alone.
set patch_nets {}
set patch_lines {}
set gained [dict create]
set lost   [dict create]

proc reconnect {inst pin net} {
  global patch_nets patch_lines gained lost
  set term [$inst findITerm $pin]
  set old  [$term getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $term disconnect
    lappend patch_nets [$old getName]
    dict lappend lost [$old getName] $term
  }
  $term connect $net
  lappend patch_nets [$net getName]
  dict lappend gained [$net getName] $term
  foreach object $held {
    $object setDoNotTouch 1
  }
  set old_name [expr {$old eq "NULL" ? "-" : [plain_name $old]}]
  lappend patch_lines [format "%-44s %-4s %-28s %s" [plain_name $inst] $pin $old_name [plain_name $net]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set cells_before [llength [$block getInsts]]
set taken {}

# ---------------------------------------------------------------- IDCODE
# Each IDCODE bit that changes takes its old next state through an XOR2
# spare against the Capture-DR decode, which inverts the captured value
# and keeps every other state's. CAPTURE_DR is state code 4'h6 in the
# TAP's RTL.
set idcode_before 0x14A45001
set idcode_after  0x24A45001
set capture_code  6
set mask [expr {(1 << 16) - 1}]

set state_values [dict create]
for {set bit 0} {$bit < 4} {incr bit} {
  set term   [output_term [find_register "^u_tap\\.state\\\[$bit\\\]"]]
  set vector 0
  for {set code 0} {$code < 16} {incr code} {
    if {(($code >> $bit) & 1) == [string equal [[$term getMTerm] getName] Q]} {
      set vector [expr {$vector | (1 << $code)}]
    }
  }
  dict set state_values [$term getNet] $vector
}
set decoded [evaluate_cone $state_values $mask]
set target  [expr {1 << $capture_code}]

# A net that is the decode itself serves as it is; otherwise a NOR2
# spare makes it from two nets whose OR is its complement. The pair
# with the fewest pins is taken, so that little wire is routed anew.
set capture ""
set capture_pair {}
dict for {net value} $decoded {
  if {$value == $target} {
    set capture $net
  }
}
if {$capture eq ""} {
  set best_pins 0
  set by_name [dict create]
  dict for {net value} $decoded {
    dict set by_name [$net getName] $net
  }
  set nets [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
  foreach first $nets {
    foreach second $nets {
      if {[string compare [$first getName] [$second getName]] >= 0 ||
          ([dict get $decoded $first] | [dict get $decoded $second]) != ($mask ^ $target)} {
        continue
      }
      set pins [expr {[llength [$first getITerms]] + [llength [$second getITerms]]}]
      if {$capture_pair eq "" || $pins < $best_pins} {
        set capture_pair [list $first $second]
        set best_pins $pins
      }
    }
  }
  if {$capture_pair eq ""} {
    error "release 1.2: no Capture-DR decode among [dict size $decoded] nets of the TAP state"
  }
}

set xor_gates {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {!((($idcode_before ^ $idcode_after) >> $bit) & 1)} {
    continue
  }
  set register [find_register "^u_tap\\.idcode_register\\\[$bit\\\]"]
  set xor [free_spare xor2_0 [centre $register] $taken]
  lappend taken $xor
  lappend xor_gates $bit $register $xor
}

if {$capture eq ""} {
  set sum_x 0
  set sum_y 0
  foreach {bit register xor} $xor_gates {
    lassign [centre $xor] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {[llength $xor_gates] / 3}]
  set nor [free_spare {nor2_0 nor2_1} [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $taken]
  lappend taken $nor
  set capture [new_net release_1_2_capture]
  reconnect $nor A [lindex $capture_pair 0]
  reconnect $nor B [lindex $capture_pair 1]
  reconnect $nor Y $capture
}

set patch_pins {}
foreach {bit register xor} $xor_gates {
  set next_state [[$register findITerm D] getNet]
  set patched    [new_net release_1_2_idcode_$bit]
  reconnect $xor A $next_state
  reconnect $xor B $capture
  reconnect $xor Y $patched
  reconnect $register D $patched
  lappend patch_pins [$register getName]/D
}

# ---------------------------------------------------------------- reserved bit 9
# Bit 9 of a configuration beat stops being reserved. Its register's
# output reaches the reserved-bit tree at one gate pin, the one whose
# gate's other inputs come from the other operands of beat_bad alone
# (tuser, tlast and the reserved bits 10 to 31 and 96 to 255). That pin
# is tied to the value it takes when bit 9 is 0, which drops the bit
# from the tree and from beat_bad.
proc bad_operand {inst} {
  set name [plain_name $inst]
  if {[regexp {^u_front\.u_input_port\.beat_(last|user)\$} $name]} {
    return 1
  }
  if {![regexp {^u_front\.u_input_port\.beat_data\[(\d+)\]} $name -> bit]} {
    return 0
  }
  return [expr {($bit >= 10 && $bit <= 31) || ($bit >= 96 && $bit <= 255)}]
}

proc operand_cone {net limit} {
  set work [list $net]
  set seen [dict create]
  while {[llength $work] > 0} {
    set net  [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > $limit} {
      return 0
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    if {[string match TIE* [[$driver getMaster] getName]]} {
      continue
    }
    if {![combinational $driver]} {
      if {![bad_operand $driver]} {
        return 0
      }
      continue
    }
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend work [$term getNet]
      }
    }
  }
  return 1
}

set bit_register [find_register {^u_front\.u_input_port\.beat_data\[9\]}]
set bit_term     [output_term $bit_register]
set level        [expr {[[$bit_term getMTerm] getName] eq "QN" ? 1 : 0}]

# Buffers and inverters on the way are followed, each inverter turning
# the level that stands for a 0 in bit 9.
set tree_pins {}
set work [list [list [$bit_term getNet] $level]]
while {[llength $work] > 0} {
  lassign [lindex $work 0] net level
  set work [lrange $work 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![combinational $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend work [list [[output_term $inst] getNet] $level]
      continue
    }
    if {[regexp {^INV} $master]} {
      lappend work [list [[output_term $inst] getNet] [expr {1 - $level}]]
      continue
    }
    set others 1
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && $term ne $load && ![operand_cone [$term getNet] 400]} {
        set others 0
      }
    }
    if {$others} {
      lappend tree_pins [list $load $level]
    }
  }
}
if {[llength $tree_pins] != 1} {
  error "release 1.2: [llength $tree_pins] pins of beat_data\[9\] enter the reserved-bit tree"
}
lassign [lindex $tree_pins 0] tree_pin tree_level

set tree_gate [$tree_pin getInst]
if {$tree_level} {
  set tie [free_spare tiehi_0 [centre $tree_gate] $taken]
  set tie_net [new_net release_1_2_reserved_tie]
  reconnect $tie H $tie_net
} else {
  set tie ""
  foreach inst [$block getInsts] {
    if {[string match spare_*_tielo_0 [$inst getName]] &&
        ($tie eq "" || [distance [centre $inst] [centre $tree_gate]] < [distance [centre $tie] [centre $tree_gate]])} {
      set tie $inst
    }
  }
  set tie_net [[$tie findITerm L] getNet]
}
lappend taken $tie
reconnect $tree_gate [[$tree_pin getMTerm] getName] $tie_net
lappend patch_pins [$tree_gate getName]/[[$tree_pin getMTerm] getName]

# ---------------------------------------------------------------- patch nets
set patch_nets [lsort -unique $patch_nets]
if {[llength [$block getInsts]] != $cells_before} {
  error "release 1.2: the cell count changed"
}

# A routed net that only lost pins keeps its wiring, less the branch to
# those pins, which is trimmed from the DEF by the pin shapes listed
# here. Every other patch net loses its wires and is routed anew.
proc pin_shapes {handle net kind term} {
  set pin [[$term getInst] getName]/[[$term getMTerm] getName]
  foreach shape [$term getGeometries] {
    lassign $shape layer box
    puts $handle [list $net $kind $pin [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set route_nets {}
set trim_nets  {}
set handle [open $build/trim_pins.txt w]
foreach name $patch_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL" && [dict exists $lost $name] && ![dict exists $gained $name]} {
    lappend trim_nets $name
    foreach term [$net getITerms] {
      pin_shapes $handle $name keep $term
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          puts $handle [list $name keep [$bterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach term [dict get $lost $name] {
      pin_shapes $handle $name lost $term
    }
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend route_nets $name
}
close $handle

set handle [open $build/patch.txt w]
puts $handle [format "%-44s %-4s %-28s %s" cell pin "release 1.1 net" "release 1.2 net"]
puts $handle [join $patch_lines \n]
close $handle
foreach {file names} [list patch_nets.txt $patch_nets route_nets.txt $route_nets patch_pins.txt $patch_pins] {
  set handle [open $build/$file w]
  puts $handle [join $names \n]
  close $handle
}

# A DEF holds no dont_touch marks, so the final session takes them
# from this list.
set handle [open $build/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $handle [list cell [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $handle [list net [$net getName]]
  }
}
close $handle

puts [join $patch_lines \n]
puts [format "release 1.2: %d spares used, %d patch nets, %d to route, %d to trim (%s)" \
  [llength $taken] [llength $patch_nets] [llength $route_nets] [llength $trim_nets] [join $trim_nets]]

write_db  $build/patched.odb
write_def $build/patched.def
