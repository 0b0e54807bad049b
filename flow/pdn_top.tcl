# ============================================================================
# pdn_top.tcl : top power grid, M7 to M9 over the partitions
# ============================================================================

read_db build/$::env(LEVEL)/3_floorplan.odb
source flow/layout_setup.tcl
source flow/floorplan_plan.tcl
layout_stage_begin pdn_top

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1 and M2 rails in the top's own rows (channels, station regions, north
# strip), M7 vertical straps over everything, and M8 and M9 meshes under the
# bumps. The M7 straps leave the columns of the bank pins free (shared
# plan), and one more pair stands near each end of the core, where the rails
# of the host and media station regions would otherwise hang 15 um beyond
# the last strap. One more pair straddles the centre line, where the
# partitions' middle pins and the clock trunk would otherwise stand.
# M8 and M9 carry no signals: their straps have the layers' greatest width
# (2 um) and the wide-metal spacing of 1 um, a pair every 6 um on each, since
# the spread from the bumps is most of the top's drop. Vias up to M7 and above it get cut
# pitches, because pdngen's default arrays put V6 cuts 34 nm apart, where
# the rules want 45 nm.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $plan(m7_strap_width) -spacing $plan(m7_strap_space) \
  -pitch $plan(m7_strap_pitch) -offset $plan(m7_strap_offset)
set edge_offset 1.000
set edge_pitch [expr {$plan(core_width) - 2 * $edge_offset - 2 * $plan(m7_strap_width) - $plan(m7_strap_space)}]
add_pdn_stripe -grid core -layer M7 -width $plan(m7_strap_width) -spacing $plan(m7_strap_space) \
  -pitch $edge_pitch -offset $edge_offset -number_of_straps 2
add_pdn_stripe -grid core -layer M7 -width $plan(m7_strap_width) -spacing $plan(m7_centre_space) \
  -pitch $plan(m7_strap_pitch) -offset [plan_m7_centre_pair] -number_of_straps 1
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch  6.000 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch  6.000 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.100
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The M7 straps land on every partition's M6 supply pins.
set block_cells {}
foreach inst [block_insts] {
  lappend block_cells [[$inst getMaster] getName]
}
define_pdn_grid -name partitions -macro -cells [lsort -unique $block_cells] -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Supply bumps on a 40 um grid from the die's lower left corner, VDD and VSS
# alternating like a chessboard. Each bump is a 16 um pad, fed at every
# point of its net's M9 straps under the pad at a 4 um step. These are the
# sign-off's power sources.
set bump_pitch 40.0
set bump_pad   16.0
set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows    [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set x_first [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y_first [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

set sources [open $out/power_sources.txt w]
set bumps   [open $out/bumps.txt w]
puts $bumps "# net  x_um  y_um  (bump centres, 16 um pads)"
set points {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set bx [expr {$x_first + $column * $bump_pitch}]
    set by [expr {$y_first + $row * $bump_pitch}]
    puts $bumps [format "%s %.3f %.3f" $net $bx $by]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($x - $bx) > $bump_pad / 2.0} continue
        for {set y [expr {$by - $bump_pad / 2.0}]} {$y <= $by + $bump_pad / 2.0} {set y [expr {$y + 4.0}]} {
          if {$y < [um [$box yMin]] || $y > [um [$box yMax]]} continue
          dict lappend points $net [list $x $y]
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  puts [format "pdn: %s fed at %d points" $net [llength [dict get $points $net]]]
  foreach point [dict get $points $net] {
    puts $sources [format "%s M9 %.3f %.3f" $net {*}$point]
  }
}
close $sources
close $bumps

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_db $out/4_pdn.odb
layout_stage_end
