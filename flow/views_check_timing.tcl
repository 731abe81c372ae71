# Read-back of the netlist, constraints, parasitics or timing model in the timer

foreach name {LIBERTY_FILES NETLIST TOP SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: the environment variable $name is not set"
    exit 1
  }
}
set out [open $::env(OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}

# Libraries and netlist
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
foreach port [get_ports *] {
  emit port [get_full_name $port] [get_property $port direction]
}

# Parasitics
# A driver with no SPEF net is only allowed where nothing loads it (unused SRAM and adder outputs).
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  puts "VIEWS-CHECK begin read_spef"
  read_spef $::env(SPEF)
  puts "VIEWS-CHECK end read_spef"
  set report [with_output_to_variable text {report_parasitic_annotation -report_unannotated}]
  set unannotated 0
  set loaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$pin eq "" || ($net ne "" && ([llength [get_pins -quiet -of_objects $net]] > 1
                                      || [llength [get_ports -quiet -of_objects $net]] > 0))} {
      incr loaded
      emit unannotated_loaded $name
    }
  }
  emit unannotated_drivers $unannotated
  emit unannotated_loaded_drivers $loaded
}

# Constraints
# The project's constraints count from the built tree, and the resolved ones need nothing of this.
set ::clock_tree_built 1
# A speed grade's core period, as the project's constraints take it
if {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
  set ::dhf_clk_period $::env(CLK_PERIOD_PS)
}
puts "VIEWS-CHECK begin read_sdc"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "Error: read_sdc stopped: $message"
  emit sdc_error $message
}
puts "VIEWS-CHECK end read_sdc"
emit clocks {*}[lmap clock [all_clocks] {get_name $clock}]

if {[info exists ::env(TIME)] && $::env(TIME)} {
  # Clock arrival at the registers that the port budgets count from
  if {[info exists ::env(REFERENCE_PINS)]} {
    foreach name $::env(REFERENCE_PINS) {
      set pin [get_pins $name]
      emit reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
    }
  }

  # Slack at every port and over the block
  foreach port [get_ports *] {
    emit slack [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
  }
  emit worst max [worst_slack -max]
  emit worst min [worst_slack -min]

  # Clock slew at the model's clock pins
  if {[info exists ::env(SLEW_PINS)]} {
    foreach name $::env(SLEW_PINS) {
      emit pin_slew $name [get_property [get_pins $name] slew_max]
    }
  }
}
close $out
puts "VIEWS-CHECK finished"
