# ============================================================================
# floorplan_top.tcl : die, partitions, station regions, pins and taps
# ============================================================================

read_db build/$::env(LEVEL)/2_scan.odb
source flow/layout_setup.tcl
source flow/floorplan_plan.tcl
layout_stage_begin floorplan_top

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# From south to north: two mirrored banks, the front-end row, two banks and
# the north strip, with a channel between each pair.
set margin   $plan(top_margin)
set channel  $plan(channel)
set banks    [lsort -command by_name [db_insts [get_cells -filter "ref_name == wpq_bank"]]]
set frontend [db_insts [get_cells -filter "ref_name == wpq_frontend"]]
if {[llength $banks] != 4 || [llength $frontend] != 1} {
  error "floorplan: [llength $banks] banks and [llength $frontend] front ends, 4 and 1 expected"
}
set bank_master [[lindex $banks 0] getMaster]
set fe_master   [$frontend getMaster]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set fe_width    [um [$fe_master getWidth]]
set fe_height   [um [$fe_master getHeight]]

set core_width  $bank_width
set core_height [expr {4 * $bank_height + $fe_height + 5 * $channel + $plan(north_height)}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
# The core's south and north edges sit on whole rows just outside the stack,
# which itself stays on the 1.728 um block grid.
set row_margin [expr {floor($margin / $plan(row_height)) * $plan(row_height)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $row_margin [expr {$die_width - $margin}] [expr {$die_height - $row_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, height over width %.3f" \
        $die_width $die_height [expr {$die_height / $die_width}]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Rows of the stack, from the south. The banks below the front end are
# mirrored about x, so their pins face north onto it, and sorted by name the
# banks go u_bank0 (northmost) to u_bank3 (southmost).
set row_bank3 $margin
set row_bank2 [expr {$row_bank3 + $bank_height + $channel}]
set row_fe    [expr {$row_bank2 + $bank_height + $channel}]
set row_bank1 [expr {$row_fe + $fe_height + $channel}]
set row_bank0 [expr {$row_bank1 + $bank_height + $channel}]
set row_north [expr {$row_bank0 + $bank_height + $channel}]

foreach inst $banks y [list $row_bank0 $row_bank1 $row_bank2 $row_bank3] orient {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
set fe_x [expr {$margin + $plan(fe_x0)}]
place_macro -macro_name [$frontend getName] -location [list $fe_x $row_fe] -orientation R0 -exact
$frontend setPlacementStatus FIRM

# Each partition's abstract leaves out its M6 obstruction (views.tcl), which
# is placed here over the same area: the whole partition but for a window
# around each of its M6 signal pins (partition_band.tcl). The detailed
# router spaces wires from a routing obstruction of the top by the
# obstruction's real width, whatever design-rule width it carries, so the
# window reaches the wide-metal spacing (0.072 um) beside the pin; at the
# M6 pitch of 0.064 um that still leaves only the pin's own track free.
# Partitions are R0 or MX, so only the y of an obstruction flips.
source flow/partition_band.tcl
partition_m6_obstructions $block [concat $banks $frontend]

# ----------------------------------------------------------------------------
# Station regions
# ----------------------------------------------------------------------------

# The host stations fill the region west of the front end, the media
# stations the region east of it, and the APB block, crossings, reset and
# flush stations the north strip. Registers are assigned by name, and the
# logic before and after them joins them (down to the next register, port
# or partition pin), because the placer keeps every cell that is not in a
# region's group out of the region. The scan flops have only QN, so most
# station outputs pass an inverter that belongs with its register.
set halo 1.08
set grouped [dict create]

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc take {inst} {
  global grouped
  if {[dict exists $grouped [$inst getName]] || [[$inst getMaster] isBlock] || [is_register $inst]} {
    return 0
  }
  dict set grouped [$inst getName] 1
  return 1
}

proc station_logic {registers} {
  set logic {}
  set queue {}
  foreach register $registers {
    lappend queue [list $register both]
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue end] inst direction
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal] && $direction ne "forward"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [take [$driver getInst]]} {
          lappend logic [$driver getInst]
          lappend queue [list [$driver getInst] backward]
        }
      } elseif {[$iterm isOutputSignal] && $direction ne "backward"} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          if {[take [$load getInst]]} {
            lappend logic [$load getInst]
            lappend queue [list [$load getInst] forward]
          }
        }
      }
    }
  }
  return $logic
}

proc make_region {name box patterns} {
  global grouped
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set registers {}
  foreach pattern $patterns {
    foreach inst [db_insts [get_cells -quiet $pattern]] {
      if {[is_register $inst] && ![dict exists $grouped [$inst getName]]} {
        dict set grouped [$inst getName] 1
        lappend registers $inst
      }
    }
  }
  set logic [station_logic $registers]
  foreach inst [concat $registers $logic] {
    $group addInst $inst
  }
  puts [format "floorplan: region %-15s %5d registers %5d other cells (%.1f %.1f %.1f %.1f)" \
          $name [llength $registers] [llength $logic] {*}$box]
}

# The station regions take in the channel rows beside the front-end row.
set fe_top [expr {$row_fe + $fe_height}]
set core_x1 [expr {$margin + $core_width}]
set station_y0 [expr {$row_bank2 + $bank_height + $halo}]
set station_y1 [expr {$row_bank1 - $halo}]
make_region host_stations [list $margin $station_y0 [expr {$fe_x - $halo}] $station_y1] \
  {g_host* host_*}
make_region media_stations [list [expr {$fe_x + $fe_width + $halo}] $station_y0 $core_x1 $station_y1] \
  {g_media* media_*}
make_region north_strip [list $margin $row_north $core_x1 [expr {$row_north + $plan(north_height)}]] \
  {u_apb* u_config* u_reset* u_flush*}

# Registers that no name assigns join the region whose registers they
# mostly drive, so a station's enables and holds (unnamed after synthesis)
# do not end up in the north strip beside their source.
proc driven_groups {register} {
  set counts [dict create]
  set queue [list $register]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[dict exists $seen [$next getName]] || [[$next getMaster] isBlock]} continue
        dict set seen [$next getName] 1
        if {[is_register $next]} {
          set group [$next getGroup]
          if {$group ne "NULL"} {
            dict incr counts [$group getName]
          }
        } else {
          lappend queue $next
        }
      }
    }
  }
  return $counts
}

set adopted 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || [$inst getGroup] ne "NULL"} continue
  set best ""
  set most 0
  dict for {name count} [driven_groups $inst] {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  if {$best ne ""} {
    [$block findGroup $best] addInst $inst
    incr adopted
  }
}
puts "floorplan: $adopted further registers joined the regions they drive"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_depth 0.384
set placed {}
proc place_top_pin {name layer x y size} {
  global placed
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  lappend placed $name
}

# host ports on the west edge and media ports on the east edge, beside the
# front-end row, port 0 northmost
set host_pins {}
for {set p 0} {$p < 4} {incr p} {
  lappend host_pins "host_wr_valid\[$p\]" "host_wr_ready\[$p\]"
  foreach {base bits} {host_wr_addr 32 host_wr_tag 12 host_wr_data 256 host_wr_be 32} {
    for {set b 0} {$b < $bits} {incr b} { lappend host_pins "$base\[[expr {$p * $bits + $b}]\]" }
  }
  lappend host_pins "host_cpl_valid\[$p\]"
  for {set b 0} {$b < 12} {incr b} { lappend host_pins "host_cpl_tag\[[expr {$p * 12 + $b}]\]" }
}
set media_pins {}
for {set m 0} {$m < 2} {incr m} {
  lappend media_pins "media_wr_valid\[$m\]" "media_wr_ready\[$m\]"
  foreach {base bits} {media_wr_addr 32 media_wr_data 512 media_wr_mask 64} {
    for {set b 0} {$b < $bits} {incr b} { lappend media_pins "$base\[[expr {$m * $bits + $b}]\]" }
  }
}
set side_slots [plan_side_slots [expr {$row_fe + 1.0}] [expr {$fe_top - 1.0}] 0]
foreach {side names} [list west $host_pins east $media_pins] {
  set x [expr {$side eq "west" ? $pin_depth / 2.0 : $die_width - $pin_depth / 2.0}]
  foreach {name slot} [plan_spread $names $side_slots] {
    lassign $slot layer y
    set thickness [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_top_pin $name $layer $x $y [list $pin_depth $thickness]
  }
}

# Clocks, resets, flush sideband and APB on the north edge, scan on the
# south edge, both centred on the partitions' middle pins, where the clock
# trunk runs. clk_core is in the middle.
set north_pins {}
set south_pins {}
foreach port [full_names [get_ports *]] {
  if {[lsearch -exact $placed $port] >= 0 || $port eq "clk_core"} continue
  if {[string match scan_* $port]} {
    lappend south_pins $port
  } else {
    lappend north_pins $port
  }
}
set half [expr {[llength $north_pins] / 2}]
set north_pins [concat [lrange $north_pins 0 [expr {$half - 1}]] clk_core [lrange $north_pins $half end]]
set step [expr {4 * $plan(m5_pitch)}]
set middle [expr {$margin + [plan_middle_x]}]
foreach {edge names} [list north $north_pins south $south_pins] {
  set y [expr {$edge eq "north" ? $die_height - $pin_depth / 2.0 : $pin_depth / 2.0}]
  set centre [lsearch -exact $names clk_core]
  if {$centre < 0} { set centre [expr {[llength $names] / 2}] }
  set index 0
  foreach name $names {
    set n [expr {round(($middle - $plan(m5_offset)) / $plan(m5_pitch)) + 4 * ($index - $centre)}]
    place_top_pin $name M5 [format %.3f [expr {$plan(m5_offset) + $n * $plan(m5_pitch)}]] $y \
      [list 0.024 $pin_depth]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------

# Rows stop a halo short of every partition, so the channels keep rows for
# the clock trunk, the reset stations and repeaters.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report_utilization floorplan

write_db $out/3_floorplan.odb
layout_stage_end
