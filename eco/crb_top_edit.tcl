# Revision field, top metal edit

set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "eco: no database is loaded"
}
set revision_new 2

proc fail {message} {
  error "eco: $message"
}

proc output_iterm {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    fail "[$inst getName] has [llength $outputs] outputs, expected one"
  }
  return [lindex $outputs 0]
}

# Pins and ports on a net besides its driver
proc load_count {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Read the field from whichever cell of each pair drives a loaded net
proc read_revision {} {
  global pair
  set value 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set high [load_count [[output_iterm $pair($bit,high)] getNet]]
    set low [load_count [[output_iterm $pair($bit,low)] getNet]]
    if {($high > 0) == ($low > 0)} {
      fail "revision bit $bit has [expr {$high > 0 ? "both" : "neither"}] of its tie cells driving"
    }
    if {$high > 0} {
      set value [expr {$value | (1 << $bit)}]
    }
  }
  return $value
}

# Find the tie cell pairs under the revision wrapper
puts "eco: finding the revision tie cells"
foreach inst [$block getInsts] {
  if {![regexp {^u_revision[./]g_bit\\?\[([0-9]+)\\?\][./]g_(one|zero)[./]u_(high|low)$} \
          [$inst getName] -> bit branch cell]} {
    continue
  }
  if {[info exists pair($bit,$cell)]} {
    fail "two $cell cells for revision bit $bit: [$pair($bit,$cell) getName], [$inst getName]"
  }
  set pair($bit,$cell) $inst
}
if {[array size pair] != 16} {
  fail "found [array size pair] revision tie cells, expected 16"
}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach {cell prefix} {high TIEHI low TIELO} {
    if {![info exists pair($bit,$cell)]} {
      fail "no $cell cell for revision bit $bit"
    }
    set master [[$pair($bit,$cell) getMaster] getName]
    if {![string match ${prefix}* $master]} {
      fail "[$pair($bit,$cell) getName] is a $master, expected a $prefix cell"
    }
  }
}

set revision_old [read_revision]
puts "eco: revision field reads $revision_old, to become $revision_new"
if {$revision_old == $revision_new} {
  fail "the revision field already reads $revision_new"
}

# Hand each changed bit's net to the other cell of its pair
set changed 0
for {set bit 0} {$bit < 8} {incr bit} {
  set old_value [expr {($revision_old >> $bit) & 1}]
  if {$old_value == (($revision_new >> $bit) & 1)} {
    continue
  }
  if {$old_value} {
    set from $pair($bit,high)
    set to $pair($bit,low)
  } else {
    set from $pair($bit,low)
    set to $pair($bit,high)
  }
  set from_pin [output_iterm $from]
  set to_pin [output_iterm $to]
  set net [$from_pin getNet]
  set locked {}
  foreach item [list $from $to $net] {
    if {[$item isDoNotTouch]} {
      $item setDoNotTouch 0
      lappend locked $item
    }
  }

  # Swap the two cells' outputs: the open cell takes the bit's net, and the cell that drove it
  # takes the open cell's net, which keeps every net of the base
  set open_net [$to_pin getNet]
  if {$open_net ne "NULL"} {
    if {[llength [$open_net getITerms]] != 1 || [llength [$open_net getBTerms]] != 0} {
      fail "the open output of [$to getName] is on [$open_net getName], which has other pins"
    }
    if {[$open_net isDoNotTouch]} {
      $open_net setDoNotTouch 0
      lappend locked $open_net
    }
    $to_pin disconnect
  }
  $from_pin disconnect
  $to_pin connect $net
  if {$open_net ne "NULL"} {
    $from_pin connect $open_net
  }
  foreach item $locked {
    $item setDoNotTouch 1
  }
  puts "eco: ID bit [expr {$bit + 8}] (revision bit $bit) net [$net getName]:\
    [$from getName] -> [$to getName], [load_count $net] loads"
  incr changed
}

set revision_read [read_revision]
if {$revision_read != $revision_new} {
  fail "after the edit the revision field reads $revision_read"
}
puts "eco: revision field now reads $revision_read, $changed bits changed"
