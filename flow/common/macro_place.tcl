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

# Place and fix an instance with its lower-left corner at x y
proc fix_instance {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  set dx [expr { [ord::microns_to_dbu $x] - [$box xMin] }]
  set dy [expr { [ord::microns_to_dbu $y] - [$box yMin] }]
  set origin [$inst getLocation]
  $inst setLocation [expr { [lindex $origin 0] + $dx }] [expr { [lindex $origin 1] + $dy }]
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
