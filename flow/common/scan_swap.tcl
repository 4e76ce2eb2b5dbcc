# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable of the level
set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" } {
  error "scan swap: no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

# Swap each flop for the scan flop of its size and flavour
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^DFF(H|L)Q(x[0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge size suffix] } {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  if { ![regexp {^DFF(H|L)QN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge size suffix] } {
    continue
  }
  set target [$db findMaster SDF${edge}${size}_${suffix}]
  if { $target eq "NULL" } {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  # The scan flop has two more pins, so the instance is made anew
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $target $inst_name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable_net
  incr swapped
}

# A flop with Q alone has no scan twin
if { [llength $refused] > 0 } {
  foreach item [lrange $refused 0 9] {
    puts "scan swap: no scan flop for $item"
  }
  error "scan swap: [llength $refused] flops have no scan twin"
}
puts "scan swap: $swapped flops now scan flops"
