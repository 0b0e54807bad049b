# ============================================================================
# eco_bank_patch.tcl : functional patch placed and routed on the bank
# ============================================================================

# Slow views for setup and fast ones for hold, as in the other ECO stages.
define_corners SS FF
read_db $::env(PATCH_IN)
rename read_liberty read_liberty_corner
proc read_liberty {args} {
  read_liberty_corner -corner SS {*}$args
}
source flow/layout_setup.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty
foreach lib [concat $::env(BC_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner FF $lib
}

set step  $::env(PATCH_STEP)
set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Helpers
# ============================================================================

proc report_slack {tag} {
  foreach corner {SS FF} {
    puts [format "eco_patch: %s %s setup worst %.1f ps, hold worst %.1f ps" $tag $corner \
            [worst_slack $corner max] [worst_slack $corner min]]
  }
}

proc worst_slack {corner kind} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
}

proc read_names {path} {
  set channel [open $path]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}

proc write_names {path names} {
  set channel [open $path w]
  puts $channel [join $names "\n"]
  close $channel
}

# die, core, pin shapes and macro places, which the patch must not change
proc frame {} {
  set block [ord::get_db_block]
  set result [list [[$block getDieArea] ll] [[$block getDieArea] ur] [[$block getCoreArea] ll] [[$block getCoreArea] ur]]
  foreach bterm [lsort -command by_name [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend result [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach inst [lsort -command by_name [block_insts]] {
    lappend result [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
  }
  return $result
}

proc places {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $result
}

# Old cells keep their places, and their statuses come back after locking.
proc check_old_cells {places moving} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict exists $moving $name]} {
      continue
    }
    lassign [dict get $places $name] location status
    if {[$inst getLocation] ne $location} {
      incr moved
    }
    $inst setPlacementStatus $status
  }
  if {$moved > 0} {
    error "eco_patch: $moved old cells moved"
  }
}

# old cells that left their places, resized ones that legalization moved
proc moved_old_cells {places names} {
  set block [ord::get_db_block]
  set moved {}
  foreach name $names {
    if {[dict exists $places $name] && [[$block findInst $name] getLocation] ne [lindex [dict get $places $name] 0]} {
      lappend moved $name
    }
  }
  return $moved
}

# Every other cell is locked, so legalization moves only the given ones.
proc legalize {moving} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc take_up_wires {nets} {
  foreach net $nets {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc cell_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [unique_by_id $nets]
}

# ----------------------------------------------------------------------------
# Repair limited to the patch
# ----------------------------------------------------------------------------

# The repair may change what the patch touches, and nothing else: the new
# cells and nets, and in the second round the old cells on paths into the
# patch, which only change their threshold voltage, so that they keep their
# footprint and place. Registers, clock gates and macros stay free, as a
# buffer on a new net moves their pins, and the dont-use list keeps them
# from being resized.
proc storage {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]}]
}

proc hold_all_but {cells nets} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] && ![storage $inst]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# old logic cells on paths into the given cells, up to the registers
proc fan_in {names} {
  set block [ord::get_db_block]
  set cone {}
  set work [dict keys $names]
  while {[llength $work] > 0} {
    set inst [$block findInst [lindex $work end]]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach driver [$net getITerms] {
        set other [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $cone [$other getName]] || [dict exists $names [$other getName]]
            || [storage $other]} {
          continue
        }
        dict set cone [$other getName] 1
        lappend work [$other getName]
      }
    }
  }
  return $cone
}

# Returns the new cells, repair buffers included, and the old cells that
# changed their threshold voltage. On a routed database the resizer cannot
# rebuild a routed net's tree from the incremental global route (RSZ-0074),
# so repair there only sizes cells.
proc repair_patch {new_cells margin {buffering 1}} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set free_cells {}
  set free_nets {}
  foreach name $new_cells {
    dict set free_cells $name 1
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set nets_before {}
  foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
  }

  # round 1: the patch alone
  set held [hold_all_but $free_cells $free_nets]
  repair_design
  if {[worst_slack SS max] < $margin} {
    set options [expr {$buffering ? {} : {-skip_buffering}}]
    repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$options
  }
  release $held
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      dict set free_cells [$inst getName] 1
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]]} {
      dict set free_nets [$net getName] 1
    }
  }

  # round 2: threshold voltage of the old cells that feed the patch
  if {[worst_slack SS max] < $margin} {
    set cone [fan_in $free_cells]
    puts "eco_patch: [dict size $cone] old cells on paths into the patch"
    set held [hold_all_but [dict merge $free_cells $cone] $free_nets]
    repair_timing -setup -setup_margin $margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    release $held
  }

  # hold on the new cells
  if {[worst_slack FF min] < 0} {
    set held [hold_all_but $free_cells $free_nets]
    repair_timing -hold -hold_margin 0 -max_buffer_percent 1
    release $held
  }

  set new {}
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict exists $free_cells $name]} {
      lappend new $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend swapped $name
    }
  }
  return [list $new $swapped]
}

# ----------------------------------------------------------------------------
# Tap buffers that timing does not need
# ----------------------------------------------------------------------------

# The patch's loads go back onto an old net, and its tap buffer out, where
# the net's driver still has the margin of setup slack with them on
# placement parasitics and no pin of the net reads over the slew bound
# below. Every candidate is taken out at once and the
# parasitics estimated again; a tap whose driver then reads less than the
# margin, or whose net has a pin over that bound, goes back in, and the
# rounds repeat until none does. Taking a tap
# out loads only its driver, whose slack covers every path through it, and
# putting one back only speeds paths, so the rounds end. Returns the names
# of the taps taken out and of their output nets, which are deleted.
proc driver_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} {
        error "eco_patch: no setup slack at [[$iterm getInst] getName]"
      }
      return $slack
    }
  }
  error "eco_patch: net [$net getName] has no driver"
}

proc tap_connect {tap in} {
  set inst [dict get $tap inst]
  set out [dict get $tap out]
  if {$in} {
    foreach iterm [dict get $tap loads] {
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm A] connect [dict get $tap net]
    [$inst findITerm Y] connect $out
  } else {
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    foreach iterm [dict get $tap loads] {
      $iterm disconnect
      $iterm connect [dict get $tap net]
    }
  }
}

# Slew at a pin of a tap's old net, the most of its corners, in ps. A tap
# also stays where the patch's loads back on the old net would take a pin of
# it past 230 ps on placement parasitics. With taps pruned on setup alone,
# the old flop in_first_reg drove its net and a patch cell at 351.6 ps at SS
# routed, against the Liberty's 320 ps, where placement parasitics read
# 266.5 ps (run 31); 230 ps is that limit less 5% at the same ratio.
set tap_slew_limit_ps 230.0
proc net_slew_over {net {limit_ps ""}} {
  global tap_slew_limit_ps
  if {$limit_ps eq ""} {
    set limit_ps $tap_slew_limit_ps
  }
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit_ps} {
      return 1
    }
  }
  return 0
}

# On the routed wires, an old cell that drives a net of the patch's (a net
# whose connections the patch changed) with a pin over the slew limit less
# 10% (288 ps) takes the next drive of its cell in place. The resizer holds
# old cells, and on the mended bank's ECO the flop in_first_reg (SDFHx1)
# drove its net at 321.6 ps at SS against 320 ps even with its tap buffer
# kept (run 31). Returns the names of the cells that changed.
proc upsize_slow_drivers {net_names} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set upsized {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![net_slew_over $net 288.0]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*x)(\d+)(_ASAP7_75t_[A-Z]+)$} $master -> base size tail]} {
        continue
      }
      set bigger [$db findMaster $base[expr {$size + 1}]$tail]
      if {$bigger eq "NULL"} {
        continue
      }
      $inst swapMaster $bigger
      lappend upsized [$inst getName]
      puts "eco_patch: [$inst getName] drives $name over 288 ps of slew, $master now [$bigger getName]"
    }
  }
  return $upsized
}

proc prune_taps {margin} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match eco_tap_* [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    dict set taps [$inst getName] [dict create inst $inst net [[$inst findITerm A] getNet] out $out \
                                     loads [lsearch -all -inline -not [$out getITerms] [$inst findITerm Y]]]
  }
  set out_taps {}
  dict for {name tap} $taps {
    if {[driver_slack [dict get $tap net]] >= $margin} {
      tap_connect $tap 0
      dict set out_taps $name 1
    }
  }
  puts "eco_patch: [dict size $taps] tap buffers, [dict size $out_taps] with the margin at their driver taken out"
  set round 0
  while {1} {
    estimate_parasitics -placement
    set back {}
    foreach name [dict keys $out_taps] {
      set net [dict get $taps $name net]
      if {[driver_slack $net] < $margin || [net_slew_over $net]} {
        lappend back $name
      }
    }
    incr round
    puts "eco_patch: round $round, [llength $back] tap buffers back in"
    if {[llength $back] == 0} {
      break
    }
    foreach name $back {
      tap_connect [dict get $taps $name] 1
      dict unset out_taps $name
    }
  }
  set names {}
  foreach name [dict keys $out_taps] {
    set tap [dict get $taps $name]
    lappend names $name [[dict get $tap out] getName]
    odb::dbInst_destroy [dict get $tap inst]
    odb::dbNet_destroy [dict get $tap out]
  }
  puts "eco_patch: [dict size $out_taps] tap buffers taken out, [expr {[dict size $taps] - [dict size $out_taps]}] kept"
  return $names
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Every other signal net's wires go as well, and the router draws them all
# again from the guides, as in the frozen ECO stage. A session that routed
# only the patch's nets among another session's wires stopped on a scan
# enable pin without an access point (DRT-1231), and routing that net again
# left 1,891 markers (run 18). Returns the router markers.
proc route_patch {report} {
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  puts "eco_patch: wires of $nets more nets taken up, every signal net is routed again"
  route_detailed $report
  set markers 0
  if {[file exists $report]} {
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "eco_patch: $markers router violations"
  return $markers
}

# ============================================================================
# Timing of the finished layout
# ============================================================================

if {$step eq "timing"} {
  layout_stage_begin eco_patch_timing
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  foreach corner {SS FF} {
    read_spef -corner $corner $out/final.spef
  }
  report_slack final
  report_checks -path_delay max -fields {fanout cap slew} -digits 1
  report_checks -path_delay min_max -group_path_count 4 -format end
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  layout_stage_end
  exit
}

# ============================================================================
# Parasitics of the first route
# ============================================================================

# As in the frozen ECO stage, the repair on the routed wires reads this SPEF
# from a session of its own, because a detailed route after an extraction
# in the same session failed.
if {$step eq "extract"} {
  layout_stage_begin eco_patch_extract
  puts "eco_patch: [rename_nets_apart] nets renamed apart from instances"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  file delete -force $out/7_1_patch.spef
  write_spef $out/7_1_patch.spef
  if {![file exists $out/7_1_patch.spef]} {
    error "eco_patch: no parasitics were extracted"
  }
  layout_stage_end
  exit
}

set_signal_layers
set_thread_count $::env(ROUTE_THREADS)
set frame_before [frame]

# ============================================================================
# Repair on the extracted parasitics
# ============================================================================

if {$step eq "repair"} {
  layout_stage_begin eco_patch_repair
  puts "eco_patch: [rename_nets_apart] nets renamed apart from instances"
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  foreach corner {SS FF} {
    read_spef -corner $corner $out/7_1_patch.spef
  }
  report_slack routed
  set new_cells [read_names $out/7_1_patch_cells.txt]
  set touched [read_names $out/7_1_patch_nets.txt]
  set swapped [read_names $out/7_1_patch_swapped.txt]
  set margin $::env(PATCH_ROUTED_MARGIN)
  set upsized [upsize_slow_drivers $touched]

  if {[worst_slack SS max] < $margin || [llength $upsized]} {
    set start [places]
    global_route -start_incremental
    lassign [repair_patch $new_cells $margin 0] new_cells swapped_now
    set swapped_now [lsort -unique [concat $swapped_now $upsized]]
    set moving {}
    foreach name [concat $new_cells $swapped_now] {
      dict set moving $name 1
    }
    legalize $moving
    check_old_cells $start $moving
    write_names $out/7_patch_moved.txt [moved_old_cells $start $swapped_now]
    set nets [cell_nets [concat $new_cells $swapped_now]]
    take_up_wires $nets
    global_route -end_incremental
    if {[route_patch $out/7_patch_drc.rpt] > 0} {
      error "eco_patch: router violations remain"
    }
    set touched [lsort -unique [concat $touched [lmap net $nets {$net getName}]]]
    set swapped [lsort -unique [concat $swapped $swapped_now]]
  } else {
    file copy -force $out/7_1_patch_drc.rpt $out/7_patch_drc.rpt
    write_names $out/7_patch_moved.txt {}
  }

  if {[frame] ne $frame_before} {
    error "eco_patch: the outline, a pin or a macro changed"
  }
  # the patch's cells and the tap buffers that the global step kept
  set patch_cells [llength [lmap name [read_names $out/7_1_patch_added.txt] {
    expr {[$block findInst $name] eq "NULL" ? [continue] : $name}
  }]]
  puts "eco_patch: $patch_cells cells of the patch, [expr {[llength $new_cells] - $patch_cells}] added by the repair"
  puts "eco_patch: [llength $swapped] old cells changed threshold voltage in place"
  puts "eco_patch: [llength $touched] nets with changed connections"
  write_db $out/7_patch.odb
  layout_stage_end
  exit
}

# ============================================================================
# Global route, repair and detailed route of the placed patch
# ============================================================================

# The repair here times placement parasitics. On the patched database the
# global route's parasitics leave the clock nets' wires out (every stage of
# the tree reads about 22 ps), so a repair on them timed the flops 130 ps
# early and met paths that the routed patch missed by 125 ps. Placement
# parasitics read the launching flop's clock at 321.8 ps against 293.5 ps
# routed, and the frozen bank's worst path 20 ps faster than routed.
if {$step eq "global"} {
  layout_stage_begin eco_patch_global
  set frozen_places [places]
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set margin $::env(PATCH_SETUP_MARGIN)

  # tap buffers that the old drivers do not need
  estimate_parasitics -placement
  report_slack "placement parasitics, every tap buffer"
  set pruned {}
  foreach name [prune_taps $margin] {
    dict set pruned $name 1
  }
  set added {}
  foreach name [read_names $out/7_1_patch_added.txt] {
    if {![dict exists $pruned $name]} {
      lappend added [$block findInst $name]
    }
  }
  set touched {}
  foreach name [read_names $out/7_0_patch_nets.txt] {
    if {![dict exists $pruned $name]} {
      lappend touched [$block findNet $name]
    }
  }
  global_route

  # repair on placement parasitics

  estimate_parasitics -placement
  report_slack "placement parasitics"
  report_checks -path_delay max -fields {fanout cap slew} -digits 1

  set new_cells [lmap inst $added {$inst getName}]
  set swapped {}
  if {[worst_slack SS max] < $margin} {
    global_route -start_incremental
    lassign [repair_patch $new_cells $margin] new_cells swapped
    set moving {}
    foreach name [concat $new_cells $swapped] {
      dict set moving $name 1
    }
    legalize $moving
    check_old_cells $frozen_places $moving
    set nets [cell_nets [concat $new_cells $swapped]]
    take_up_wires $nets
    set touched [unique_by_id [concat $touched $nets]]
    global_route -end_incremental
    estimate_parasitics -placement
    report_slack "placement parasitics repaired"
  }

  # detailed route, handed over to the repair on extracted parasitics

  if {[route_patch $out/7_1_patch_drc.rpt] > 0} {
    error "eco_patch: router violations remain"
  }
  if {[frame] ne $frame_before} {
    error "eco_patch: the outline, a pin or a macro changed"
  }
  write_names $out/7_1_patch_cells.txt $new_cells
  write_names $out/7_1_patch_swapped.txt $swapped
  write_names $out/7_1_patch_moved.txt [moved_old_cells $frozen_places $swapped]
  write_names $out/7_1_patch_nets.txt [lmap net $touched {$net getName}]
  write_db $out/7_1_patch.odb
  layout_stage_end
  exit
}

# ============================================================================
# Patch
# ============================================================================

layout_stage_begin eco_patch
package require json
set channel [open $::env(PATCH_FILE)]
set patch [json::json2dict [read $channel]]
close $channel

# ----------------------------------------------------------------------------
# Fillers out, places kept
# ----------------------------------------------------------------------------

remove_fillers
set frozen_places [places]

# ----------------------------------------------------------------------------
# Cells, nets and reconnections
# ----------------------------------------------------------------------------

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco_patch: no net $name"
  }
  return $net
}

foreach name [dict get $patch nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "eco_patch: net $name exists already"
  }
  odb::dbNet_create $block $name
}

set touched {}
set added {}
foreach cell [dict get $patch cells] {
  set name [dict get $cell name]
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "eco_patch: cannot add $name of [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net_name} [dict get $cell connections] {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
  lappend added $inst
}

foreach item [dict get $patch reconnect] {
  set inst [$block findInst [dict get $item inst]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [dict get $item pin]]}]
  if {$iterm eq "NULL"} {
    error "eco_patch: no pin [dict get $item inst]/[dict get $item pin]"
  }
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [dict get $item old_net]} {
    error "eco_patch: [dict get $item inst]/[dict get $item pin] is not on [dict get $item old_net]"
  }
  $iterm disconnect
  $iterm connect [find_net [dict get $item net]]
  lappend touched $old [find_net [dict get $item net]]
}

# A swept cell's input nets keep their other loads and lose a branch.
set removed_nets {}
foreach name [dict get $patch remove_nets] {
  dict set removed_nets [find_net $name] 1
}
foreach name [dict get $patch remove_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_patch: no cell $name to sweep"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
foreach net [dict keys $removed_nets] {
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    error "eco_patch: net [$net getName] still has pins"
  }
  odb::dbNet_destroy $net
}
set touched [unique_by_id [lmap net $touched {expr {[dict exists $removed_nets $net] ? [continue] : $net}}]]
global_connect
puts "eco_patch: [llength $added] cells added, [llength [dict get $patch remove_cells]] swept,\
      [llength [dict get $patch reconnect]] pins reconnected"

# ----------------------------------------------------------------------------
# Tap buffers on old nets
# ----------------------------------------------------------------------------

# An old net that the patch loads gets one buffer for all its new loads, so
# its driver sees one input more and not the whole patch. Without it two
# AOI211x1 of the drain pick drove 10 and 14 loads into a macro's read
# address, and the repair on the routed database may only size cells. Clock
# and tie nets stay as they are.
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set new_insts {}
foreach inst $added {
  dict set new_insts $inst 1
}
set taps 0
foreach net $touched {
  if {[dict exists $removed_nets $net] || [$net isSpecial] || [clock_net $net] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set old_loads 0
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[dict exists $new_insts [$iterm getInst]]} {
      lappend new_loads $iterm
    } else {
      incr old_loads
    }
  }
  if {$driver eq "" || [dict exists $new_insts $driver] || [string match TIE* [[$driver getMaster] getName]]
      || $old_loads == 0 || [llength $new_loads] == 0} {
    continue
  }
  incr taps
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_tap_$taps]
  set tap_net [odb::dbNet_create $block eco_tap_net_$taps]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap_net
  lappend added $buffer
  lappend touched $tap_net
}
global_connect
puts "eco_patch: $taps tap buffers on old nets that the patch loads"

# ----------------------------------------------------------------------------
# New cells by their connections
# ----------------------------------------------------------------------------

# Each new cell goes to the centroid of the pins on its nets. Cells that
# reach only other new cells follow them in later passes.
proc centroid {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst]} {
        continue
      }
      set box [$other_inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed $inst 1
}
foreach inst $added {
  dict unset placed $inst
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set point [centroid $inst $placed]
    if {$point eq {}} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round([lindex $point 0] - [$master getWidth] / 2.0)}] \
                      [expr {round([lindex $point 1] - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
set moving {}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco_patch: [$inst getName] has no placed neighbour"
  }
  dict set moving [$inst getName] 1
}
legalize $moving
check_old_cells $frozen_places $moving

take_up_wires $touched
puts "eco_patch: wires of [llength $touched] nets taken up"
if {[frame] ne $frame_before} {
  error "eco_patch: the outline, a pin or a macro changed"
}
write_names $out/7_1_patch_added.txt [lmap inst $added {$inst getName}]
write_names $out/7_0_patch_nets.txt [lmap net $touched {$net getName}]
write_db $out/7_0_patch.odb
layout_stage_end
