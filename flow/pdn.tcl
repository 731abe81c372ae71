# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the M9 straps, which are the block's supply pins. The rails join
# M9 through via stacks of two cuts, kept narrow so that they block few M3 to
# M7 tracks. M8 runs only over the SRAMs, because over the rows it lies
# parallel to the rails and a strap of one net cuts off every stack of the
# other net's rails beneath it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.4 -pitch 2.7 -offset 0.675
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# SRAMs: M5 over the M4 supply pins, M8 up to the M9 straps
# The M8 straps here are kept to 0.544 um, because the stack from M5 to M8 leaves an M6 landing as tall as the M8
# strap is wide, and M6 may be at most 0.64 um wide across its direction.
# Nets to the SRAM pins arrive over the macro on M6, and a stack's M6 landing takes most of the M6 tracks of its
# gcell, so over the level-0 and level-1 SRAMs no M5 strap stands within 7 um of the pin edge and each stack has two
# rows of cuts. R0 has the pins on the west edge, MY on the east edge, and the offsets count from the west edge.
foreach {orient offset straps} {R0 7.2 6 MY 4.45 5} {
  define_pdn_grid -name sram_$orient -voltage_domains CORE -macro -cells fakeram7_64x256 -orient $orient \
    -halo {2 2 2 2} -grid_over_boundary
  add_pdn_stripe -layer M5 -width 0.12 -pitch 4.8 -offset $offset -number_of_straps $straps
  add_pdn_stripe -layer M8 -width 0.544 -pitch 5.4 -offset 1.35
  add_pdn_connect -layers {M4 M5}
  add_pdn_connect -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
  add_pdn_connect -layers {M8 M9} -cut_pitch 0.114
}

# With two straps a net and two rows of cuts, the level-2 SRAMs dropped 45 mV at their pins, 7% of the supply. No
# overflow was ever at their pin edges, so they keep straps over the whole macro and stacks with every cut.
define_pdn_grid -name sram_level2 -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -layer M5 -width 0.12 -pitch 4.8 -offset 2.4
add_pdn_stripe -layer M8 -width 0.544 -pitch 5.4 -offset 1.35
add_pdn_connect -layers {M4 M5}
add_pdn_connect -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114
