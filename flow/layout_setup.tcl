# ============================================================================
# layout_setup.tcl : slow-corner views and wire models for layout
# ============================================================================

set level        $::env(LEVEL)
# trial runs may write elsewhere
set out          [expr {[info exists ::env(LAYOUT_OUT)] ? $::env(LAYOUT_OUT) : "build/$level"}]
set platform_dir $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Liberty, slow corner
# ----------------------------------------------------------------------------

suppress_message STA 1212
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
foreach lib [concat $::env(WC_LIBS) $::env(MACRO_LIBS) $block_libs] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Wire models
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------

foreach pattern $::env(DONT_USE_CELLS) {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells] > 0} {
    set_dont_use $cells
  }
}

# The dont-use list bars the HB*xp67 delay cells with the other weak cells.
# Where hold repair needs thousands of buffers on port paths, one delay cell
# takes the place of two or three BUFx2, and the pin edges stay routable.
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS)} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The top signal layer is the one that the level's locked limits name. The
# layers need tracks, so the stages call this once the floorplan exists.
proc set_signal_layers {} {
  global level signal_top_layer
  set limits_file signoff/$level.limits.toml
  set channel [open $limits_file]
  set text [read $channel]
  close $channel
  if {![regexp {\ntop_layer\s*=\s*"(M[0-9])"} $text -> signal_top_layer]} {
    error "setup: no top_layer in $limits_file"
  }
  set_global_routing_layer_adjustment M2-$signal_top_layer 0.25
  set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer

  # Over the partitions the top has only M7, and its wires there run
  # straight from bank to front end, so it keeps nearly all its tracks.
  if {$signal_top_layer eq "M7"} {
    set_global_routing_layer_adjustment M7 0.05
  }
}

# The detailed route and every later route on its wires (the ECO stage)
# share options, and take their layers from set_signal_layers, so a new
# session judges the wires as the one that drew them.
proc route_detailed {report} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# SPEF names a net's inner nodes net:index, so a reader takes a net that
# shares its name with an instance for that instance's pin and drops its
# parasitics. The tree stages name a buffer and its output alike, so those
# nets get a suffix before any extraction.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set instance_names {}
  foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  return $renamed
}

proc layout_stage_begin {name} {
  global layout_stage layout_start
  set layout_stage $name
  set layout_start [clock seconds]
  puts "== $name"
}

proc layout_stage_end {} {
  global layout_stage layout_start
  puts [format "== %s done in %d s" $layout_stage [expr {[clock seconds] - $layout_start}]]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc full_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

proc db_insts {cells} {
  set insts {}
  foreach cell $cells {
    lappend insts [sta::sta_to_db_inst $cell]
  }
  return $insts
}

proc by_name {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Database objects once each, in the order of their ids. A Tcl handle spells
# the object's address, which changes from one run to the next, so a list of
# handles sorted as strings is in another order in each run. The ECO stage
# took wires up in that order, and the router gave the freed wire ids to
# other nets in a second build of the same front end (runs 20 and 21).
proc unique_by_id {objects} {
  set keyed {}
  foreach object $objects {
    if {$object ne "NULL"} {
      dict set keyed [$object getId] $object
    }
  }
  return [lmap id [lsort -integer [dict keys $keyed]] {dict get $keyed $id}]
}

proc block_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  return $insts
}

# cell and macro area over the core, taps counted as cells
proc report_utilization {tag} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "%s: core %.1f um2, cells %.1f um2, blocks %.1f um2, utilization %.1f%%" \
          $tag $core_area $cell_area $macro_area $util]
  return [list $core_area $cell_area $macro_area $util]
}
