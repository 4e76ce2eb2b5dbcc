# SRAM clock pins off the tree

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well before the flops that feed them. Their clock pins are taken off here
# and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    error "clock tree: [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off"
