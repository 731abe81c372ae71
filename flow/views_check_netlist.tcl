# Read-back of the netlist with supply pins in the router

foreach name {LEFS NETLIST OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: the environment variable $name is not set"
    exit 1
  }
}
set out [open $::env(OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
puts "VIEWS-CHECK begin read_netlist"
read_verilog $::env(NETLIST)
link_design dhf
puts "VIEWS-CHECK end read_netlist"
set block [ord::get_db_block]
emit instances [llength [$block getInsts]]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {VDD VSS}} {
    emit supply_port [$bterm getName] [$bterm getIoType]
  }
}

# Every supply pin of every cell on the net of its kind
set expected {POWER VDD GROUND VSS}
set connected 0
set wrong 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {![dict exists $expected $kind]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq [dict get $expected $kind]} {
      incr connected
    } else {
      incr wrong
      if {$wrong <= 10} {
        emit supply_wrong [$inst getName] [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
      }
    }
  }
}
emit supply_connected $connected
emit supply_wrong_count $wrong
close $out
puts "VIEWS-CHECK finished"
