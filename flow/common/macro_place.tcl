# Macro placement by query

# Find the one instance of a master whose name holds a token
proc find_macro {master token} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    if { [regexp "(^|\[./\\\\\])${token}(\[./\\\\\]|\$)" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "macro placement: [llength $found] instances of $master match $token"
  }
  return [lindex $found 0]
}

# Distance of a macro's first signal pin past the last track of its layer
proc track_offset {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set pins [[$iterm getMTerm] getMPins]
    if { [llength $pins] == 0 } {
      continue
    }
    set layer [[lindex [[lindex $pins 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if { $grid eq "NULL" } {
      error "macro placement: no tracks on [$layer getName]"
    }
    set box [$iterm getBBox]
    if { [$layer getDirection] eq "HORIZONTAL" } {
      set tracks [$grid getGridY]
      set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    } else {
      set tracks [$grid getGridX]
      set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
    set step [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
    set shift [expr { ($centre - [lindex $tracks 0]) % $step }]
    if { [$layer getDirection] eq "HORIZONTAL" } {
      return [list 0 $shift]
    }
    return [list $shift 0]
  }
  return {0 0}
}

# Place and fix an instance with its lower-left corner at x y
proc fix_instance {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  set dx [expr { [ord::microns_to_dbu $x] - [$box xMin] }]
  set dy [expr { [ord::microns_to_dbu $y] - [$box yMin] }]
  set origin [$inst getLocation]
  $inst setLocation [expr { [lindex $origin 0] + $dx }] [expr { [lindex $origin 1] + $dy }]

  # Move down or west by less than a track so that the pins sit on tracks,
  # which the router needs to reach them
  lassign [track_offset $inst] shift_x shift_y
  set origin [$inst getLocation]
  $inst setLocation [expr { [lindex $origin 0] - $shift_x }] [expr { [lindex $origin 1] - $shift_y }]
  $inst setPlacementStatus FIRM
  puts "macro placement: [$inst getName] at $x $y $orient"
}

proc place_macro_by_query {master token x y orient} {
  fix_instance [find_macro $master $token] $x $y $orient
}

# Heads are taken in the order of the first number in their names
proc place_head_by_query {master index x y orient} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      regexp {(\d+)} [$inst getName] -> number
      lappend heads [list $number $inst]
    }
  }
  set heads [lsort -integer -index 0 $heads]
  if { [llength $heads] != 8 } {
    error "macro placement: [llength $heads] instances of $master, not 8"
  }
  fix_instance [lindex $heads $index 1] $x $y $orient
}

source $::env(WORK_HOME)/floorplan/macros.tcl
