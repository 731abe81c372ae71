# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Plain flops by their scan twins. DFFHQN and DFFLQN keep their inverting
# output, while DFFHQx4 and DFFLQx4 get an inverter behind the scan flop's QN.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $cell -> edge negated drive flavor]} continue
  set scan_cell [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$scan_cell eq "NULL"} {
    utl::error FLW 920 "No scan twin for $cell ([$inst getName])"
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  if {$negated eq "N"} {
    set output [[$inst findITerm QN] getNet]
  } else {
    set output [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_cell $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm SE] connect $scan_enable
  if {$negated eq "N"} {
    if {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
  } elseif {$output ne "NULL"} {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] ${name}_q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output
    incr inverted
  }
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $cell]} {
    lappend left "[$inst getName] ($cell)"
  }
}
if {[llength $left] > 0} {
  utl::error FLW 921 "Registers without a scan twin: [lrange $left 0 9]"
}
utl::info FLW 922 "Swapped $swapped flops for scan flops, $inverted with an output inverter"
