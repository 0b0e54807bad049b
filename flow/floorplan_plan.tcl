# ============================================================================
# floorplan_plan.tcl : partition sizes and the bank pin plan
# ============================================================================

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------

# Blocks are placed on 1.728 um, a multiple of the site width and of the M3,
# M4, M5, M6 and M7 pitches, so block pins land on the top's tracks.
set plan(block_grid)      1.728
set plan(row_height)      0.270
set plan(site_width)      0.054
set plan(m4_pitch)        0.048
set plan(m5_pitch)        0.048
set plan(m6_pitch)        0.064
set plan(m7_pitch)        0.064
set plan(m5_offset)       0.012
set plan(m4_offset)       0.012
set plan(m6_offset)       0.016

# ----------------------------------------------------------------------------
# Sizes (um)
# ----------------------------------------------------------------------------

# Top core width, equal to every partition's width. The sizes come from the
# scan netlists: bank 2,635 um2 of cells and 2,107 um2 of macros at 54%,
# front end 9,470 um2 at 52%, and host and media stations of about 2,130 and
# 2,540 um2 in regions that also take the channel rows beside the front end.
# The front-end row is taller than its 78 um pin minimum so that the die
# comes out about 1.2 times as tall as wide.
set plan(core_width)      260.928
set plan(host_width)      41.472
set plan(media_width)     46.656
set plan(bank_height)     36.288
set plan(fe_height)       108.864
set plan(channel)         8.640
set plan(north_height)    8.640
set plan(top_margin)      3.456

# partition core inset from its die
set plan(part_margin_x)   0.864
set plan(part_margin_y)   1.080

# bank macro row
set plan(macro_channel)   9.072
set plan(macro_halo)      1.080

# utilization targets at the scan netlist, macros counted
set plan(util_bank)       0.54
set plan(util_fe)         0.52

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# M5 strap pairs repeat at the same pitch and core offset in both partitions,
# and the front end sits on a multiple of the pitch, so one keep-out rule
# for pins serves the bank and the front end.
set plan(m5_strap_pitch)  5.184
set plan(m5_strap_offset) 2.592
set plan(m5_strap_width)  0.120
set plan(m5_strap_space)  0.072
set plan(m6_strap_pitch)  5.400
set plan(m6_strap_offset) 1.350
set plan(m6_strap_width)  0.288
set plan(m6_strap_space)  0.096

# The bank's M6 straps stand over its macro row only, at the layer's widest
# legal width. The register files draw most of the bank's power, and the
# current runs along these straps for up to half the top's M7 pair pitch
# before it reaches M7.
set plan(bank_m6_strap_width) 0.544

# The top's M7 strap pairs, whose columns the bank pins also keep clear of,
# so every outer-bank route drops from M7 straight onto its front-end pin.
# The offset counts from the top's core edge (the banks' left edge) and puts
# the bank middle, with its clock pin, halfway between two pairs.
set plan(m7_strap_pitch)  20.736
set plan(m7_strap_offset) 15.264
set plan(m7_strap_width)  0.544
set plan(m7_strap_space)  1.184

# One more pair straddles the die's vertical centre line, with its two
# straps at close spacing, because the drop analysis draws each partition's
# power at the partition's centre. The clock, reset and scan pins of the
# row, and the clock trunk with them, sit this far west of the centre line.
set plan(m7_centre_space) 0.200
set plan(middle_offset)   2.600

# ----------------------------------------------------------------------------
# Derived positions
# ----------------------------------------------------------------------------

# front end x range in the bank's frame (the bank spans the core width)
set plan(fe_width) [expr {$plan(core_width) - $plan(host_width) - $plan(media_width)}]
set plan(fe_x0)    $plan(host_width)
set plan(fe_x1)    [expr {$plan(fe_x0) + $plan(fe_width)}]

# ----------------------------------------------------------------------------
# Bank pin plan
# ----------------------------------------------------------------------------

# Bank pins in west-to-east order on the south edge. The write side fills the
# west half over the front end, the drain side the east half, and clock,
# reset and scan sit at the middle.
proc plan_bank_write_pins {} {
  set pins {wr_valid wr_first wr_src[0] wr_src[1]}
  for {set i 0} {$i < 32} {incr i} { lappend pins "wr_addr\[$i\]" }
  for {set k 0} {$k < 8} {incr k} {
    for {set i 0} {$i < 32} {incr i} { lappend pins "wr_data\[[expr {32 * $k + $i}]\]" }
    for {set i 0} {$i < 4} {incr i} { lappend pins "wr_be\[[expr {4 * $k + $i}]\]" }
  }
  for {set s 0} {$s < 4} {incr s} { lappend pins "cr_free\[$s\]" "cr_merge\[$s\]" }
  return $pins
}

proc plan_bank_middle_pins {} {
  return {scan_in[0] scan_in[1] rst_core_n clk_core scan_en scan_out[0] scan_out[1]}
}

proc plan_bank_drain_pins {} {
  set pins {dr_valid dr_credit empty}
  for {set i 0} {$i < 32} {incr i} { lappend pins "dr_addr\[$i\]" }
  for {set k 0} {$k < 8} {incr k} {
    for {set i 0} {$i < 32} {incr i} { lappend pins "dr_data\[[expr {32 * $k + $i}]\]" }
    for {set i 0} {$i < 32} {incr i} { lappend pins "dr_data\[[expr {256 + 32 * $k + $i}]\]" }
  }
  for {set i 0} {$i < 64} {incr i} { lappend pins "dr_mask\[$i\]" }
  return $pins
}

# True when an M5 pin at x (bank frame, die coordinates) keeps clear of the
# partition's M5 strap pairs.
proc plan_clear_of_m5_straps {x} {
  global plan
  set core_x [expr {$x - $plan(part_margin_x) - $plan(m5_strap_offset)}]
  set phase [expr {fmod($core_x, $plan(m5_strap_pitch))}]
  if {$phase < 0} { set phase [expr {$phase + $plan(m5_strap_pitch)}] }
  set pair [expr {2 * $plan(m5_strap_width) + $plan(m5_strap_space)}]
  set clear 0.15
  return [expr {$phase > $pair + $clear && $phase < $plan(m5_strap_pitch) - $clear}]
}

# x (bank frame) of the middle pins and the clock trunk
proc plan_middle_x {} {
  global plan
  return [expr {$plan(core_width) / 2.0 - $plan(middle_offset)}]
}

# West edge (bank frame) of the centre pair, on the M7 track grid of the
# regular pairs.
proc plan_m7_centre_pair {} {
  global plan
  set pair [expr {2 * $plan(m7_strap_width) + $plan(m7_centre_space)}]
  set target [expr {($plan(core_width) - $pair) / 2.0}]
  set tracks [expr {round(($target - $plan(m7_strap_offset)) / $plan(m7_pitch))}]
  return [format %.3f [expr {$plan(m7_strap_offset) + $tracks * $plan(m7_pitch)}]]
}

# True when a pin at x (bank frame) lies outside the columns of the top's M7
# strap pairs.
proc plan_clear_of_m7_straps {x} {
  global plan
  set phase [expr {fmod($x - $plan(m7_strap_offset), $plan(m7_strap_pitch))}]
  if {$phase < 0} { set phase [expr {$phase + $plan(m7_strap_pitch)}] }
  set pair [expr {2 * $plan(m7_strap_width) + $plan(m7_strap_space)}]
  set clear 0.3
  set centre_pair [expr {2 * $plan(m7_strap_width) + $plan(m7_centre_space)}]
  set start [plan_m7_centre_pair]
  if {$x > $start - $clear && $x < $start + $centre_pair + $clear} {
    return 0
  }
  return [expr {$phase > $pair + $clear && $phase < $plan(m7_strap_pitch) - $clear}]
}

# Even M5 tracks between x0 and x1 whose odd neighbour is free as well, so the
# front end can take the second bank of a pair one track east.
proc plan_bank_slots {x0 x1} {
  global plan
  set step [expr {2 * $plan(m5_pitch)}]
  set first [expr {int(ceil(($x0 - $plan(m5_offset)) / $step))}]
  set slots {}
  for {set n $first} {1} {incr n} {
    set x [format %.3f [expr {$plan(m5_offset) + $n * $step}]]
    if {$x > $x1} { break }
    set next [expr {$x + $plan(m5_pitch)}]
    if {[plan_clear_of_m5_straps $x] && [plan_clear_of_m5_straps $next] &&
        [plan_clear_of_m7_straps $x] && [plan_clear_of_m7_straps $next]} {
      lappend slots $x
    }
  }
  return $slots
}

# Spreads names evenly over the slots, in order.
proc plan_spread {names slots} {
  set count [llength $names]
  set avail [llength $slots]
  if {$count > $avail} {
    error "pin plan: $count pins for $avail slots"
  }
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? 0 : int(round(double($i) * ($avail - 1) / ($count - 1)))}]
    lappend result [lindex $names $i] [lindex $slots $index]
  }
  return $result
}

# Name and x (bank die frame) of every bank pin.
proc plan_bank_pins {} {
  global plan
  set mid [plan_middle_x]
  set gap 1.5
  set edge 1.0
  set write  [plan_spread [plan_bank_write_pins] [plan_bank_slots [expr {$plan(fe_x0) + $edge}] [expr {$mid - $gap}]]]
  set drain  [plan_spread [plan_bank_drain_pins] [plan_bank_slots [expr {$mid + $gap}] [expr {$plan(fe_x1) - $edge}]]]
  set middle_slots [plan_bank_slots [expr {$mid - $gap + 0.2}] [expr {$mid + $gap - 0.2}]]
  set middle_names [plan_bank_middle_pins]
  set centre [lsearch -exact $middle_names clk_core]
  set slot_mid [lsearch -real -sorted -increasing -bisect $middle_slots $mid]
  set middle {}
  for {set i 0} {$i < [llength $middle_names]} {incr i} {
    lappend middle [lindex $middle_names $i] [lindex $middle_slots [expr {$slot_mid - $centre + $i}]]
  }
  return [concat $write $middle $drain]
}

# Front-end name of a bank pin for bank b.
proc plan_fe_pin {bank name} {
  set width {wr_src 2 wr_addr 32 wr_data 256 wr_be 32 cr_free 4 cr_merge 4 dr_addr 32 dr_data 512 dr_mask 64}
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set index [expr {$bank * [dict get $width $base] + $bit}]
  } else {
    set base $name
    set index $bank
  }
  set base [string map {empty bk_empty} $base]
  if {![string match bk_* $base]} {
    set base bk_$base
  }
  return "$base\[$index\]"
}

# ----------------------------------------------------------------------------
# Side pin slots
# ----------------------------------------------------------------------------

# True when an M6 pin at y (die coordinates of a partition) keeps clear of
# the partition's M6 strap pairs.
proc plan_clear_of_m6_straps {y} {
  global plan
  set core_y [expr {$y - $plan(part_margin_y) - $plan(m6_strap_offset)}]
  set phase [expr {fmod($core_y, $plan(m6_strap_pitch))}]
  if {$phase < 0} { set phase [expr {$phase + $plan(m6_strap_pitch)}] }
  set pair [expr {2 * $plan(m6_strap_width) + $plan(m6_strap_space)}]
  set clear 0.15
  return [expr {$phase > $pair + $clear && $phase < $plan(m6_strap_pitch) - $clear}]
}

# Slots on a west or east edge between y0 and y1, north first: every other
# M4 track and every other M6 track, the M6 ones clear of the partition's
# straps when straps is 1.
proc plan_side_slots {y0 y1 straps} {
  global plan
  set slots {}
  set step [expr {2 * $plan(m4_pitch)}]
  for {set n [expr {int(ceil(($y0 - $plan(m4_offset)) / $step))}]} {1} {incr n} {
    set y [format %.3f [expr {$plan(m4_offset) + $n * $step}]]
    if {$y > $y1} { break }
    lappend slots [list M4 $y]
  }
  set step [expr {2 * $plan(m6_pitch)}]
  for {set n [expr {int(ceil(($y0 - $plan(m6_offset)) / $step))}]} {1} {incr n} {
    set y [format %.3f [expr {$plan(m6_offset) + $n * $step}]]
    if {$y > $y1} { break }
    if {!$straps || [plan_clear_of_m6_straps $y]} {
      lappend slots [list M6 $y]
    }
  }
  return [lsort -real -decreasing -index 1 $slots]
}
