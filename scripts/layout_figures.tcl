# ============================================================================
# layout_figures.tcl : threshold share, utilization and top channels
# ============================================================================

set out $::env(LAYOUT_OUT)
set slvt_limit_pct   32.0
set channel_limit_um 12.0

set levels     {wpq_bank wpq_frontend wpq_top}
set partitions {u_bank0 wpq_bank u_bank1 wpq_bank u_bank2 wpq_bank u_bank3 wpq_bank u_frontend wpq_frontend}

file mkdir $out
set failures {}
set figures  [dict create]
set lists    [dict create]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

proc fail {item text} {
  global failures
  puts "LAYOUT FAIL $item: $text"
  lappend failures "$item: $text"
}

proc pass {item text} {
  puts "LAYOUT PASS $item: $text"
}

proc json_string {value} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n} $value]\""
}

# scalar figures in figures, lists of text in lists
proc finish {} {
  global figures lists failures out
  dict set figures verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  dict set lists failures $failures
  set lines {}
  dict for {key value} $figures {
    set text [expr {[string is double -strict $value] ? $value : [json_string $value]}]
    lappend lines "  [json_string $key]: $text"
  }
  dict for {key items} $lists {
    lappend lines "  [json_string $key]: \[[join [lmap item $items {json_string $item}] {, }]\]"
  }
  set channel [open $out/layout_figures.json w]
  puts $channel "\{\n[join $lines ",\n"]\n\}"
  close $channel
  if {[llength $failures]} {
    puts "LAYOUT FAIL: [llength $failures] failed"
    exit 1
  }
  puts "LAYOUT PASS: every check passed"
  exit 0
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# LAYOUT_ODBS pairs each level with its database.
set odbs $::env(LAYOUT_ODBS)
set missing {}
foreach level $levels {
  if {![dict exists $odbs $level] || ![file readable [dict get $odbs $level]]} {
    lappend missing [expr {[dict exists $odbs $level] ? [dict get $odbs $level] : "$level (none given)"}]
  }
}
if {[llength $missing]} {
  fail inputs "missing [join $missing {, }]"
  finish
}

foreach level $levels {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db [dict get $odbs $level]} message] || [$db getChip] eq "NULL"} {
    fail inputs "[dict get $odbs $level] cannot be read: $message"
    finish
  }
  set block($level) [[$db getChip] getBlock]
  set micron($level) [$db getDbuPerMicron]
  if {[$block($level) getName] ne $level} {
    fail inputs "[dict get $odbs $level] holds [$block($level) getName], not $level"
    finish
  }
}

proc um {level value} {
  global micron
  return [expr {double($value) / $micron($level)}]
}

proc box_um {level box} {
  return [list [um $level [$box xMin]] [um $level [$box yMin]] [um $level [$box xMax]] [um $level [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------------

# Counted: every standard-cell instance, tie cells, clock buffers, clock
# gates and scan flops included. Not counted: fillers and decaps (LEF class
# CORE SPACER), taps (CORE WELLTAP), macros and partitions. A cell is SLVT
# when its master ends in _SL.
set physical {CORE_SPACER CORE_WELLTAP}
foreach level $levels {
  set counted 0
  set slvt 0
  set tap_area 0.0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block($level) getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $level [$master getWidth]] * [um $level [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      dict incr blocks($level) [$master getName]
      continue
    }
    set type [$master getType]
    if {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    }
    if {$type in $physical} continue
    set cell_area [expr {$cell_area + $area}]
    incr counted
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set cells($level) $counted
  set slvt_cells($level) $slvt
  set core [box_um $level [$block($level) getCoreArea]]
  set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
  set utilization($level) [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  dict set figures ${level}_cells $counted
  dict set figures ${level}_slvt_cells $slvt
  dict set figures ${level}_core_area_um2 [format %.1f $core_area]
  dict set figures ${level}_cell_area_um2 [format %.1f [expr {$cell_area + $tap_area}]]
  dict set figures ${level}_macro_area_um2 [format %.1f $macro_area]
}

# whole design: the top's own cells and each partition instance's
set total $cells(wpq_top)
set total_slvt $slvt_cells(wpq_top)
set instances [expr {[info exists blocks(wpq_top)] ? $blocks(wpq_top) : {}}]
dict for {master count} $instances {
  if {$master ni $levels} {
    fail inputs "the top holds $count instances of $master, which is not a level read here"
    continue
  }
  set total      [expr {$total + $count * $cells($master)}]
  set total_slvt [expr {$total_slvt + $count * $slvt_cells($master)}]
}
set cells(design) $total
set slvt_cells(design) $total_slvt
dict set figures design_cells $total
dict set figures design_slvt_cells $total_slvt

foreach level [concat $levels design] {
  if {$cells($level) == 0} {
    fail slvt "$level has no standard cell"
    continue
  }
  set share [expr {100.0 * $slvt_cells($level) / $cells($level)}]
  dict set figures ${level}_slvt_pct [format %.2f $share]
  set text [format "%s SLVT %.2f%% (%d of %d cells), at most %.0f%%" $level $share $slvt_cells($level) $cells($level) $slvt_limit_pct]
  if {$share > $slvt_limit_pct} {
    fail slvt $text
  } else {
    pass slvt $text
  }
}

# ----------------------------------------------------------------------------
# Utilization of the partitions
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, fillers left out. The targets hold
# at the floorplan, so the final figure is recorded and not judged.
foreach level {wpq_bank wpq_frontend} {
  dict set figures ${level}_utilization_pct [format %.2f $utilization($level)]
  puts [format "LAYOUT FIGURE utilization: %s %.2f%% (core %s um2, cells and taps %s um2, macros %s um2)" $level \
    $utilization($level) [dict get $figures ${level}_core_area_um2] [dict get $figures ${level}_cell_area_um2] \
    [dict get $figures ${level}_macro_area_um2]]
}

# ----------------------------------------------------------------------------
# Partitions placed at the top
# ----------------------------------------------------------------------------

set top $block(wpq_top)
lassign [box_um wpq_top [$top getCoreArea]] core_x0 core_y0 core_x1 core_y1
set objects {}
set unplaced {}
foreach {name module} $partitions {
  set inst [$top findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $module} {
    lappend unplaced "$name (no $module)"
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced "$name ([$inst getPlacementStatus])"
    continue
  }
  lassign [box_um wpq_top [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
    lappend unplaced "$name (outside the core)"
    continue
  }
  lappend objects [list $name partition $x0 $y0 $x1 $y1]
}
set count [expr {[llength $partitions] / 2}]
if {[llength $unplaced]} {
  fail placed "[expr {$count - [llength $unplaced]}] of $count partitions placed in the core, not: [join $unplaced {, }]"
} else {
  pass placed "$count of $count partitions placed in the core"
}

# ----------------------------------------------------------------------------
# Channels at the top
# ----------------------------------------------------------------------------

# A channel is the empty space between a partition and the facing side of
# another partition, a station region or the core edge. Where other objects
# cut the space between two sides, only the open stretches count, and only
# those at least as long as the gap is wide: a narrower opening is a channel
# running the other way and is measured between the other pair of sides.
# The tree stage takes the station regions out of the top's database once
# their cells are placed, so they are read from LAYOUT_REGIONS_ODB, the
# top's floorplan, when it is given.
set region_block $top
if {[info exists ::env(LAYOUT_REGIONS_ODB)]} {
  set region_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $region_db $::env(LAYOUT_REGIONS_ODB)} message] || [$region_db getChip] eq "NULL"} {
    fail inputs "$::env(LAYOUT_REGIONS_ODB) cannot be read: $message"
    finish
  }
  set region_block [[$region_db getChip] getBlock]
}
if {[llength [$region_block getRegions]] == 0} {
  fail channels "no station region in [$region_block getName]'s database"
  finish
}
foreach region [$region_block getRegions] {
  foreach box [$region getBoundaries] {
    lappend objects [list [$region getName] region {*}[box_um wpq_top $box]]
  }
}
lappend objects [list west_core_edge  edge [expr {$core_x0 - 1.0}] $core_y0 $core_x0 $core_y1]
lappend objects [list east_core_edge  edge $core_x1 $core_y0 [expr {$core_x1 + 1.0}] $core_y1]
lappend objects [list south_core_edge edge $core_x0 [expr {$core_y0 - 1.0}] $core_x1 $core_y0]
lappend objects [list north_core_edge edge $core_x0 $core_y1 $core_x1 [expr {$core_y1 + 1.0}]]

# parts of the interval list spans (pairs) left after removing from..to
proc cut {spans from to} {
  set left {}
  foreach span $spans {
    lassign $span a b
    if {$to <= $a || $from >= $b} {
      lappend left $span
      continue
    }
    if {$from > $a} { lappend left [list $a $from] }
    if {$to < $b} { lappend left [list $to $b] }
  }
  return $left
}

# Channels from the side of object low (its high edge on the axis) to
# object high. Axis x means that the two face each other across x.
proc channels_between {low high axis} {
  global objects
  set epsilon 0.001
  if {$axis eq "x"} {
    set far  [lindex $low 4]
    set near [lindex $high 2]
    set from [expr {max([lindex $low 3], [lindex $high 3])}]
    set to   [expr {min([lindex $low 5], [lindex $high 5])}]
  } else {
    set far  [lindex $low 5]
    set near [lindex $high 3]
    set from [expr {max([lindex $low 2], [lindex $high 2])}]
    set to   [expr {min([lindex $low 4], [lindex $high 4])}]
  }
  set gap [expr {$near - $far}]
  if {$gap <= $epsilon || $to - $from <= $epsilon} {
    return {}
  }
  set spans [list [list $from $to]]
  foreach other $objects {
    if {$other eq $low || $other eq $high} continue
    lassign [lrange $other 2 5] x0 y0 x1 y1
    if {$axis eq "x"} {
      if {$x0 < $near - $epsilon && $x1 > $far + $epsilon} { set spans [cut $spans $y0 $y1] }
    } else {
      if {$y0 < $near - $epsilon && $y1 > $far + $epsilon} { set spans [cut $spans $x0 $x1] }
    }
  }
  set found {}
  foreach span $spans {
    set length [expr {[lindex $span 1] - [lindex $span 0]}]
    if {$length >= $gap - $epsilon} {
      lappend found [list $gap $length [lindex $low 0] [lindex $high 0]]
    }
  }
  return $found
}

set channels {}
foreach low $objects {
  foreach high $objects {
    if {$low eq $high} continue
    if {[lindex $low 1] ne "partition" && [lindex $high 1] ne "partition"} continue
    foreach axis {x y} {
      lappend channels {*}[channels_between $low $high $axis]
    }
  }
}
set channels [lsort -real -decreasing -index 0 [lsort -unique $channels]]
set descriptions {}
foreach channel $channels {
  lassign $channel gap length low high
  lappend descriptions [format "%.3f um between %s and %s over %.1f um" $gap $low $high $length]
}
dict set lists channels $descriptions
foreach description $descriptions {
  puts "LAYOUT FIGURE channel: $description"
}
if {[llength $channels] == 0} {
  fail channels "no channel found beside a partition"
} else {
  set widest [lindex $channels 0]
  dict set figures channel_widest_um [format %.3f [lindex $widest 0]]
  set text [format "widest %.3f um between %s and %s, %d channels, at most %.0f um" \
    [lindex $widest 0] [lindex $widest 2] [lindex $widest 3] [llength $channels] $channel_limit_um]
  set over {}
  foreach channel $channels description $descriptions {
    if {[lindex $channel 0] > $channel_limit_um} { lappend over $description }
  }
  if {[llength $over]} {
    fail channels "$text, over: [join $over {, }]"
  } else {
    pass channels $text
  }
}

finish
