# Saturating reseed count, slice metal edit

set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "eco: no database is loaded"
}
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  error "eco: $message"
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Cell functions from the Liberty, as Tcl expressions over the input pins.
# A cell whose output refers to internal state (a flop) or that has no Liberty counts as a boundary.
proc cell_info {master} {
  global cell_cache
  if {[info exists cell_cache($master)]} {
    return $cell_cache($master)
  }
  set info [dict create comb 0 inputs {} outputs {}]
  set cell [sta::find_liberty_cell $master]
  if {$cell ne "NULL" && $cell ne ""} {
    set inputs {}
    set outputs {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      switch [sta::liberty_port_direction $port] {
        input { lappend inputs [$port name] }
        output { lappend outputs [$port name] [$port function] }
      }
    }
    set comb [expr {[llength $outputs] > 0}]
    set compiled {}
    foreach {pin function} $outputs {
      set expression [liberty_expression $function $inputs]
      if {$expression eq ""} {
        set comb 0
      }
      lappend compiled $pin $expression
    }
    set info [dict create comb $comb inputs $inputs outputs $compiled]
  }
  set cell_cache($master) $info
  return $info
}

# Turn a Liberty function into a Tcl expression on the array v, or "" if it reads anything but inputs
proc liberty_expression {function inputs} {
  if {[string trim $function] eq ""} {
    return ""
  }
  set out ""
  set previous op
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*&+|^']} $function] {
    if {[regexp {^[A-Za-z_01(!]} $token] && $previous eq "operand"} {
      append out " && "
    }
    switch -- $token {
      * - & { append out " && "; set previous op }
      + - | { append out " || "; set previous op }
      ^ { append out " ^ "; set previous op }
      ! { append out "!"; set previous op }
      ( { append out "("; set previous op }
      ) { append out ")"; set previous operand }
      ' { return "" }
      0 - 1 { append out $token; set previous operand }
      default {
        if {$token ni $inputs} {
          return ""
        }
        append out "\$v($token)"
        set previous operand
      }
    }
  }
  return $out
}

proc is_comb {inst} {
  return [dict get [cell_info [[$inst getMaster] getName]] comb]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc output_nets {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend result [$iterm getNet]
    }
  }
  return $result
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Value of a net for the leaf values in the array leaf, through combinational cells only
proc net_value {net} {
  global leaf memo
  if {[info exists leaf($net)]} {
    return $leaf($net)
  }
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![is_comb [$driver getInst]]} {
    fail "net [$net getName] is outside the count logic and has no value"
  }
  set inst [$driver getInst]
  set info [cell_info [[$inst getMaster] getName]]
  foreach iterm [input_iterms $inst] {
    set input [$iterm getNet]
    if {$input eq "NULL"} {
      fail "input [[$iterm getMTerm] getName] of [$inst getName] is unconnected"
    }
    set v([[$iterm getMTerm] getName]) [net_value $input]
  }
  set value [expr [dict get [dict get $info outputs] [[$driver getMTerm] getName]] ? 1 : 0]
  set memo($net) $value
  return $value
}

# Leaf values of the count outputs for a count value
proc set_count {count} {
  global leaf memo count_out count_inverted
  array unset memo
  for {set bit 0} {$bit < 16} {incr bit} {
    set leaf($count_out($bit)) [expr {(($count >> $bit) & 1) ^ $count_inverted($bit)}]
  }
}

proc next_count {} {
  global count_d
  set value 0
  for {set bit 0} {$bit < 16} {incr bit} {
    set value [expr {$value | ([net_value $count_d($bit)] << $bit)}]
  }
  return $value
}

# Follow buffers and inverters back to the driving net: {net parity}
proc trace_root {net} {
  set parity 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set inputs [input_iterms $inst]
    if {![is_comb $inst] || [llength $inputs] != 1} {
      break
    }
    set function [dict get [dict get [cell_info [[$inst getMaster] getName]] outputs] \
      [[$driver getMTerm] getName]]
    set pin [[[lindex $inputs 0] getMTerm] getName]
    set v($pin) 0
    set low [expr $function ? 1 : 0]
    set v($pin) 1
    set high [expr $function ? 1 : 0]
    if {$low == $high} {
      break
    }
    set parity [expr {$parity ^ $low}]
    set net [[lindex $inputs 0] getNet]
  }
  return [list $net $parity]
}

# Count values for the functional checks: the ends, every single zero, and a fixed pseudo-random set
set test_counts {0x0000 0xffff 0x7fff 0x0001 0x8000 0xfffe}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend test_counts [expr {0xffff ^ (1 << $bit)}] [expr {0x7fff ^ (1 << $bit)}]
}
set seed 12345
for {set i 0} {$i < 32} {incr i} {
  set seed [expr {($seed * 1103515245 + 12345) & 0x7fffffff}]
  lappend test_counts [expr {($seed >> 8) & 0xffff}]
}

# Refuse a database that holds the edit already
foreach name {eco_reseed_hold eco_reseed_increment} {
  if {[$block findNet $name] ne "NULL"} {
    fail "net $name exists: the edit was made before"
  }
}

# Find the sixteen count flops
puts "eco: finding the reseed count flops"
foreach inst [$block getInsts] {
  if {![regexp {^u_searcher[./]reseed_count\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    continue
  }
  if {[info exists count_flop($bit)]} {
    fail "two instances hold reseed count bit $bit: [$count_flop($bit) getName], [$inst getName]"
  }
  set count_flop($bit) $inst
}
for {set bit 0} {$bit < 16} {incr bit} {
  if {![info exists count_flop($bit)]} {
    fail "no instance holds reseed count bit $bit"
  }
  set inst $count_flop($bit)
  if {[is_comb $inst]} {
    fail "[$inst getName] is not a flop"
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    fail "[$inst getName] has [llength $outputs] connected outputs, expected one"
  }
  set output [lindex $outputs 0]
  set count_out($bit) [$output getNet]
  set count_inverted($bit) [expr {[[$output getMTerm] getName] eq "QN"}]
  set d_pin [$inst findITerm D]
  if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
    fail "[$inst getName] has no connected D input"
  }
  set count_d($bit) [$d_pin getNet]
  set count_net($count_out($bit)) $bit
}
puts "eco: 16 flops of [[$count_flop(0) getMaster] getName], output [[[lindex $outputs 0] getMTerm] getName]"

# Mark the combinational cells that the count outputs reach
set frontier {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend frontier $count_out($bit)
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[info exists reached($inst)] || ![is_comb $inst]} {
      continue
    }
    set reached($inst) 1
    if {[array size reached] > 20000} {
      fail "the count outputs reach more than 20000 cells"
    }
    foreach output [output_nets $inst] {
      lappend frontier $output
    }
  }
}

# Walk back from the D pins through reached cells: the count logic, and the nets that control it
set frontier {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend frontier $count_d($bit)
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[info exists walked($net)] || [info exists count_net($net)]} {
    continue
  }
  set walked($net) 1
  set driver [driver_of $net]
  if {$driver eq "" || ![info exists reached([$driver getInst])]} {
    set control($net) 1
    continue
  }
  set count_logic([$driver getInst]) 1
  foreach iterm [input_iterms [$driver getInst]] {
    lappend frontier [$iterm getNet]
  }
}
puts "eco: count logic of [array size count_logic] cells, [array size control] control nets"

# Group the control nets by the net that drives them through buffers
foreach net [array names control] {
  lassign [trace_root $net] root parity
  if {$parity != 0} {
    fail "control net [$net getName] is an inverted copy of [$root getName]"
  }
  lappend control_roots($root) $net
}
if {[array size control_roots] != 2} {
  set names {}
  foreach root [array names control_roots] {
    lappend names [$root getName]
  }
  fail "expected a hold and an increment control, found [array size control_roots]: $names"
}

# Tell hold from increment by the next count that each one alone gives
proc set_controls {values} {
  global leaf control_roots
  foreach root [array names control_roots] {
    foreach net $control_roots($root) {
      set leaf($net) [dict get $values $root]
    }
  }
}

lassign [array names control_roots] first second
set role($first) ""
set role($second) ""
foreach {root other} [list $first $second $second $first] {
  set holds 1
  set increments 1
  foreach count $test_counts {
    set_controls [dict create $root 1 $other 0]
    set_count $count
    set next [next_count]
    if {$next != $count} {
      set holds 0
    }
    if {$next != (($count + 1) & 0xffff)} {
      set increments 0
    }
  }
  if {$holds} {
    set role($root) hold
  } elseif {$increments} {
    set role($root) increment
  }
}
if {[lsort [list $role($first) $role($second)]] ne {hold increment}} {
  fail "the control nets do not act as hold and increment"
}
foreach root [list $first $second] {
  set control_of($role($root)) $root
}
set_controls [dict create $first 0 $second 0]
foreach count $test_counts {
  set_count $count
  if {[next_count] != 0} {
    fail "with neither control the count does not clear"
  }
}
puts "eco: hold control [$control_of(hold) getName], increment control [$control_of(increment) getName]"

# Each control comes from a two-input AND of a shared reset term and one polarity of the enable
foreach kind {hold increment} {
  set driver [driver_of $control_of($kind)]
  set gate($kind) [$driver getInst]
  set inputs [input_iterms $gate($kind)]
  if {[llength $inputs] != 2} {
    fail "[$gate($kind) getName] driving the $kind control is not a two-input gate"
  }
  set function [dict get [dict get [cell_info [[$gate($kind) getMaster] getName]] outputs] \
    [[$driver getMTerm] getName]]
  foreach {a b expected} {0 0 0 0 1 0 1 0 0 1 1 1} {
    set v([[[lindex $inputs 0] getMTerm] getName]) $a
    set v([[[lindex $inputs 1] getMTerm] getName]) $b
    if {[expr $function ? 1 : 0] != $expected} {
      fail "[$gate($kind) getName] driving the $kind control is not an AND"
    }
  }
  set gate_inputs($kind) $inputs
}
set pairings {}
lassign $gate_inputs(hold) hold_first hold_second
lassign $gate_inputs(increment) increment_first increment_second
foreach {hold_enable hold_reset} [list $hold_first $hold_second $hold_second $hold_first] {
  foreach {increment_enable increment_reset} \
      [list $increment_first $increment_second $increment_second $increment_first] {
    lassign [trace_root [$hold_enable getNet]] hold_root hold_parity
    lassign [trace_root [$increment_enable getNet]] increment_root increment_parity
    lassign [trace_root [$hold_reset getNet]] hold_reset_root hold_reset_parity
    lassign [trace_root [$increment_reset getNet]] increment_reset_root increment_reset_parity
    if {$hold_root eq $increment_root && $hold_parity != $increment_parity
        && $hold_reset_root eq $increment_reset_root && $hold_reset_parity == $increment_reset_parity} {
      lappend pairings [list $hold_enable $increment_enable $hold_reset $increment_reset]
    }
  }
}
if {[llength $pairings] != 1} {
  fail "the enable inputs of [$gate(hold) getName] and [$gate(increment) getName] are not one net in two polarities"
}
lassign [lindex $pairings 0] hold_pin increment_pin hold_reset_pin increment_reset_pin
set hold_enable_net [$hold_pin getNet]
set increment_enable_net [$increment_pin getNet]
puts "eco: hold gate [$gate(hold) getName] pin [[$hold_pin getMTerm] getName] on [$hold_enable_net getName]"
puts "eco: increment gate [$gate(increment) getName] pin [[$increment_pin getMTerm] getName] on [$increment_enable_net getName]"

# Find nets of the count logic with the functions that the patch reads
proc matches {net target} {
  global test_counts control_of
  foreach values {{1 0} {0 1}} {
    set_controls [dict create $control_of(hold) [lindex $values 0] $control_of(increment) [lindex $values 1]]
    foreach count $test_counts {
      set_count $count
      set expected [apply [list {c} $target] $count]
      if {[catch {net_value $net} value] || $value != $expected} {
        return 0
      }
    }
  }
  return 1
}

set candidates {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend candidates $count_out($bit)
}
foreach inst [array names count_logic] {
  lappend candidates {*}[output_nets $inst]
}
set targets [dict create \
  not_full {expr {($c & 0xffff) != 0xffff}} \
  not_carry {expr {($c & 0x7fff) != 0x7fff}} \
  not_top {expr {(($c >> 15) & 1) == 0}}]
set anchor [centroid [list [center $gate(hold)] [center $gate(increment)]]]
dict for {name target} $targets {
  set found($name) {}
  foreach net $candidates {
    if {[matches $net $target]} {
      set driver [driver_of $net]
      lappend found($name) [list [distance [center [$driver getInst]] $anchor] $net]
    }
  }
  set found($name) [lsort -integer -index 0 $found($name)]
  set names {}
  foreach entry $found($name) {
    lappend names [[lindex $entry 1] getName]
  }
  puts "eco: nets for $name: [llength $found($name)] ($names)"
}
if {[llength $found(not_full)] > 0} {
  set oai_a1 [lindex $found(not_full) 0 1]
  set oai_a2 ""
} elseif {[llength $found(not_carry)] > 0 && [llength $found(not_top)] > 0} {
  set oai_a1 [lindex $found(not_carry) 0 1]
  set oai_a2 [lindex $found(not_top) 0 1]
} else {
  fail "no net of the count logic gives the complement of the carry into bit 15 or of the full count"
}

# Collect the spare groups, their tie-low nets and their free cells
set spare_masters [dict create \
  inv INVx1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L nand2 NAND2xp33_ASAP7_75t_L nor2 NOR2xp33_ASAP7_75t_L \
  aoi22 AOI22xp33_ASAP7_75t_L oai22 OAI22xp33_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L \
  xor2 XOR2xp5_ASAP7_75t_L dff DFFHQNx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group kind index]} {
    continue
  }
  if {![dict exists $spare_masters $kind]} {
    fail "spare [$inst getName] is of an unknown kind"
  }
  if {[[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
    fail "spare [$inst getName] is a [[$inst getMaster] getName], expected [dict get $spare_masters $kind]"
  }
  lappend spares($group) [list $kind $inst]
}
if {[array size spares] == 0} {
  fail "the database has no spare cells"
}
foreach group [lsort [array names spares]] {
  set tielo {}
  foreach entry $spares($group) {
    if {[lindex $entry 0] eq "tielo"} {
      lappend tielo [lindex $entry 1]
    }
  }
  if {[llength $tielo] != 1} {
    fail "spare group $group has [llength $tielo] tie-low cells"
  }
  set tie_net($group) [[lindex $tielo 0] findITerm L]
  if {[$tie_net($group) getNet] eq "NULL"} {
    fail "the tie-low cell of spare group $group drives no net"
  }
  set tie_net($group) [$tie_net($group) getNet]
}

proc is_free {group inst} {
  global tie_net
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ![$iterm isClocked] && $net ne $tie_net($group)} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {kind point} {
  global spares
  set best {}
  foreach group [array names spares] {
    foreach entry $spares($group) {
      lassign $entry spare_kind inst
      if {$spare_kind ne $kind || ![is_free $group $inst]} {
        continue
      }
      set gap [distance [center $inst] $point]
      if {$best eq "" || $gap < [lindex $best 0]
          || ($gap == [lindex $best 0] && [string compare [$inst getName] [[lindex $best 2] getName]] < 0)} {
        set best [list $gap $group $inst]
      }
    }
  }
  if {$best eq ""} {
    fail "no free $kind spare is left"
  }
  return $best
}

# Nearest pin of a net to a point
proc nearest_pin {net point} {
  set best {}
  foreach iterm [$net getITerms] {
    set place [center [$iterm getInst]]
    if {$best eq "" || [distance $place $point] < [distance $best $point]} {
      set best $place
    }
  }
  return $best
}

# Pick the spares: the OAI22 nearest its sinks and the nearest taps of its inputs, then the inverter
# nearest between it and its sink. An input net can be tapped at any pin that its wire reaches now,
# the AND pins that move off it included, since their wire stays up to the tap.
set points [list [center $gate(hold)] [center $gate(increment)]]
puts "eco: AND gates at ([join [lmap value [center $gate(hold)] {um $value}] {, }]) and\
  ([join [lmap value [center $gate(increment)] {um $value}] {, }]) um"
foreach net [list $oai_a1 $oai_a2 $increment_enable_net] {
  if {$net ne ""} {
    lappend points [nearest_pin $net $anchor]
  }
}
lassign [nearest_spare oai22 [centroid $points]] oai_gap oai_group oai
lassign [nearest_spare inv [centroid [list [center $oai] [center $gate(increment)]]]] inv_gap inv_group inv
set taps {}
foreach {pin net} [list A1 $oai_a1 A2 $oai_a2 B1 $increment_enable_net] {
  if {$net ne ""} {
    lappend taps $pin $net [distance [nearest_pin $net [center $oai]] [center $oai]]
  }
}
puts "eco: using [$oai getName] in group $oai_group, [um $oai_gap] um from its pins' centre"
puts "eco: using [$inv getName] in group $inv_group, [um $inv_gap] um from its pins' centre"

# Connect a pin to a net, dropping a net that the pin leaves empty
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set old_name open
  if {$old ne "NULL"} {
    set old_name [$old getName]
    $iterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $iterm connect $net
  puts "eco:   [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $old_name -> [$net getName]"
}

# Lift the spares' and tie nets' dont-touch for the edit, to be set again after it
set locked {}
foreach item [list $oai $inv $tie_net($oai_group) $tie_net($inv_group)] {
  if {[$item isDoNotTouch]} {
    $item setDoNotTouch 0
    lappend locked $item
  }
}

set hold_net [odb::dbNet_create $block eco_reseed_hold]
set increment_net [odb::dbNet_create $block eco_reseed_increment]
puts "eco: created nets [$hold_net getName] and [$increment_net getName]"

# Build the saturated hold enable, hold | full, as !(!hold & !full) on the OAI22 with B2 left tied low
move_pin [$oai findITerm A1] $oai_a1
if {$oai_a2 ne ""} {
  move_pin [$oai findITerm A2] $oai_a2
}
move_pin [$oai findITerm B1] $increment_enable_net
move_pin [$oai findITerm Y] $hold_net

# Invert it for the increment enable
move_pin [$inv findITerm A] $hold_net
move_pin [$inv findITerm Y] $increment_net

# Move the enable pins of the two AND gates
move_pin $hold_pin $hold_net
move_pin $increment_pin $increment_net

# Keep the used spares and the new nets out of any later repair, as the edit moves no cell
foreach item [concat $locked [list $oai $inv $hold_net $increment_net]] {
  $item setDoNotTouch 1
}

# Check the edited logic on the test counts: reset clears, hold keeps, an increment stops at all ones
array unset leaf
set_count 0
set reset_nets [list [$hold_reset_pin getNet] [$increment_reset_pin getNet]]
foreach {reset_active hold_value} {0 0 0 1 1 0 1 1} {
  foreach count $test_counts {
    set leaf($increment_enable_net) [expr {!$hold_value}]
    foreach net $reset_nets {
      set leaf($net) [expr {!$reset_active}]
    }
    foreach group [array names tie_net] {
      set leaf($tie_net($group)) 0
    }
    set_count $count
    if {$reset_active} {
      set expected 0
    } elseif {$hold_value || $count == 0xffff} {
      set expected $count
    } else {
      set expected [expr {$count + 1}]
    }
    set next [next_count]
    if {$next != $expected} {
      fail [format "after the edit a count of 0x%04x goes to 0x%04x, expected 0x%04x" $count $next $expected]
    }
  }
}
puts "eco: edited count logic checked on [llength $test_counts] counts: saturates at 0xffff"

# Report the wire that the edit adds: the new nets' half perimeters and the taps on existing nets
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
foreach net [list $hold_net $increment_net] {
  puts "eco: [$net getName] spans [um [half_perimeter $net]] um (half perimeter)"
}
foreach {pin net gap} $taps {
  puts "eco: [$oai getName]/$pin taps [$net getName] [um $gap] um away"
}

# Write the cut of the count logic for the cone proof, when asked
if {[info exists ::env(ECO_CUT)]} {
  set cut [open $::env(ECO_CUT) w]
  for {set bit 0} {$bit < 16} {incr bit} {
    puts $cut "count $bit $count_inverted($bit) [$count_out($bit) getName] [$count_d($bit) getName]"
  }
  puts $cut "hold_enable [$hold_enable_net getName]"
  puts $cut "increment_enable [$increment_enable_net getName]"
  foreach net [lsort -unique $reset_nets] {
    puts $cut "run [$net getName]"
  }
  close $cut
  puts "eco: wrote the cut of the count logic to $::env(ECO_CUT)"
}
