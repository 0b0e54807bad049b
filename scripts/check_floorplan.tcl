# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)
source flow/floorplan_plan.tcl

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failed 0

proc check {ok text} {
  global failed level
  if {$ok} {
    puts "PASS $level: $text"
  } else {
    puts "FAIL $level: $text"
    incr failed
  }
}

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Facts of the database
# ----------------------------------------------------------------------------

# pin name -> {layer edge x y}, with x and y the pin's centre
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set edge inside
      if {$y0 <= $die_y0} { set edge south }
      if {$y1 >= $die_y1} { set edge north }
      if {$x0 <= $die_x0} { set edge west }
      if {$x1 >= $die_x1} { set edge east }
      dict set pins [$bterm getName] [list [[$box getTechLayer] getName] $edge \
        [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
  }
}

proc pins_matching {pattern} {
  global pins
  return [dict keys $pins $pattern]
}

proc on_edge {pattern edge} {
  global pins
  set wrong {}
  set names [pins_matching $pattern]
  foreach name $names {
    if {[lindex [dict get $pins $name] 1] ne $edge} {
      lappend wrong $name
    }
  }
  check [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
    "[llength $names] pins $pattern on the $edge edge[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

proc in_x_range {pattern x0 x1 text} {
  global pins
  set wrong {}
  foreach name [pins_matching $pattern] {
    set x [lindex [dict get $pins $name] 2]
    if {$x < $x0 || $x > $x1} {
      lappend wrong $name
    }
  }
  check [expr {[llength $wrong] == 0}] "pins $pattern $text[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

proc in_y_range {pattern y0 y1 text} {
  global pins
  set wrong {}
  foreach name [pins_matching $pattern] {
    set y [lindex [dict get $pins $name] 3]
    if {$y < $y0 || $y > $y1} {
      lappend wrong $name
    }
  }
  check [expr {[llength $wrong] == 0}] "pins $pattern $text[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

# cell and block area over the core
proc utilization {} {
  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {100.0 * $used / (($x1 - $x0) * ($y1 - $y0))}]
}

# ----------------------------------------------------------------------------
# Routing and supply layers against the locked limits
# ----------------------------------------------------------------------------

set channel [open signoff/$level.limits.toml]
set limits [read $channel]
close $channel
regexp {\ntop_layer\s*=\s*"M(\d)"} $limits -> signal_top
regexp {\ntop_supply_layer\s*=\s*"M(\d)"} $limits -> supply_top

set high {}
dict for {name facts} $pins {
  if {[string range [lindex $facts 0] 1 end] > $signal_top} {
    lappend high $name
  }
}
check [expr {[llength $high] == 0}] "signal pins on M$signal_top or below[expr {[llength $high] ? ", not: [lrange $high 0 4]" : ""}]"

set supply_layers {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    check 0 "supply net $net exists"
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lappend supply_layers [string range [[$box getTechLayer] getName] 1 end]
    }
  }
}
set supply_layers [lsort -integer -unique $supply_layers]
check [expr {[llength $supply_layers] > 0 && [lindex $supply_layers end] == $supply_top}] \
  "supply grid reaches M$supply_top and no higher (layers M[join $supply_layers { M}])"

if {$level ne "wpq_top"} {
  set pin_layers {}
  foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  check [expr {[lsort -unique $pin_layers] eq "M$supply_top"}] "supply pins on M$supply_top ([lsort -unique $pin_layers])"
}

# ----------------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------------

if {$level eq "wpq_bank"} {
  set util [utilization]
  check [expr {abs($util - 100.0 * $plan(util_bank)) <= 4.0}] \
    [format "utilization %.1f%% within 4 points of %.0f%%" $util [expr {100.0 * $plan(util_bank)}]]

  # pins: south edge, write side west of the middle pins, drain side east
  # of them, all over the front end, clock in the middle
  set middle [expr {$die_x0 + [plan_middle_x]}]
  on_edge * south
  in_x_range * $plan(fe_x0) $plan(fe_x1) [format "over the front end (%.3f to %.3f um)" $plan(fe_x0) $plan(fe_x1)]
  foreach pattern {wr_* cr_*} {
    in_x_range $pattern $plan(fe_x0) $middle "in the west half"
  }
  foreach pattern {dr_* empty} {
    in_x_range $pattern $middle $plan(fe_x1) "in the east half"
  }
  in_x_range clk_core [expr {$middle - 1.0}] [expr {$middle + 1.0}] "within 1 um of the middle pins"

  # macros: one row along the north edge, R0, every signal pin on the west
  # edge, channels of at most 12 um, rows a halo away
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
      lappend macros $inst
    }
  }
  check [expr {[llength $macros] == 9}] "[llength $macros] fakeregfile_64x64 macros, 9 expected"
  set boxes {}
  foreach inst $macros {
    set orient [$inst getOrient]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend boxes [list $x0 $y0 $x1 $y1]
    set west 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin_box [$iterm getBBox]
      if {[um [$pin_box xMin]] > $x0 + 0.05} {
        set west 0
      }
    }
    check [expr {$orient eq "R0" && $west}] "[$inst getName] is $orient with its pins on the west edge"
  }
  set tops [lsort -unique [lmap box $boxes {format %.3f [lindex $box 3]}]]
  lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  check [expr {[llength $tops] == 1 && $core_y1 - [lindex $tops 0] < 0.3}] "macros in one row flush with the north core edge"
  set boxes [lsort -real -index 0 $boxes]
  set widest 0.0
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set widest [expr {max($widest, [lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 2])}]
  }
  check [expr {$widest <= 12.0}] [format "pin channels between macros at most 12 um (widest %.2f um)" $widest]

  set crossing 0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$rx0 < $x1 + $plan(macro_halo) - 0.01 && $rx1 > $x0 - $plan(macro_halo) + 0.01 &&
          $ry0 < $y1 + $plan(macro_halo) - 0.01 && $ry1 > $y0 - $plan(macro_halo) + 0.01} {
        incr crossing
      }
    }
  }
  check [expr {$crossing == 0}] "no row within $plan(macro_halo) um of a macro ($crossing rows)"

  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
  }
  check [expr {$soft == [llength $macros] - 1}] "soft blockages over the $soft pin channels"

  # ECO spares, from detailed placement on: the group, tied low, dont_touch,
  # close together (place.tcl reports their distance to the merge decision)
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match eco_spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  if {[llength $spares] == 0} {
    puts "NOTE $level: no spare cells yet (they are placed at detailed placement)"
  } else {
    set types [dict create]
    set loose 0
    set x 0.0
    set y 0.0
    foreach inst $spares {
      regexp {^([A-Z]+[0-9]?)x} [[$inst getMaster] getName] -> type
      dict incr types $type
      if {![$inst isDoNotTouch]} { incr loose }
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set x [expr {$x + ($x0 + $x1) / 2.0}]
      set y [expr {$y + ($y0 + $y1) / 2.0}]
    }
    set x [expr {$x / [llength $spares]}]
    set y [expr {$y / [llength $spares]}]
    set spread 0.0
    foreach inst $spares {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set spread [expr {max($spread, hypot(($x0 + $x1) / 2.0 - $x, ($y0 + $y1) / 2.0 - $y))}]
    }
    set enough 1
    foreach {type least} {XNOR2 4 NAND3 2 NOR2 2 NAND2 2} {
      if {![dict exists $types $type] || [dict get $types $type] < $least} { set enough 0 }
    }
    check [expr {$enough && $loose == 0 && $spread <= 10.0}] \
      [format "spares %s, %d without dont_touch, within %.1f um of their centre" $types $loose $spread]
  }
}

# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------

if {$level eq "wpq_frontend"} {
  set util [utilization]
  check [expr {abs($util - 100.0 * $plan(util_fe)) <= 4.0}] \
    [format "utilization %.1f%% within 4 points of %.0f%%" $util [expr {100.0 * $plan(util_fe)}]]
  check [expr {$die_y1 - $die_y0 >= 78.0}] [format "height %.1f um holds the host and media pins (78 um)" [expr {$die_y1 - $die_y0}]]
  on_edge hs_* west
  on_edge ms_* east

  # every bank pin sits under its bank's pin in the top: the inner banks on
  # the same track, the outer ones a track east
  set misplaced {}
  set count 0
  foreach bank {0 1 2 3} {
    set edge [expr {$bank < 2 ? "north" : "south"}]
    set shift [expr {$bank == 0 || $bank == 3 ? $plan(m5_pitch) : 0.0}]
    foreach {name x} [plan_bank_pins] {
      if {[lsearch -exact [plan_bank_middle_pins] $name] >= 0} continue
      set fe_name [plan_fe_pin $bank $name]
      incr count
      if {![dict exists $pins $fe_name]} {
        lappend misplaced $fe_name
        continue
      }
      lassign [dict get $pins $fe_name] layer pin_edge pin_x
      if {$pin_edge ne $edge || $layer ne "M5" || abs($pin_x - ($x - $plan(fe_x0) + $shift)) > 0.002} {
        lappend misplaced $fe_name
      }
    }
  }
  check [expr {[llength $misplaced] == 0}] \
    "$count bank pins aligned under the banks' pins[expr {[llength $misplaced] ? ", not: [lrange $misplaced 0 4]" : ""}]"
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

if {$level eq "wpq_top"} {
  set aspect [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
  check [expr {$aspect >= 1.1 && $aspect <= 1.3}] [format "die %.1f x %.1f um, height over width %.3f" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]

  # partitions: stacked, as wide as the core, orientation by name
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend parts [list [$inst getName] [$inst getOrient] {*}[box_um [$inst getBBox]]]
    }
  }
  set expected {u_bank0 R0 u_bank1 R0 u_frontend R0 u_bank2 MX u_bank3 MX}
  foreach {name orient} $expected {
    set entry [lsearch -inline -index 0 $parts $name]
    check [expr {$entry ne "" && [lindex $entry 1] eq $orient}] "$name is [lindex $entry 1], $orient expected"
  }
  set stack [lsort -real -decreasing -index 3 $parts]
  check [expr {[lmap entry $stack {lindex $entry 0}] eq {u_bank0 u_bank1 u_frontend u_bank2 u_bank3}}] \
    "stack from the north: [lmap entry $stack {lindex $entry 0}]"
  set widest 0.0
  set narrowest 1e9
  for {set i 1} {$i < [llength $stack]} {incr i} {
    set gap [expr {[lindex $stack [expr {$i - 1}] 3] - [lindex $stack $i 5]}]
    set widest [expr {max($widest, $gap)}]
    set narrowest [expr {min($narrowest, $gap)}]
  }
  check [expr {$widest <= 12.0 && $narrowest > 0.0}] \
    [format "channels between partitions %.2f to %.2f um, at most 12 um" $narrowest $widest]

  # the partitions' M6 obstructions, carried by the top (views.tcl)
  set covered 0
  foreach part $parts {
    lassign [lrange $part 2 5] x0 y0 x1 y1
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne "M6"} continue
      lassign [box_um $box] ox0 oy0 ox1 oy1
      if {$ox0 >= $x0 && $ox1 <= $x1 && $oy0 >= $y0 && $oy1 <= $y1 && ($ox1 - $ox0) > 0.9 * ($x1 - $x0)} {
        incr covered
        break
      }
    }
  }
  check [expr {$covered == [llength $parts]}] "M6 routing obstruction over $covered of [llength $parts] partitions"

  # pins beside the front-end row, control on the north edge, scan south
  set fe [lsearch -inline -index 0 $parts u_frontend]
  lassign [lrange $fe 2 5] fe_x0 fe_y0 fe_x1 fe_y1
  on_edge host_* west
  on_edge media_* east
  in_y_range host_* $fe_y0 $fe_y1 "beside the front-end row"
  in_y_range media_* $fe_y0 $fe_y1 "beside the front-end row"
  foreach pattern {apb_* flush_* clk_* rst_*} {
    on_edge $pattern north
  }
  on_edge scan_* south

  # no row under a partition
  set crossing 0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    foreach part $parts {
      lassign [lrange $part 2 5] x0 y0 x1 y1
      if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} {
        incr crossing
      }
    }
  }
  check [expr {$crossing == 0}] "no row under a partition ($crossing rows)"

  # station regions and their utilization
  foreach region [$block getRegions] {
    set area 0.0
    foreach box [$region getBoundaries] {
      lassign [box_um $box] x0 y0 x1 y1
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set used 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set util [expr {100.0 * $used / $area}]
    check [expr {$util <= 70.0}] [format "region %s cells at %.1f%% of its area, at most 70%%" [$region getName] $util]

    # placed members have their centres inside the region
    set outside 0
    set members 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {![$inst isPlaced]} continue
        incr members
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach boundary [$region getBoundaries] {
          if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
            set inside 1
          }
        }
        if {!$inside} { incr outside }
      }
    }
    check [expr {$outside == 0}] "region [$region getName]: $outside of $members placed cells outside"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain runs from scan_in[i] through SI and QN of scan flops (and
# through partitions' own chains at the top) to scan_out[i]. Every scan flop
# is on exactly one chain.
proc next_link {net} {
  set links {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [$master getName]]} {
      lappend links [list flop $inst]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend links [list block $inst $pin]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      # repair buffers on a chain net
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set links [concat $links [next_link [$out getNet]]]
        }
      }
    }
  }
  return $links
}

# output port at the end of a net, through repair buffers
proc chain_end {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set end [chain_end [$out getNet]]
          if {$end ne ""} {
            return $end
          }
        }
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set visited [dict create]
set lengths {}
set broken {}
foreach name [lsort -dictionary [pins_matching scan_in*]] {
  set net [[$block findBTerm $name] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set links [next_link $net]
    if {[llength $links] == 0} {
      set end [chain_end $net]
      break
    }
    if {[llength $links] != 1} {
      break
    }
    lassign [lindex $links 0] kind inst pin
    if {$kind eq "flop"} {
      if {[dict exists $visited [$inst getName]]} break
      dict set visited [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    }
  }
  set expected [string map {scan_in scan_out} $name]
  if {$end ne $expected} {
    lappend broken $name
  }
  lappend lengths "$name:$length"
}
if {[llength $lengths] == 0} {
  check 0 "scan ports present"
} else {
  check [expr {[llength $broken] == 0}] "chains from scan_in to scan_out ([join $lengths {, }])[expr {[llength $broken] ? ", broken: $broken" : ""}]"
  check [expr {[dict size $visited] == $scan_flops}] "[dict size $visited] of $scan_flops scan flops on the chains"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failed} {
  puts "CHECK FLOORPLAN $level: $failed failed"
  exit 1
}
puts "CHECK FLOORPLAN $level: passed"
