# Clock tree preparation

# Select padding, for the legalization after the tree
source $::env(SELECT_PADDING_TCL)

# Clock wires are estimated on M5, where the trunks run.
set_wire_rc -clock -layer M5

# SRAM clock pins leave the clock net here and are tapped from the built
# register tree after it. Left on, the builder gives them a macro tree of
# their own and clocks them far ahead of their registers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 950 "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 951 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets"
