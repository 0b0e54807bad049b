# ============================================================================
# place.tcl : global and detailed placement, spares and repair
# ============================================================================

set step $::env(PLACE_STEP)
read_db $::env(PLACE_IN)
source flow/layout_setup.tcl
layout_stage_begin place_$step

set block [ord::get_db_block]
read_sdc $::env(SDC_FUNC)
set_signal_layers

# ============================================================================
# Global placement
# ============================================================================

if {$step eq "global"} {
  # Timing-driven and routability-driven together. The target density leaves
  # the placer room to spread the crossbar and drain buses before the tree
  # and repair add their cells. One site of padding on each side keeps the
  # pin access of dense flop rows. The timing-driven repair drops cells out
  # of region groups, so the top, whose station regions need their groups
  # whole, is placed routability-driven only.
  set options [list -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
  if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend options -timing_driven
  }
  global_placement {*}$options

  # buffers from the timing-driven repair come without supply connections
  global_connect
  write_db $out/5_1_gplace.odb
  layout_stage_end
  exit
}

# ============================================================================
# Detailed placement
# ============================================================================

# ----------------------------------------------------------------------------
# ECO spare group (bank)
# ----------------------------------------------------------------------------

# The driver of the net merge_any, traced back through the buffers that
# placement added. Where synthesis did not keep the net, the register that
# captures the decision for the write stage stands in for it.
proc source_driver {net} {
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set inst [$output getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc merge_decision_drivers {} {
  set block [ord::get_db_block]
  set net [$block findNet merge_any]
  if {$net ne "NULL"} {
    return [list [source_driver $net]]
  }
  puts "place: net merge_any not kept, the spares go to write_alloc_reg"
  return [db_insts [get_cells -quiet write_alloc_reg]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The ECO vetoes a merge whose entry is picked in the same cycle, so its
# gates go next to the merge-decision driver. The spares' inputs are tied low
# and every spare is dont_touch, so repair and the tree leave them alone.
set spares {}
if {$level eq "wpq_bank"} {
  set anchors [merge_decision_drivers]
  if {[llength $anchors] == 0} {
    error "place: no driver of the merge decision found"
  }
  lassign [centroid $anchors] anchor_x anchor_y
  foreach anchor $anchors {
    puts [format "place: merge decision driver %s (%s)" [$anchor getName] [[$anchor getMaster] getName]]
  }

  # same threshold flavour as the driver
  regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $anchors 0] getMaster] getName] -> flavour
  set db [ord::get_db]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavour] eco_spare_tie]
  set tie_net [odb::dbNet_create $block eco_spare_tie_lo]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $anchor_x $anchor_y
  $tie setPlacementStatus PLACED
  lappend spares $tie

  set spare_types {XNOR2x1 XNOR2x1 XNOR2x1 XNOR2x1 NAND3x1 NAND3x1 NOR2x1 NOR2x1 NAND2x1 NAND2x1}
  set index 0
  foreach type $spare_types {
    set master [$db findMaster ${type}_ASAP7_75t_$flavour]
    set inst [odb::dbInst_create $block $master eco_spare_$index]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    # start on a small ring around the driver, legalized below
    set angle [expr {6.2832 * $index / [llength $spare_types]}]
    $inst setLocation [expr {$anchor_x + round([dbu 2.0] * cos($angle))}] \
                      [expr {$anchor_y + round([dbu 2.0] * sin($angle))}]
    $inst setPlacementStatus PLACED
    lappend spares $inst
    incr index
  }
  global_connect
  foreach inst $spares {
    set_dont_touch [get_cells [$inst getName]]
  }
  set_dont_touch [get_nets eco_spare_tie_lo]
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Repair buffers on nets that cross a partition start over the partition,
# so legalization may move them (in um) up to half a front-end height to the
# nearest channel.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {100 60}
optimize_mirroring
write_db $out/5_place.odb

# check_placement stops on a range error when the block has regions, so it
# runs once the database is written, on this session's copy with the
# regions taken out. The floorplan check holds the groups to their regions.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
  }
  odb::dbRegion_destroy $region
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $out/5_place.rpt w]
lassign [report_utilization place] core_area cell_area macro_area util
puts $report [format "level            %s" $level]
puts $report [format "core_area_um2    %.1f" $core_area]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "block_area_um2   %.1f" $macro_area]
puts $report [format "utilization_pct  %.1f" $util]

estimate_parasitics -placement
puts $report [format "setup_worst_ns   %.3f" [expr {1e9 * [sta::worst_slack_cmd max]}]]
puts $report [format "setup_tns_ns     %.3f" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
report_checks -path_delay max -group_path_count 3 -format end

if {[llength $spares] > 0} {
  # setup slack into the merge decision, which the ECO's veto needs
  set net [$block findNet merge_any]
  if {$net ne "NULL"} {
    set paths [find_timing_paths -through [get_nets merge_any] -path_delay max]
  } else {
    set paths [find_timing_paths -to [get_pins {write_alloc_reg/D cr_merge*_reg/D}] -path_delay max]
  }
  set merge_slack [expr {1e9 * [[lindex $paths 0] slack]}]
  puts $report [format "merge_slack_ns   %.3f" $merge_slack]

  set anchors [merge_decision_drivers]
  foreach inst $spares {
    lassign [centre $inst] x y
    set distance 0.0
    foreach anchor $anchors {
      lassign [centre $anchor] ax ay
      set distance [expr {max($distance, [um [expr {hypot($x - $ax, $y - $ay)}]])}]
    }
    puts $report [format "spare %-14s %-22s %5.2f um" [$inst getName] [[$inst getMaster] getName] $distance]
  }
}

# Global routing gives the overflow estimate. Its guides are not kept. The
# clock, reset and scan-enable nets are still unbuffered here and get their
# trees later, so nets of over 500 pins are left out.
tee -variable route_log [list global_route -allow_congestion -verbose -skip_large_fanout_nets 500 \
                           -congestion_report_file $out/5_place_congestion.rpt]
if {[regexp {\nTotal\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log \
       -> resource demand usage max_h max_v overflow]} {
  puts $report [format "route_usage_pct  %.2f" $usage]
  puts $report [format "route_overflow   %d" $overflow]
} else {
  puts $report "route_overflow   unread"
}
close $report

set report [open $out/5_place.rpt]
puts [read $report]
close $report
layout_stage_end
