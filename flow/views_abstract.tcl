# LEF abstract of the routed block

foreach name {ODB LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 974 "The environment variable $name is not set"
  }
}
if {![file isfile $::env(ODB)] || ![file readable $::env(ODB)]} {
  utl::error FLW 975 "Cannot read $::env(ODB)"
}
read_db $::env(ODB)

# Every layer in use is blocked over the whole die. The top cannot route across the block in any case, since the
# block's own M8 and M9 grid covers it.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
if {![file isfile $::env(LEF)] || [file size $::env(LEF)] == 0} {
  utl::error FLW 976 "Nothing was written to $::env(LEF)"
}
