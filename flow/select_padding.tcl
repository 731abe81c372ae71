# Padding for the merge's slot select and the level-0 read side

# Global routing overflowed where the slot select of each camera (the bank
# pixels of a scatter into the merge's transport register) and the logic on
# the level-0 SRAM pins pack at full density. Those cells get one free site on
# each side, so that they spread over a wider area with the same order.

set block [ord::get_db_block]

proc select_padding_is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# Combinational cells reached from the given pins through logic, up to the
# next register, macro or port
proc select_padding_cone {iterms direction} {
  set seen [dict create]
  set front $iterms
  while {[llength $front] > 0} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set output [expr {[[$other getMTerm] getIoType] eq "OUTPUT"}]
        if {$direction eq "in" ? !$output : $output} continue
        set inst [$other getInst]
        if {[dict exists $seen $inst] || [select_padding_is_stop $inst]} continue
        dict set seen $inst 1
        foreach pin [$inst getITerms] {
          set pin_output [expr {[[$pin getMTerm] getIoType] eq "OUTPUT"}]
          if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
          if {$direction eq "in" ? !$pin_output : $pin_output} { lappend next $pin }
        }
      }
    }
    set front $next
  }
  return [dict keys $seen]
}

# Data inputs of the transport registers, and the level-0 SRAM pins
set select_pins {}
set sram_inputs {}
set sram_outputs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isSequential] && [string match {u_merge.near_[ab]*} $name]} {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getName] eq "D"} { lappend select_pins $pin }
    }
  } elseif {[$master isBlock] && [string match {u_l0_*} $name]} {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] ne "SIGNAL" || [[$pin getMTerm] getName] eq "clk"} continue
      if {[[$pin getMTerm] getIoType] eq "OUTPUT"} { lappend sram_outputs $pin } else { lappend sram_inputs $pin }
    }
  }
}
if {[llength $select_pins] == 0 || [llength $sram_outputs] == 0} {
  utl::error FLW 975 "No transport register or level-0 SRAM pin found for the select padding"
}

set padded [dict create]
foreach inst [select_padding_cone $select_pins in] { dict set padded $inst 1 }
set select_count [dict size $padded]
foreach inst [select_padding_cone $sram_outputs out] { dict set padded $inst 1 }
foreach pin $sram_inputs {
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  foreach other [$net getITerms] {
    if {[[$other getMTerm] getIoType] eq "OUTPUT" && ![select_padding_is_stop [$other getInst]]} {
      dict set padded [$other getInst] 1
    }
  }
}

set names {}
foreach inst [dict keys $padded] { lappend names [$inst getName] }
set_placement_padding -instances [get_cells $names] -left 1 -right 1
utl::info FLW 976 "Padded $select_count cells of the slot select and [expr {[dict size $padded] - $select_count}] on the level-0 SRAM pins"
