# ============================================================================
# floorplan_frontend.tcl : front-end outline, pins and taps
# ============================================================================

read_db build/$::env(LEVEL)/2_scan.odb
source flow/layout_setup.tcl
source flow/floorplan_plan.tcl
layout_stage_begin floorplan_frontend

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The front end sits in the middle of its row, between the host and media
# station regions of the top, with two banks above it and two below.
set width  $plan(fe_width)
set height $plan(fe_height)
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $plan(part_margin_x) $plan(part_margin_y) \
                   [expr {$width - $plan(part_margin_x)}] [expr {$height - $plan(part_margin_y)}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins toward the banks
# ----------------------------------------------------------------------------

# Each bank pin gets a front-end pin straight below (or above) it on M5.
# The inner banks (1 and 2) use the bank's own track, so their wires cross
# the channel straight. The outer banks (0 and 3) come down on M7 over the
# inner bank and take the next track east.
set pin_depth 0.384
set placed {}

proc place_edge_pin {name layer x y size} {
  global placed
  if {[get_ports -quiet $name] eq ""} {
    error "floorplan: planned pin $name is not a port of the front end"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  lappend placed $name
}

set bank_middle [plan_bank_middle_pins]
foreach bank {0 1 2 3} {
  set north [expr {$bank < 2}]
  set shift [expr {$bank == 0 || $bank == 3 ? $plan(m5_pitch) : 0.0}]
  set y [expr {$north ? $height - $pin_depth / 2.0 : $pin_depth / 2.0}]
  foreach {name x} [plan_bank_pins] {
    if {[lsearch -exact $bank_middle $name] >= 0} continue
    set fe_x [format %.3f [expr {$x - $plan(fe_x0) + $shift}]]
    place_edge_pin [plan_fe_pin $bank $name] M5 $fe_x $y [list 0.024 $pin_depth]
  }
}

# ----------------------------------------------------------------------------
# Host and media pins
# ----------------------------------------------------------------------------

# Host ports enter on the west edge and media ports leave on the east edge,
# port 0 northmost, each port's pins together so its station stays compact.
set host_pins {}
for {set i 0} {$i < 4} {incr i} {
  lappend host_pins "hs_valid\[$i\]" "hs_first\[$i\]"
  foreach {base bits} {hs_addr 32 hs_tag 12 hs_data 256 hs_be 32} {
    for {set b 0} {$b < $bits} {incr b} { lappend host_pins "$base\[[expr {$i * $bits + $b}]\]" }
  }
  lappend host_pins "hs_credit\[$i\]" "hs_cpl_valid\[$i\]"
  for {set b 0} {$b < 12} {incr b} { lappend host_pins "hs_cpl_tag\[[expr {$i * 12 + $b}]\]" }
}
lappend host_pins hs_hold

set media_pins {}
for {set j 0} {$j < 2} {incr j} {
  lappend media_pins "ms_valid\[$j\]"
  foreach {base bits} {ms_addr 32 ms_data 512 ms_mask 64} {
    for {set b 0} {$b < $bits} {incr b} { lappend media_pins "$base\[[expr {$j * $bits + $b}]\]" }
  }
  lappend media_pins "ms_credit\[$j\]"
}

set edge_clear 1.0
set side_slots [plan_side_slots $edge_clear [expr {$height - $edge_clear}] 1]
foreach {side names} [list west $host_pins east $media_pins] {
  set x [expr {$side eq "west" ? $pin_depth / 2.0 : $width - $pin_depth / 2.0}]
  foreach {name slot} [plan_spread $names $side_slots] {
    lassign $slot layer y
    set thickness [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_edge_pin $name $layer $x $y [list $pin_depth $thickness]
  }
}

# ----------------------------------------------------------------------------
# Control, clock and scan pins
# ----------------------------------------------------------------------------

# They sit in the gap that the banks' own clock, reset and scan pins leave at
# the middle of the row: clock and control on the north edge with the clock
# in the centre, scan on the south edge.
set control {}
set scan {}
foreach port [full_names [get_ports *]] {
  if {[lsearch -exact $placed $port] >= 0} continue
  if {[string match scan_* $port]} {
    lappend scan $port
  } elseif {$port ne "clk_core"} {
    lappend control $port
  }
}
set middle [expr {[plan_middle_x] - $plan(fe_x0)}]
set gap_slots [plan_bank_slots [expr {$middle - 1.4}] [expr {$middle + 1.4}]]
set centre [lsearch -real -sorted -increasing -bisect $gap_slots $middle]
set half [expr {[llength $control] / 2}]
set north_names [concat [lrange $control 0 [expr {$half - 1}]] clk_core [lrange $control $half end]]
set first [expr {$centre - $half}]
if {$first < 0 || $first + [llength $north_names] > [llength $gap_slots]} {
  error "floorplan: [llength $north_names] control pins for [llength $gap_slots] middle slots"
}
foreach name $north_names x [lrange $gap_slots $first end] {
  if {$name eq ""} break
  place_edge_pin $name M5 $x [expr {$height - $pin_depth / 2.0}] [list 0.024 $pin_depth]
}
foreach name $scan x [lrange $gap_slots [expr {$centre - [llength $scan] / 2}] end] {
  if {$name eq ""} break
  place_edge_pin $name M5 $x [expr {$pin_depth / 2.0}] [list 0.024 $pin_depth]
}

foreach port [full_names [get_ports *]] {
  if {[lsearch -exact $placed $port] < 0} {
    error "floorplan: port $port has no place in the pin plan"
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report_utilization floorplan

write_db $out/3_floorplan.odb
layout_stage_end
