# ============================================================================
# clock_tree_top.tcl : clk_core trunk, channel taps and balance
# ============================================================================

# cells
set core_clock    clk_core
set trunk_master  BUFx16f_ASAP7_75t_L
set tap_master    BUFx12f_ASAP7_75t_L
set delay_master  BUFx2_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_cells   {}
if {[$db findMaster $trunk_master] eq "NULL"} {
  set trunk_master $tap_master
}

# ============================================================================
# Helpers
# ============================================================================

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# A cell placed in a station region must join the region's group, or
# legalization moves it out again.
proc region_group {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# lower left corner of the nearest row site
proc nearest_site {master x y} {
  set best {}
  set best_distance ""
  set width [$master getWidth]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x0 [$box xMin]
    set x1 [expr {[$box xMax] - $width}]
    if {$x1 < $x0} {
      continue
    }
    set sx [expr {min(max($x - $width / 2, $x0), $x1)}]
    set sx [expr {$x0 + ($sx - $x0) / $site * $site}]
    set d [expr {abs($sx + $width / 2 - $x) + abs([$box yMin] - $y)}]
    if {$best_distance eq "" || $d < $best_distance} {
      set best_distance $d
      set best [list $sx [$box yMin]]
    }
  }
  return $best
}

# buffer at x y driving a new clock net of its own name
proc place_clock_buffer {master_name name x y} {
  global trunk_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  lassign [nearest_site $master $x $y] sx sy
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $sx $sy
  $inst setPlacementStatus PLACED
  set group [region_group [expr {$sx + [$master getWidth] / 2}] $sy]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend trunk_cells $inst
  return $inst
}

# sink that passes the clock on
proc is_clock_gate {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      set pin [sta_pin $other]
      if {$pin ne "" && [sta::is_clock $pin]} {
        return 1
      }
    }
  }
  return 0
}

proc gated_net {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ============================================================================
# Partition latency from the views
# ============================================================================

# The clock-tree paths that write_timing_model gives a partition's clock pin
# bound the late arrival at SS of its sinks behind the pin. The maximum is
# taken, because the bank's minimum is its early macro subtree and the top
# talks to flops. A view written with an ideal clock has a minimum of 0 and
# nothing to go by, and the planned 280 ps stands in for it.
set planned_latency 280.0

proc view_clock_pin {master pin_name} {
  global block_libs
  foreach file $block_libs {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp [string map [list NAME $master] {cell\s*\(\s*"?NAME"?\s*\)}] $text]} {
      continue
    }
    set prefix ""
    regexp {time_unit\s*:\s*"1([munp]?)s"} $text -> prefix
    set scale [dict get {m 1e9 u 1e6 n 1e3 p 1.0 {} 1e12} $prefix]
    if {![regexp -indices [string map [list NAME $pin_name] {pin\s*\(\s*"?NAME"?\s*\)\s*\x7b}] $text found]} {
      continue
    }
    set text [string range $text [lindex $found 0] end]
    if {[regexp -indices {\n\s*pin\s*\(} [string range $text 1 end] next]} {
      set text [string range $text 0 [lindex $next 0]]
    }
    set result {}
    foreach side {min max} {
      set pattern {timing_type\s*:\s*SIDE_clock_tree_path\s*;[^\x7d]*cell_rise[^\x7b]*\x7b}
      append pattern {\s*values\s*\(\s*"([-0-9.eE+]+)"}
      if {[regexp [string map [list SIDE $side] $pattern] $text -> value]} {
        dict set result $side [expr {$value * $scale}]
      }
    }
    return $result
  }
  return {}
}

set block_pins {}
set port [$block findBTerm $core_clock]
set port_net [$port getNet]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set pin_name [[$iterm getMTerm] getName]
  set view [view_clock_pin $master_name $pin_name]
  if {[dict exists $view min] && [dict exists $view max] && [dict get $view min] > 0} {
    set latency [dict get $view max]
    set origin view
  } else {
    set latency $planned_latency
    set origin planned
  }
  set port_cell [sta::find_liberty_cell $master_name]
  set load [sta::liberty_port_property [$port_cell find_liberty_port $pin_name] capacitance]
  dict set block_pins [$inst getName] [dict create iterm $iterm latency $latency load $load]
  set span none
  if {[dict exists $view max]} {
    set span [format "%.1f to %.1f ps" [dict get $view min] [dict get $view max]]
  }
  puts [format "clock_tree_top: %s/%s view %s, %.1f ps taken (%s), pin %.1f fF" \
          [$inst getName] $pin_name $span $latency $origin $load]
}

# ============================================================================
# Trunk
# ============================================================================

# ----------------------------------------------------------------------------
# Channels across the centre line
# ----------------------------------------------------------------------------

# bands between the stacked partitions, north to south, north strip first
lassign [box_centre [[lindex [$port getBPins] 0] getBBox]] centre_x port_y
set spans {}
foreach inst [block_insts] {
  set box [$inst getBBox]
  if {[$box xMin] <= $centre_x && $centre_x <= [$box xMax]} {
    lappend spans [list [$box yMin] [$box yMax] [$inst getName]]
  }
}
set core [$block getCoreArea]
set channels {}
set upper [$core yMax]
set north_name ""
foreach span [lsort -integer -decreasing -index 0 $spans] {
  lassign $span y0 y1 name
  if {$upper - $y1 > [dbu 1.0]} {
    lappend channels [dict create y0 $y1 y1 $upper north $north_name south $name]
  }
  set upper $y0
  set north_name $name
}

proc nearest_channel {y} {
  global channels
  set best ""
  set best_distance ""
  foreach channel $channels {
    set d [expr {max([dict get $channel y0] - $y, $y - [dict get $channel y1], 0)}]
    if {$best_distance eq "" || $d < $best_distance} {
      set best_distance $d
      set best $channel
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Root and hubs
# ----------------------------------------------------------------------------

# The root at the port drives a hub in the channel north of the front end,
# which drives a hub in the channel south of it. The outer channels are fed
# from the nearer hub, so every partition pin is at most three trunk
# buffers and its tap from the port.
set frontend [lindex [db_insts [get_cells -filter "ref_name == wpq_frontend"]] 0]
set hubs {}
foreach channel $channels {
  set y [expr {([dict get $channel y0] + [dict get $channel y1]) / 2}]
  if {[dict get $channel south] eq [$frontend getName]} {
    dict set hubs north [place_clock_buffer $trunk_master ${core_clock}_hub_north $centre_x $y]
  } elseif {[dict get $channel north] eq [$frontend getName]} {
    dict set hubs south [place_clock_buffer $trunk_master ${core_clock}_hub_south $centre_x $y]
  }
}
if {[dict size $hubs] != 2} {
  error "clock_tree_top: no channel on both sides of [$frontend getName]"
}
set root [place_clock_buffer $trunk_master ${core_clock}_root $centre_x $port_y]
$port_net setSigType CLOCK
[$root findITerm A] connect $port_net
[[dict get $hubs north] findITerm A] connect [output_net $root]
[[dict get $hubs south] findITerm A] connect [output_net [dict get $hubs north]]
set trunk [list $root [dict get $hubs north] [dict get $hubs south]]

proc nearest_trunk {at} {
  global trunk
  set best ""
  foreach buffer $trunk {
    set d [distance [box_centre [$buffer getBBox]] $at]
    if {$best eq "" || $d < $best_distance} {
      set best $buffer
      set best_distance $d
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------------

# One tap a partition, in the channel at its pin, sized to the view's pin
# load (max_capacitance at SS, fF). A view written before the partition's
# tree still carries its whole clock net.
set tap_sizes {BUFx12f_ASAP7_75t_L 368 BUFx16f_ASAP7_75t_L 737 BUFx24_ASAP7_75t_L 1474}

dict for {name pin} $block_pins {
  set iterm [dict get $pin iterm]
  lassign [box_centre [$iterm getBBox]] x y
  set channel [nearest_channel $y]
  set y [expr {min(max($y, [dict get $channel y0]), [dict get $channel y1])}]
  set master [lindex $tap_sizes end-1]
  foreach {size reach} $tap_sizes {
    if {[dict get $pin load] <= $reach} {
      set master $size
      break
    }
  }
  set tap [place_clock_buffer $master ${core_clock}_tap_$name $x $y]
  [$tap findITerm A] connect [output_net [nearest_trunk [list $x $y]]]
  move_loads [list $iterm] [output_net $tap]
  dict set block_pins $name tap $tap
}

# ----------------------------------------------------------------------------
# Branches and taps of the top's own sinks
# ----------------------------------------------------------------------------

# The top's sinks are grouped by station region, or by channel outside the
# regions, and split into clock gates and plain registers, because the tree
# builder does not balance gated branches against plain ones. Each group
# has a tap beside its nearest trunk buffer, and the taps of one kind there
# hang on one branch buffer, which takes the delay they all need. The tap
# drives the wire into its region itself, because the regions and the
# channel corners beside them are full and delay buffers there would move.
set zones {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $root} {
    continue
  }
  lassign [box_centre [$iterm getBBox]] x y
  set group [region_group $x $y]
  if {$group ne "NULL"} {
    set zone [$group getName]
  } else {
    set zone channel_[lsearch -exact $channels [nearest_channel $y]]
  }
  set kind [expr {[is_clock_gate $iterm] ? "gates" : "registers"}]
  dict lappend zones ${zone}_$kind $iterm
}

set branches {}
set top_taps {}
dict for {name iterms} $zones {
  set kind [lindex [split $name _] end]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [box_centre [$iterm getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  set source [nearest_trunk [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  lassign [box_centre [$source getBBox]] sx sy
  set branch_name [$source getName]_$kind
  if {![dict exists $branches $branch_name]} {
    set branch [place_clock_buffer $tap_master $branch_name $sx $sy]
    [$branch findITerm A] connect [output_net $source]
    dict set branches $branch_name $branch
  }
  set branch [dict get $branches $branch_name]

  set tap [place_clock_buffer $tap_master ${core_clock}_tap_$name $sx $sy]
  [$tap findITerm A] connect [output_net $branch]
  move_loads $iterms [output_net $tap]

  # registers of the group, and of each gate
  set gates {}
  set registers {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {$kind eq "gates"} {
      set loads {}
      foreach load [[gated_net $inst] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [[$load getInst] getName]
        }
      }
      dict set gates [$inst getName] [dict create iterm $iterm loads $loads]
    } else {
      lappend registers [$inst getName]
    }
  }
  dict set top_taps $name [dict create tap $tap branch $branch_name gates $gates registers $registers]
  puts [format "clock_tree_top: tap %s, %d sinks, from %s" $name $count [$branch getName]]
}

# ============================================================================
# Trees below the taps
# ============================================================================

# Only listed nets get a tree, so the trunk stays as placed. Gated nets must
# be listed as well, or they stay unbuffered. The other clocks get their
# usual trees from their ports.
set tree_nets {}
dict for {name entry} $top_taps {
  lappend tree_nets [[output_net [dict get $entry tap]] getName]
  foreach gate [dict keys [dict get $entry gates]] {
    lappend tree_nets [[gated_net [$block findInst $gate]] getName]
  }
}
foreach clock [all_clocks] {
  if {[get_name $clock] eq $core_clock} {
    continue
  }
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_clock_gate $iterm]} {
        lappend tree_nets [[gated_net [$iterm getInst]] getName]
      }
    }
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# The tree builder moves the driver of a listed net to the middle of its
# sinks unless it is fixed, which would pull the taps off their branches
# and the clock gates out of their regions.
set drivers {}
foreach name $tree_nets {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    dict set drivers $inst [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}
# The subtrees' root nets get no double-spacing rule. A router session that
# reads their routed wires again applies the rule to the pin-access wires
# beside the M1 and M2 rails as well, which the session that drew them had
# not, and left 296 spacing markers that it could not clear (run 15).
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none
dict for {inst status} $drivers {
  $inst setPlacementStatus $status
}

# New buffers over a partition or outside the core go to the nearest row
# first, since legalization alone can take them into a region.
set partition_boxes {}
foreach inst [block_insts] {
  lappend partition_boxes [$inst getBBox]
}
set tree_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr tree_cells
  lassign [box_centre [$inst getBBox]] x y
  set off_rows [expr {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]}]
  foreach box $partition_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set off_rows 1
    }
  }
  if {$off_rows} {
    $inst setLocation {*}[nearest_site [$inst getMaster] $x $y]
    lassign [box_centre [$inst getBBox]] x y
  }
  set group [region_group $x $y]
  if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Balance
# ============================================================================

# Every register is to be clocked at one late arrival T at SS. A partition's
# latest flops lie its view latency behind its pin, so the pin is due at T
# less that latency. T is the latest figure as built, and delay buffers
# bring the rest up to it: ahead of a branch for what all of its taps need,
# ahead of a tap for its own share, and ahead of a clock gate for the spread
# among the gates of one tap.

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# late arrival (ps) of a rising clock
proc late_arrival {pin {corner SS}} {
  global core_clock
  set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set key [list $core_clock $corner rise]
  return [expr {[dict exists $arrivals $key] ? [sta::time_sta_ui [dict get $arrivals $key]] : ""}]
}

# top registers on the core clock by cell name, partitions and gates left out
proc register_arrivals {{corner SS}} {
  set result {}
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} {
      continue
    }
    set arrival [late_arrival $pin $corner]
    if {$arrival ne ""} {
      dict set result [$inst getName] $arrival
    }
  }
  return $result
}

proc mean_of {arrivals names} {
  set sum 0.0
  set count 0
  foreach name $names {
    if {[dict exists $arrivals $name]} {
      set sum [expr {$sum + [dict get $arrivals $name]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Padding points: the sink that the delay buffers sit ahead of, the cell
# they are placed at, and the parent point. Leaves carry a figure.
set points {}
dict for {name pin} $block_pins {
  set tap [dict get $pin tap]
  dict set points pin:$name [dict create iterm [$tap findITerm A] at $tap parent ""]
}
dict for {name branch} $branches {
  dict set points branch:$name [dict create iterm [$branch findITerm A] at $branch parent ""]
}
dict for {name entry} $top_taps {
  set tap [dict get $entry tap]
  dict set points tap:$name [dict create iterm [$tap findITerm A] at $tap \
                               parent branch:[dict get $entry branch]]
  dict for {gate gate_entry} [dict get $entry gates] {
    dict set points gate:$gate [dict create iterm [dict get $gate_entry iterm] at [$block findInst $gate] \
                                  parent tap:$name]
  }
}

# partition flops through their pin, a tap's registers, a gate's registers
proc leaf_figures {} {
  global block_pins top_taps
  set arrivals [register_arrivals]
  set figures {}
  dict for {name pin} $block_pins {
    dict set figures pin:$name \
      [expr {[late_arrival [sta_pin [dict get $pin iterm]]] + [dict get $pin latency]}]
  }
  dict for {name entry} $top_taps {
    if {[llength [dict get $entry registers]]} {
      dict set figures tap:$name [mean_of $arrivals [dict get $entry registers]]
    }
    dict for {gate gate_entry} [dict get $entry gates] {
      dict set figures gate:$gate [mean_of $arrivals [dict get $gate_entry loads]]
    }
  }
  return $figures
}

# least delay still wanted by any leaf below each point
proc wanted_below {figures target} {
  global points
  set wanted {}
  dict for {leaf figure} $figures {
    if {$figure eq ""} {
      continue
    }
    set point $leaf
    set need [expr {$target - $figure}]
    while {$point ne ""} {
      if {![dict exists $wanted $point] || $need < [dict get $wanted $point]} {
        dict set wanted $point $need
      }
      set point [dict get $points $point parent]
    }
  }
  return $wanted
}

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------

# chain ahead of a sink, the buffer driving it first
proc delays_ahead {iterm} {
  global core_clock
  set chain {}
  set sink $iterm
  while {1} {
    set driver [[$sink getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${core_clock}_delay_* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set sink [[$driver getInst] findITerm A]
  }
}

# delay of one buffer of the chain as measured, else a first guess
proc delay_step {iterm} {
  set chain [delays_ahead $iterm]
  if {![llength $chain]} {
    return 20.0
  }
  set start [late_arrival [sta_pin [[lindex $chain end] findITerm A]]]
  set end [late_arrival [sta_pin $iterm]]
  return [expr {max(5.0, ($end - $start) / [llength $chain])}]
}

set delay_count 0
proc add_delay {iterm at} {
  global delay_master delay_count core_clock trunk_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_master]
  set name ${core_clock}_delay_$delay_count
  incr delay_count
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$at getLocation]
  $buffer setPlacementStatus PLACED
  if {[$at getGroup] ne "NULL"} {
    [$at getGroup] addInst $buffer
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lappend trunk_cells $buffer
}

proc remove_delay {iterm} {
  global trunk_cells
  set chain [delays_ahead $iterm]
  if {![llength $chain]} {
    return 0
  }
  set buffer [lindex $chain 0]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect [[$buffer findITerm A] getNet]
  set index [lsearch -exact $trunk_cells $buffer]
  set trunk_cells [lreplace $trunk_cells $index $index]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return 1
}

# ----------------------------------------------------------------------------
# Target and rounds
# ----------------------------------------------------------------------------

set figures [leaf_figures]
set target ""
dict for {leaf figure} $figures {
  if {$figure ne "" && ($target eq "" || $figure > $target)} {
    set target $figure
    set latest $leaf
  }
}
puts [format "clock_tree_top: target %.1f ps late at SS, set by %s" $target $latest]

# Each round walks the points from the trunk down. A point takes what is
# still wanted below it less what its parents took, in whole buffers of its
# own measured step, so a surplus that a parent cannot give back falls to
# its children. A buffer comes out only for a surplus of 0.7 steps, which
# keeps a figure near the half step from swinging between rounds.
for {set round 1} {$round <= 6} {incr round} {
  set wanted [wanted_below $figures $target]
  set steps {}
  dict for {point entry} $points {
    dict set steps $point [delay_step [dict get $entry iterm]]
  }
  set taken {}
  set changed 0
  dict for {point entry} $points {
    if {![dict exists $wanted $point]} {
      continue
    }
    set parent [dict get $entry parent]
    set above [expr {$parent eq "" ? 0.0 : [dict get $taken $parent]}]
    set step [dict get $steps $point]
    set iterm [dict get $entry iterm]
    set share [expr {([dict get $wanted $point] - $above) / $step}]
    set count [expr {$share >= 0 ? int($share + 0.5) : -int(-$share + 0.3)}]
    for {set i 0} {$i < $count} {incr i} {
      add_delay $iterm [dict get $entry at]
    }
    if {$count < 0} {
      for {set i 0} {$i < -$count && [remove_delay $iterm]} {incr i} {}
      set count [expr {-$i}]
    }
    dict set taken $point [expr {$above + $count * $step}]
    incr changed [expr {abs($count)}]
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set figures [leaf_figures]
  puts "clock_tree_top: balance round $round, $changed delay buffers added or removed"
}

# ============================================================================
# Summary
# ============================================================================

# late arrival at SS, as the insertion limit counts it, and at FF
dict for {name pin} $block_pins {
  set pin_sta [sta_pin [dict get $pin iterm]]
  set arrival [late_arrival $pin_sta]
  puts [format "clock_tree_top: %-22s %6.1f ps (FF %5.1f), its flops by %6.1f ps" \
          $name/[[[dict get $pin iterm] getMTerm] getName] $arrival [late_arrival $pin_sta FF] \
          [expr {$arrival + [dict get $pin latency]}]]
}
foreach corner {SS FF} {
  set values [dict values [register_arrivals $corner]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "clock_tree_top: top registers at %s %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps, %d cells" \
          $corner $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}] [llength $values]]
}
set delays 0
foreach inst $trunk_cells {
  if {[string match ${core_clock}_delay_* [$inst getName]]} {
    incr delays
  }
}
puts [format "clock_tree_top: %d trunk, branch and tap buffers, %d delay buffers, %d cells in the trees" \
        [expr {[llength $trunk_cells] - $delays}] $delays $tree_cells]

# ============================================================================
# Ahead of repair
# ============================================================================

# The station groups have done their work once the cells are placed. Hold
# repair adds several thousand buffers there, which the legalizer cannot fit
# inside the groups' regions, so the regions are taken out for the stages
# that follow.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
  }
  odb::dbRegion_destroy $region
}

# Input-port and shift hold at the top needs 60 to 75 ps a path, so the
# delay cells, which the platform's xp pattern bars, serve the hold repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
