# ============================================================================
# floorplan_bank.tcl : bank outline, macro row, pins and taps
# ============================================================================

read_db build/$::env(LEVEL)/2_scan.odb
source flow/layout_setup.tcl
source flow/floorplan_plan.tcl
layout_stage_begin floorplan_bank

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The bank spans the top's core width. Its pins face the front end on the
# south edge, and the far edge (north) carries the macro row.
set width  $plan(core_width)
set height $plan(bank_height)
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $plan(part_margin_x) $plan(part_margin_y) \
                   [expr {$width - $plan(part_margin_x)}] [expr {$height - $plan(part_margin_y)}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Nine macros stand in one row along the north edge, pins facing west, the
# last one flush with the east edge. The channel west of each macro holds its
# write-stage and drain flops and the hold buffers of its inputs, and the
# match logic fills the area west of the row, beside the first macro's pins.
set macros [lsort -command by_name [db_insts [get_cells -filter "ref_name == fakeregfile_64x64"]]]
if {[llength $macros] != 9} {
  error "floorplan: [llength $macros] fakeregfile_64x64 macros, 9 expected"
}
set master [[lindex $macros 0] getMaster]
set macro_width  [um [$master getWidth]]
set macro_height [um [$master getHeight]]
set macro_pitch  [expr {ceil(($macro_width + $plan(macro_channel)) / 0.432) * 0.432}]

# M4 pins sit on the M4 track grid when the macro's origin is on 0.048 um.
set macro_y [expr {floor(($core_y1 - $macro_height) / $plan(m4_pitch)) * $plan(m4_pitch)}]
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set x [expr {$core_x1 - $macro_width - ($count - 1 - $i) * $macro_pitch}]
  set x [expr {floor($x / 0.432) * 0.432}]
  place_macro -macro_name [[lindex $macros $i] getName] -location [list $x $macro_y] -orientation R0 -exact
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every pin lies on the south edge on M5, on the slots of the shared plan, so
# the front end's pins below line up with them.
set pin_depth 0.384
set placed {}
foreach {name x} [plan_bank_pins] {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    error "floorplan: planned pin $name is not a port of the bank"
  }
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_depth / 2.0}]] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  lappend placed $name
}
foreach port [full_names [get_ports *]] {
  if {[lsearch -exact $placed $port] < 0} {
    error "floorplan: port $port has no place in the pin plan"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------

# Rows stop one halo short of every macro edge. Endcaps at the cut row ends
# double as taps, so the short rows in the pin channels are covered.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $plan(macro_halo) \
  -halo_width_y $plan(macro_halo)

# Global placement keeps the pin channels between the macros free, so the
# entry and compare logic gathers west of the row. The blockages are soft,
# so the write-stage fan-out, hold buffers and repair can still use the
# channels in detailed placement.
set previous ""
foreach inst $macros {
  set box [$inst getBBox]
  if {$previous ne ""} {
    set blockage [odb::dbBlockage_create $block [$previous xMax] [$box yMin] [$box xMin] [$box yMax]]
    $blockage setSoft
  }
  set previous $box
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report_utilization floorplan

write_db $out/3_floorplan.odb
layout_stage_end
