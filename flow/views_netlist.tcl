# Routed netlist with supply pins, for the top's LVS

foreach name {ODB NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "The environment variable $name is not set"
  }
}
if {![file isfile $::env(ODB)] || ![file readable $::env(ODB)]} {
  utl::error FLW 981 "Cannot read $::env(ODB)"
}
read_db $::env(ODB)

# Taps, fill and decap cells stay in, since the layout holds them too.
write_verilog -include_pwr_gnd $::env(NETLIST)
if {![file isfile $::env(NETLIST)] || [file size $::env(NETLIST)] == 0} {
  utl::error FLW 982 "Nothing was written to $::env(NETLIST)"
}
