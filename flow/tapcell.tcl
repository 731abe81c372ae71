# Taps and endcaps, then blockages on short rows beside macros

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# A row piece under the shortest length beside a macro gets no tap, so keep
# cells out of it with a placement blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shortest [expr {round($::env(MIN_ROW_BESIDE_MACRO) * $dbu)}]
set reach [expr {round(($::env(MACRO_ROWS_HALO_X) + 1) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getBBox]
  }
}
set blocked 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $shortest} continue
  foreach macro $macros {
    if {[$box xMax] + $reach >= [$macro xMin] && [$box xMin] - $reach <= [$macro xMax]
        && [$box yMax] + $reach >= [$macro yMin] && [$box yMin] - $reach <= [$macro yMax]} {
      odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr blocked
      break
    }
  }
}
utl::info FLW 930 "Blocked $blocked rows shorter than $::env(MIN_ROW_BESIDE_MACRO) um beside macros"
