# ============================================================================
# cts.tcl : clock tree, macro subtree and repair
# ============================================================================

# Hold is repaired at FF and setup at SS in one session. With two corners
# every view needs its corner, so the slow views that the shared setup reads
# go to SS through a wrapper.
define_corners SS FF
read_db $::env(CTS_IN)
rename read_liberty read_liberty_corner
proc read_liberty {args} {
  read_liberty_corner -corner SS {*}$args
}
source flow/layout_setup.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty
foreach lib [concat $::env(BC_LIBS) $::env(MACRO_LIBS) [string map {_SS.lib _FF.lib} $block_libs]] {
  read_liberty -corner FF $lib
}
layout_stage_begin cts

# A run given CTS_STEP_DIR writes a database after each step, so that two
# runs from one input can be compared step by step.
proc cts_step {name} {
  global cts_step_index
  if {![info exists ::env(CTS_STEP_DIR)]} {
    return
  }
  incr cts_step_index
  file mkdir $::env(CTS_STEP_DIR)
  write_db [format "%s/%02d_%s.odb" $::env(CTS_STEP_DIR) $cts_step_index $name]
}
set cts_step_index 0

set block [ord::get_db_block]
set db    [ord::get_db]
read_sdc $::env(SDC_FUNC)
set_signal_layers

# Clock wires run on M5 and above, well below the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# ============================================================================
# Register tree
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins out of the tree
# ----------------------------------------------------------------------------

# The register tree would take the macros in with no control of their
# offset, so their clock pins leave the net here and get an early subtree
# once the register tree stands. The top's blocks are partitions, which its
# own trunk reaches.
set macro_clock_pins {}
set macros [expr {$level eq "wpq_top" ? {} : [block_insts]}]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [sta::is_clock $pin]} {
      lappend macro_clock_pins [list $iterm [$net getName]]
    }
  }
}

# A gate that clocks macro pins alone becomes their leaf in the subtree.
set macro_gates {}
foreach entry $macro_clock_pins {
  set net [[lindex $entry 0] getNet]
  if {[dict exists $macro_gates [$net getName]]} {
    continue
  }
  set gate "NULL"
  set macro_only 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match ICG* [$master getName]]} {
      set gate [$iterm getInst]
    } elseif {[$iterm isInputSignal] && ![$master isBlock]} {
      set macro_only 0
    }
  }
  if {$gate ne "NULL" && $macro_only} {
    set clock_pin [$gate findITerm CLK]
    dict set macro_gates [$net getName] [list $gate [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
foreach entry $macro_clock_pins {
  [lindex $entry 0] disconnect
}
puts [format "cts: %d macro clock pins and %d gates taken off the clock net" \
        [llength $macro_clock_pins] [dict size $macro_gates]]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Registers in groups of at most 32 and 20 um across behind a gate or its
# stand-in, so that the slew at a clock pin stays under 60 ps at TT.
set clock_drive_cell    BUFx12f_ASAP7_75t_L
set clock_gate_stand_in BUFx2_ASAP7_75t_L
set clock_tree_cell     BUFx12f_ASAP7_75t_L
source flow/clock_tree.tcl
if {$level eq "wpq_top"} {
  source flow/clock_tree_top.tcl
} else {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        clock_groups [[$bterm getNet] getName] 32 20.0
        clock_tree [[$bterm getNet] getName] 8
      }
    }
  }
}
cts_step tree
detailed_placement
cts_step tree_legal
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The tree's root buffer and its balancing chain both hang on the port net,
# far from the pin, and the SDC's BUFx2 driver then takes about 100 ps at SS.
# A buffer at each clock port leaves that driver one short wire.
proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new buffer at x y (dbu) that takes over the given loads from their net.
proc buffer_loads {iterms master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set source [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $y % [dbu 0.270]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType [$source getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  return $buffer
}

set clock_nets {}
set core [$block getCoreArea]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    lassign [pin_centre [lindex [$bterm getBPins] 0]] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [dbu 0.270])}]
    set buffer [buffer_loads [$net getITerms] BUFx12f_ASAP7_75t_L clkport_[$net getName] $x $y]
    dict set clock_nets [$net getName] clkport_[$net getName]
    puts "cts: port buffer [$buffer getName] on [$net getName]"
  }
}

# ============================================================================
# Macro subtree
# ============================================================================

# The macros' wclk and rclk hang on a subtree that starts at the port
# buffer, ahead of the register tree, which has a buffer of its own beside
# the port buffer. A root buffer for each of two parts of the macro row
# drives a leaf beside each macro's clock pins: the pin's own clock gate, or
# a buffer where a pin has none. The macros' 50 ps of hold needs at least
# 42 ps of early clock at FF (Interlaken-WPQ specification, section 8), and
# every picosecond beyond that comes off the setup of the paths into the
# macros. With the register tree's root on the port buffer's net and the
# row cut in halves, the east macros, at the end of the longest wires from
# the port buffer, led the flops by 40.5 ps on the placement and 38.5 ps
# routed. Taking the register tree's root off that net leaves the port
# buffer the macro roots' wires alone and clocks the flops one stage later
# (about 7 ps at FF), and the cut of the row is chosen by measure: each cut
# is timed on the placement, and of those that keep the floor at FF the one
# with the least lead at SS is built. Delay buffers ahead of the roots then
# trim the offset.
set macro_root_cell  BUFx12f_ASAP7_75t_L
set macro_leaf_cell  BUFx12f_ASAP7_75t_L
set macro_gate_cell  ICGx4_ASAP7_75t_L
set macro_delay_cell BUFx2_ASAP7_75t_L
set macro_reg_cell   BUFx12f_ASAP7_75t_L

# A root beside a leaf by the north edge drew 1.52% of static drop from one
# rail segment (limit 1%), so the roots stand eight rows south of the pins.
set macro_root_drop 2.160

proc place_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Leaf groups by the clock net that feeds them: a gated pin forms a group
# with its gate, under the gate's clock, and the ungated pins of one macro
# share a group.
set macro_groups {}
foreach entry $macro_clock_pins {
  lassign $entry iterm source_name
  set gate "NULL"
  set key [[$iterm getInst] getName]
  if {[dict exists $macro_gates $source_name]} {
    lassign [dict get $macro_gates $source_name] gate source_name
    set key [$gate getName]
  }
  if {[dict exists $clock_nets $source_name]} {
    set source_name [dict get $clock_nets $source_name]
  }
  set members {}
  if {[dict exists $macro_groups $source_name $key]} {
    set members [lindex [dict get $macro_groups $source_name $key] 1]
  }
  dict set macro_groups $source_name $key [list $gate [linsert $members end $iterm]]
}

# The register tree's own buffer, one row north of each port buffer that
# feeds macro pins.
if {[llength $macro_clock_pins]} {
  dict for {port_name buffer_name} $clock_nets {
    set port_buffer [$block findInst $buffer_name]
    set loads {}
    foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [$port_buffer getLocation] x y
    set x [expr {$x + [[$port_buffer getMaster] getWidth] / 2}]
    buffer_loads $loads $macro_reg_cell clkreg_$port_name $x [expr {$y + [dbu 0.270]}]
    puts "cts: register tree of $port_name behind clkreg_$port_name"
  }
}

# Leaves, once for every cut: each group's gate beside its pins, or a new
# buffer where the group has no gate. A group's leaf input is what a root's
# trunk drives.
set macro_parts {}
set subtree 0
dict for {source_name groups} $macro_groups {
  set sorted {}
  dict for {key group} $groups {
    lassign $group gate members
    lassign [pin_centre [lindex $members 0]] x y
    set leaf_x [expr {$x - [dbu 1.5]}]
    set leaf_y [expr {$y - $y % [dbu 0.270]}]
    if {$gate eq "NULL"} {
      set leaf [place_cell [$db findMaster $macro_leaf_cell] clkmacro_${subtree}_leaf_[llength $sorted] $leaf_x $leaf_y]
      set leaf_net [clock_net clkmacro_${subtree}_leaf_[llength $sorted]]
      [$leaf findITerm Y] connect $leaf_net
      set leaf_input [$leaf findITerm A]
    } else {
      $gate swapMaster [$db findMaster $macro_gate_cell]
      $gate setLocation [expr {$leaf_x - [[$gate getMaster] getWidth] / 2}] $leaf_y
      $gate setPlacementStatus PLACED
      set leaf_net [[$gate findITerm GCLK] getNet]
      set leaf_input [$gate findITerm CLK]
    }
    foreach iterm $members {
      $iterm connect $leaf_net
    }
    lappend sorted [list $x $y $leaf_input]
  }
  # west to east
  dict set macro_parts $subtree [list $source_name [lsort -integer -index 0 $sorted]]
  incr subtree
}

# Roots of one subtree for a cut after the first `cut` leaves: a root at the
# middle of each part, macro_root_drop south of its leaves.
proc build_macro_roots {subtree source_name sorted cut} {
  global db macro_root_cell macro_root_drop
  set block [ord::get_db_block]
  set roots {}
  foreach part [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] side {0 1} {
    if {![llength $part]} continue
    set sum_x 0
    set sum_y 0
    foreach leaf $part {
      incr sum_x [lindex $leaf 0]
      incr sum_y [lindex $leaf 1]
    }
    set root_x [expr {$sum_x / [llength $part]}]
    set root_y [expr {$sum_y / [llength $part] - [dbu $macro_root_drop]}]
    set root [place_cell [$db findMaster $macro_root_cell] clkmacro_${subtree}_root_$side $root_x $root_y]
    set trunk [clock_net clkmacro_${subtree}_trunk_$side]
    [$root findITerm A] connect [$block findNet $source_name]
    [$root findITerm Y] connect $trunk
    foreach leaf $part {
      [lindex $leaf 2] connect $trunk
    }
    lappend roots [list $root $root_x $root_y]
  }
  return $roots
}

proc remove_macro_roots {roots} {
  foreach entry $roots {
    set root [lindex $entry 0]
    set trunk [[$root findITerm Y] getNet]
    foreach iterm [$trunk getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $trunk
  }
}

# ----------------------------------------------------------------------------
# Offset of the macro subtree
# ----------------------------------------------------------------------------

# Mean clock arrival at the registers less the arrival at each macro clock
# pin, by corner, in the session's unit (ps), with the helpers that the SDC's
# port budgets use.
proc macro_offsets {} {
  set result {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    if {![dict size $means]} {
      continue
    }
    foreach pin [sta::all_registers -clock_pins] {
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
      }
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrivals $name]} {
        continue
      }
      dict for {corner time} [dict get $arrivals $name] {
        set offset [sta::time_sta_ui [expr {[dict get $means $corner] - $time}]]
        dict set result $corner mean [sta::time_sta_ui [dict get $means $corner]]
        if {![dict exists $result $corner min] || $offset < [dict get $result $corner min]} {
          dict set result $corner min $offset
        }
        if {![dict exists $result $corner max] || $offset > [dict get $result $corner max]} {
          dict set result $corner max $offset
        }
      }
    }
  }
  return $result
}

proc report_macro_offsets {offsets} {
  dict for {corner figures} $offsets {
    puts [format "cts: %s registers at %.1f ps, macros early by %.1f to %.1f ps" $corner \
            [dict get $figures mean] [dict get $figures min] [dict get $figures max]]
  }
}

source /opt/signoff/sdc.tcl

# The floor of the lead at FF on the placement, 6 ps over the
# specification's 42 ps for what routing and flat timing take off it, and
# the lead at SS that the delay buffers below trim to.
set macro_offset_ff_min [expr {[info exists ::env(CTS_MACRO_FF_MIN)] ? $::env(CTS_MACRO_FF_MIN) : 48.0}]
set macro_offset_ss_goal [expr {[info exists ::env(CTS_MACRO_SS_GOAL)] ? $::env(CTS_MACRO_SS_GOAL) : 70.0}]

# Each cut is timed on the placement. Of the cuts whose every macro keeps
# the floor at FF, the one with the least lead at SS is built, since that
# lead comes off the setup of the paths into the macros; where no cut keeps
# the floor, the one whose latest macro leads most.
set macro_roots {}
dict for {subtree entry} $macro_parts {
  lassign $entry source_name sorted
  set best {}
  for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
    set roots [build_macro_roots $subtree $source_name $sorted $cut]
    estimate_parasitics -placement
    set trial [macro_offsets]
    remove_macro_roots $roots
    if {![dict exists $trial FF]} {
      continue
    }
    set ff [dict get $trial FF min]
    set ss [dict get $trial SS max]
    puts [format "cts: subtree %d cut after %d of %d leaves, macros early by %.1f ps at FF, at most %.1f ps at SS" \
            $subtree $cut [llength $sorted] $ff $ss]
    set keeps [expr {$ff >= $macro_offset_ff_min}]
    if {![llength $best]
        || ($keeps && (![lindex $best 3] || $ss < [lindex $best 2]))
        || (!$keeps && ![lindex $best 3] && $ff > [lindex $best 1])} {
      set best [list $cut $ff $ss $keeps]
    }
  }
  set cut [expr {[llength $best] ? [lindex $best 0] : ([llength $sorted] + 1) / 2}]
  lappend macro_roots {*}[build_macro_roots $subtree $source_name $sorted $cut]
  puts [format "cts: macro subtree %d from %s, %d leaves, cut after %d%s" $subtree $source_name [llength $sorted] $cut \
          [expr {[llength $best] && ![lindex $best 3] ? ", below the floor of $macro_offset_ff_min ps at FF" : ""}]]
}
global_connect
cts_step macro_subtree
detailed_placement
cts_step macro_subtree_legal
estimate_parasitics -placement

set offsets [macro_offsets]
report_macro_offsets $offsets

# One delay buffer at a time ahead of each root, while the fast corner keeps
# its floor and the slow corner is over its target.
set delays 0
while {[llength $macro_roots] > 0 && [dict exists $offsets FF] && $delays < 8} {
  set ff_before [dict get $offsets FF min]
  set ss_before [dict get $offsets SS max]
  if {$ss_before <= $macro_offset_ss_goal} {
    break
  }
  foreach entry $macro_roots {
    lassign $entry root x y
    buffer_loads [list [$root findITerm A]] $macro_delay_cell [$root getName]_delay_$delays $x $y
  }
  detailed_placement
  estimate_parasitics -placement
  set trial [macro_offsets]
  if {[dict get $trial FF min] < $macro_offset_ff_min} {
    # one step too far: take the last delay out again
    foreach entry $macro_roots {
      set root [lindex $entry 0]
      set delay [$block findInst [$root getName]_delay_$delays]
      set input_net [[$delay findITerm A] getNet]
      set output_net [[$delay findITerm Y] getNet]
      [$root findITerm A] disconnect
      [$root findITerm A] connect $input_net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output_net
    }
    estimate_parasitics -placement
    break
  }
  set offsets $trial
  incr delays
}
set offsets [macro_offsets]
puts "cts: $delays delay buffers ahead of each macro root"
cts_step macro_delays
report_macro_offsets $offsets
write_db $out/6_1_tree.odb

# ============================================================================
# Repair
# ============================================================================

# Port budgets follow the tree, so the SDC is read again with the tree built.
# The scan enable is left free, so shift paths get hold repair as well.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports -quiet scan_en]
estimate_parasitics -placement

# The resizer leaves hold on a path from a port alone, since it puts no
# buffer on a port's own net, so every data port gets a buffer at its pin.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
cts_step port_buffers

# Every input pin's minimum delay counts from the mean arrival, and every
# shift path is a bare QN to SI hop, so hold takes several thousand buffers:
# the resizer's default cap of 20% of the instances is too low.
repair_design
cts_step repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
cts_step repair_setup
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 60
cts_step repair_hold
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
cts_step repair_setup_again

# ----------------------------------------------------------------------------
# Legalization and checkpoint
# ----------------------------------------------------------------------------

detailed_placement
cts_step legal
check_placement -verbose
global_connect
# mirroring follows in a session of its own (mirror.tcl)
write_db $out/6_2_repair.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports -quiet scan_en]
estimate_parasitics -placement
report_macro_offsets [macro_offsets]
report_clock_skew
report_clock_latency
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts [format "cts: %s setup worst %.1f ps, hold worst %.1f ps" $corner \
          [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
          [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay min_max -group_path_count 2 -format end
report_utilization cts
layout_stage_end
