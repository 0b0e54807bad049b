# ============================================================================
# flat_timing.tcl : flat timing of the top and its partitions
# ============================================================================

set corner   $::env(FLAT_CORNER)
set inputs   $::env(FLAT_INPUTS)
set out      $::env(FLAT_OUT)
set sdc_file $::env(FLAT_SDC)
set libs     $::env(FLAT_LIBS)

# Spare cells have unconnected outputs, so only drivers with a load count.
set unannotated_max 10
set insertion_limit 595.0

set levels     {wpq_top wpq_bank wpq_frontend}
set partitions {u_bank0 wpq_bank u_bank1 wpq_bank u_bank2 wpq_bank u_bank3 wpq_bank u_frontend wpq_frontend}

file mkdir $out
set failures {}
set figures  [dict create corner $corner inputs $inputs]
set lists    [dict create]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

proc fail {item text} {
  global failures corner
  puts "FLAT FAIL $item $corner: $text"
  lappend failures "$item: $text"
}

proc pass {item text} {
  global corner
  puts "FLAT PASS $item $corner: $text"
}

proc json_string {value} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n} $value]\""
}

proc json_value {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  return [json_string $value]
}

# scalar figures in figures, lists of text in lists
proc write_report {} {
  global figures lists failures out corner
  dict set figures verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  dict set lists failures $failures
  set lines {}
  dict for {key value} $figures {
    lappend lines "  [json_string $key]: [json_value $value]"
  }
  dict for {key items} $lists {
    set texts [lmap item $items {json_string $item}]
    lappend lines "  [json_string $key]: \[[join $texts {, }]\]"
  }
  set channel [open $out/flat_timing_$corner.json w]
  puts $channel "\{\n[join $lines ",\n"]\n\}"
  close $channel
}

proc finish {} {
  global failures corner
  write_report
  if {[llength $failures]} {
    puts "FLAT FAIL $corner: [llength $failures] failed"
    exit 1
  }
  puts "FLAT PASS $corner: every check passed"
  exit 0
}

# ----------------------------------------------------------------------------
# Input files
# ----------------------------------------------------------------------------

set missing {}
foreach file [concat $libs [list $sdc_file]] {
  if {![file readable $file]} { lappend missing $file }
}
foreach level $levels {
  set netlist($level) $inputs/$level/layout/final.v
  set spef($level)    $inputs/$level/parasitics/$corner.spef
  if {![file readable $netlist($level)]} { lappend missing $netlist($level) }
}
if {[llength $missing]} {
  fail inputs "missing [join $missing {, }]"
  finish
}

set spef_missing {}
foreach level $levels {
  if {![file readable $spef($level)] || [file size $spef($level)] == 0} {
    lappend spef_missing $spef($level)
  }
}
if {[llength $spef_missing]} {
  fail parasitics "missing [join $spef_missing {, }], timed without them"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
foreach level $levels {
  read_verilog $netlist($level)
}
if {[catch {link_design wpq_top} message] || [catch {get_cells *} message]} {
  fail link "wpq_top does not link: $message"
  finish
}

# Every partition instance must be the partition's own netlist, and no leaf
# may be left without a Liberty cell.
set unlinked {}
foreach {name module} $partitions {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
    lappend unlinked $name
  }
}
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend black_boxes [get_full_name $cell]
  }
}
dict set figures leaf_cells_without_liberty [llength $black_boxes]
if {[llength $unlinked] || [llength $black_boxes]} {
  fail link "partitions not linked: [llength $unlinked] ([join $unlinked { }]), cells without Liberty:\
    [llength $black_boxes] ([join [lrange $black_boxes 0 4] { }])"
} else {
  pass link "[expr {[llength $partitions] / 2}] partition instances linked, every leaf has a Liberty cell"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# A flat layout whose names hold a slash is written with another divider,
# which the reader must be told.
proc read_one_spef {file path} {
  set channel [open $file]
  set head [read $channel 2000]
  close $channel
  set divider /
  regexp {\*DIVIDER (\S)} $head -> divider
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  sta::set_path_divider /
}

proc read_parasitics {} {
  global spef partitions
  if {[file readable $spef(wpq_top)] && [file size $spef(wpq_top)] > 0} {
    read_one_spef $spef(wpq_top) ""
  }
  foreach {name module} $partitions {
    if {[file readable $spef($module)] && [file size $spef($module)] > 0} {
      read_one_spef $spef($module) $name
    }
  }
}

set spef_read [expr {![catch {read_parasitics} message]}]
if {!$spef_read} {
  fail parasitics "read_spef stopped: $message"
}

# The port budgets count from the mean clock arrival at the registers of the
# layout that the constraints are read on (at_mean_arrival). At the top,
# sign-off reads each partition as a block and leaves its registers out of
# that mean, so the budgets of the top's ports count from the top's own
# registers. Read flat, every partition's registers would join the mean and
# move the reference of every port budget. So whenever the constraints
# source the arrival helpers, their register list is narrowed to the top's
# own registers, as sign-off measures it.
proc flat_top_registers_only {} {
  global partitions
  if {[info commands ::clock_arrival::latencies] eq ""} {
    fail constraints "the constraints' arrival helpers have no latencies procedure to narrow"
    return
  }
  if {[info commands ::clock_arrival::latencies_flat] ne ""} {
    rename ::clock_arrival::latencies_flat {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::latencies_flat
  set prefixes [lmap {name module} $partitions {string cat $name /}]
  proc ::clock_arrival::latencies [list [list skip {}] [list prefixes $prefixes]] {
    set found {}
    dict for {clock pins} [latencies_flat $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        set inside 0
        foreach prefix $prefixes {
          if {[string first $prefix $name] == 0} { set inside 1; break }
        }
        if {!$inside} { dict set found $clock $pin $corners }
      }
    }
    return $found
  }
  incr ::flat_narrowed
}
proc flat_after_source {command code result op} {
  if {$code == 0 && [file tail [lindex $command end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""} {
    flat_top_registers_only
  }
}
set ::flat_narrowed 0
trace add execution source leave flat_after_source

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail constraints "$sdc_file: $message"
  finish
}

trace remove execution source leave flat_after_source
if {$::flat_narrowed == 0} {
  fail constraints "$sdc_file sources no arrival helpers, so the port budgets' reference was not narrowed to the top's registers"
}

# The top's constraints meet no register file, so the bank's doubled derate
# for the macro's typical-only view is applied here as well.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]
set_operating_conditions -analysis_type on_chip_variation

# Loads set by the constraints reach a net's reduced model only when the
# parasitics are read again.
if {$spef_read && [catch {read_parasitics} message]} {
  fail parasitics "read_spef stopped: $message"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail parasitics "report_parasitic_annotation not understood"
  set unannotated_pins {}
} else {
  set first [expr {[string first "unannotated drivers." $text] + 20}]
  set last  [expr {[string first "Found $partial partially" $text] - 1}]
  set unannotated_pins [lmap line [split [string trim [string range $text $first $last]] \n] {string trim $line}]
}

# Drivers whose net has a load, the ones that matter to timing. The count
# stops a little past the limit, since the pins can number thousands.
set loaded {}
set counted_all 1
foreach name $unannotated_pins {
  if {[llength $loaded] > 2 * $unannotated_max} {
    set counted_all 0
    break
  }
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  }
}
if {[info exists partial]} {
  dict set figures unannotated_drivers $unannotated
  dict set figures unannotated_loaded_drivers [llength $loaded]
  dict set figures partially_unannotated_drivers $partial
  set count [expr {$counted_all ? [llength $loaded] : "over [llength $loaded]"}]
  set text "$count loaded drivers unannotated (of $unannotated), $partial partially, at most $unannotated_max"
  if {[llength $loaded] + $partial > $unannotated_max} {
    fail parasitics "$text: [join [lrange $loaded 0 4] { }]"
  } else {
    pass parasitics $text
  }
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

proc worst_paths {side count} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [format "%.1f %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  return [lrange $paths 0 [expr {$count - 1}]]
}

foreach {item side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns] || ![string is double -strict $tns] || abs($wns) >= 1e20} {
    fail $item "no slack found ($wns, $tns)"
    continue
  }
  set paths [worst_paths $side 5]
  dict set figures ${item}_wns_ps [format %.1f $wns]
  dict set figures ${item}_tns_ps [format %.1f $tns]
  dict set lists ${item}_worst_paths $paths
  set text [format "WNS %.1f ps, TNS %.1f ps, worst %s" $wns $tns [lindex $paths 0]]
  if {$wns < 0.0} {
    fail $item $text
  } else {
    pass $item $text
  }
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 1
}

# ----------------------------------------------------------------------------
# Clock arrival at flops and macros
# ----------------------------------------------------------------------------

# Rising-edge arrival at every flop clock pin and every register file clock
# pin (clock gates are not sinks), late and early, by clock.
set sinks [all_registers -clock_pins -edge_triggered]
foreach macro [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  lappend sinks {*}[get_pins -of_objects $macro -filter "is_clock"]
}
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  foreach clock $clocks {
    set clock [get_name $clock]
    dict set late  $clock $name [get_property $pin arrival_max_rise]
    dict set early $clock $name [get_property $pin arrival_min_rise]
  }
}
dict set figures clock_sinks [llength $sinks]
dict set figures unclocked_sinks [llength $unclocked]
if {[llength $unclocked]} {
  fail clocks "[llength $unclocked] of [llength $sinks] flop and macro clock pins see no clock: [join [lrange $unclocked 0 4] { }]"
} else {
  pass clocks "[llength $sinks] flop and macro clock pins clocked"
}

# pins of one clock sorted by arrival, {name time} pairs
proc by_arrival {arrivals clock} {
  set pairs {}
  dict for {name time} [dict get $arrivals $clock] {
    lappend pairs [list $name $time]
  }
  return [lsort -real -index 1 $pairs]
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# Late arrival at SS, with the derates and the port's driving cell that the
# constraints set, against the cap. At FF the early arrival is recorded.
set arrivals [expr {$corner eq "FF" ? $early : $late}]
set side     [expr {$corner eq "FF" ? "early" : "late"}]
foreach clock [lsort [dict keys $arrivals]] {
  set sorted [by_arrival $arrivals $clock]
  set least [lindex $sorted 0 1]
  set most  [lindex $sorted end 1]
  set worst [lmap pair [lrange [lreverse $sorted] 0 4] {format "%s %.1f" {*}$pair}]
  dict set figures insertion_${clock}_${side}_max_ps [format %.1f $most]
  dict set figures insertion_${clock}_${side}_min_ps [format %.1f $least]
  dict set lists insertion_${clock}_${side}_worst $worst
  set text [format "%s insertion, %s, %.1f to %.1f ps over %d pins, latest %s" \
    $clock $side $least $most [llength $sorted] [lindex $worst 0]]
  if {$clock eq "clk_core" && $corner eq "SS"} {
    append text [format ", cap %.0f ps" $insertion_limit]
    if {$most > $insertion_limit} {
      fail insertion $text
    } else {
      pass insertion $text
    }
  } else {
    puts "FLAT FIGURE $corner: $text"
  }
}
if {$corner eq "SS" && ![dict exists $late clk_core]} {
  fail insertion "clk_core reaches no flop or macro clock pin"
}

# ----------------------------------------------------------------------------
# Skew at the port registers of the top
# ----------------------------------------------------------------------------

# Registers whose D is fed from a functional data port, or whose Q feeds
# one, through combinational logic only. Clocks, resets and scan ports are
# left out, and clock gates are not registers here.
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
set left_out {clk_core clk_apb rst_core_n rst_apb_n scan_en scan_in scan_out}
set port_registers [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set port_name [get_full_name $port]
  regsub {\[\d+\]$} $port_name {} base
  if {$base in $left_out} continue
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pin_of $cell]} {
      dict set port_registers [dict get $clock_pin_of $cell] 1
    }
  }
}
dict set figures port_registers [dict size $port_registers]
foreach clock [lsort [dict keys $arrivals]] {
  set sorted {}
  foreach pair [by_arrival $arrivals $clock] {
    if {[dict exists $port_registers [lindex $pair 0]]} {
      lappend sorted $pair
    }
  }
  if {[llength $sorted] == 0} continue
  set spread [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]
  dict set figures port_skew_${clock}_${side}_ps [format %.1f $spread]
  puts [format "FLAT FIGURE %s: %s port register skew, %s, %.1f ps over %d registers, earliest %s %.1f, latest %s %.1f" \
    $corner $clock $side $spread [llength $sorted] {*}[lindex $sorted 0] {*}[lindex $sorted end]]
}
if {[dict size $port_registers] == 0} {
  fail port_skew "no register found behind a data port"
}

finish
