# ============================================================================
# pdn_partition.tcl : partition power grid, M1 to M6
# ============================================================================

read_db build/$::env(LEVEL)/3_floorplan.odb
source flow/layout_setup.tcl
source flow/floorplan_plan.tcl
layout_stage_begin pdn_partition

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# M1 and M2 rails, M5 vertical and M6 horizontal strap pairs. The M6 straps
# are the partition's supply pins, which the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $plan(m5_strap_width) -spacing $plan(m5_strap_space) \
  -pitch $plan(m5_strap_pitch) -offset $plan(m5_strap_offset)
if {$level eq "wpq_bank"} {
  # No pair of this grid runs through the strip of pin-side logic below
  # the macro row, whose wires are mostly horizontal. pdngen fills the
  # strip beneath the macros with one pair as a channel of the macro grid;
  # west of them the M5 straps carry the current up to the first pair.
  add_pdn_stripe -grid core -layer M6 -width $plan(bank_m6_strap_width) -spacing $plan(m6_strap_space) \
    -pitch $plan(m6_strap_pitch) -offset [expr {$plan(m6_strap_offset) + $plan(m6_strap_pitch)}] -extend_to_boundary
} else {
  add_pdn_stripe -grid core -layer M6 -width $plan(m6_strap_width) -spacing $plan(m6_strap_space) \
    -pitch $plan(m6_strap_pitch) -offset $plan(m6_strap_offset) -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Each macro's supply pins are M4 bars across its width. M5 straps over the
# macro reach every bar and join the M6 straps above. The straps keep 1 um
# clear of the west edge, where the signal pins are.
set macro_cells {}
foreach inst [block_insts] {
  lappend macro_cells [[$inst getMaster] getName]
}
set macro_cells [lsort -unique $macro_cells]
if {[llength $macro_cells] > 0} {
  define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
    -halo {1.0 0.5 0.5 0.5} -grid_over_boundary
  add_pdn_stripe -grid macros -layer M5 -width $plan(m5_strap_width) -spacing $plan(m5_strap_space) \
    -pitch 2.592 -offset 1.2
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

pdngen

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/4_pdn.odb
layout_stage_end
