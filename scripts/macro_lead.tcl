# ============================================================================
# macro_lead.tcl : lead of the bank's register-file clocks over its flops
# ============================================================================
# Reads a routed bank's netlist and its sign-off extraction at FF, with the
# bank's constraints and the tree built, and gives for each register-file
# clock pin (wclk and rclk of every macro) its lead: the mean rising-edge
# arrival at the bank's flop clock pins less the arrival at the pin. Each
# lead must be at least the specification's floor (section 8, "Clocks and
# insertion"). An arrival is taken midway between the early and the late
# one of the constraints' derates, the measure of the tree stage's report.
#
# LEAD_INPUTS  the level's sign-off folder (layout/final.v, parasitics/FF.spef)
# LEAD_SDC     the bank's functional constraints
# LEAD_LIBS    FF Liberty of the cells and the macro
# LEAD_OUT     folder of the report
# LEAD_NAME    name in the report's lines (wpq_bank, wpq_bank_eco)

set inputs   $::env(LEAD_INPUTS)
set sdc_file $::env(LEAD_SDC)
set libs     $::env(LEAD_LIBS)
set out      $::env(LEAD_OUT)
set name     $::env(LEAD_NAME)

set lead_floor   42.0
set macro_cell   fakeregfile_64x64
set macro_count  9
set pins_a_macro 2

file mkdir $out
set failures {}
set lines    {}

proc fail {item text} {
  global failures name
  puts "LEAD FAIL $item $name: $text"
  lappend failures "$item: $text"
}

proc pass {item text} {
  global name
  puts "LEAD PASS $item $name: $text"
}

proc finish {} {
  global failures name out lines
  set channel [open $out/macro_lead_$name.txt w]
  puts $channel [join $lines \n]
  close $channel
  if {[llength $failures]} {
    puts "LEAD FAIL $name: [llength $failures] failed"
    exit 1
  }
  puts "LEAD PASS $name: every check passed"
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set netlist $inputs/layout/final.v
set spef    $inputs/parasitics/FF.spef
set missing {}
foreach file [concat $libs [list $sdc_file $netlist $spef]] {
  if {![file readable $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail inputs "missing or empty: [join $missing {, }]"
  finish
}

suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
if {[catch {link_design wpq_bank} message]} {
  fail link "wpq_bank does not link: $message"
  finish
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail constraints "$sdc_file: $message"
  finish
}
if {[catch {read_spef $spef} message]} {
  fail parasitics "read_spef stopped: $message"
  finish
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set macro_pins {}
foreach macro [get_cells -quiet -filter "ref_name == $macro_cell"] {
  lappend macro_pins {*}[get_pins -of_objects $macro -filter "is_clock"]
}
set flop_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_cell} {
    lappend flop_pins $pin
  }
}
if {[llength $macro_pins] != $macro_count * $pins_a_macro || [llength $flop_pins] == 0} {
  fail sinks "[llength $macro_pins] register-file clock pins (expected [expr {$macro_count * $pins_a_macro}])\
    and [llength $flop_pins] flop clock pins"
  finish
}

# Every net from the clock port to a sink must carry extracted parasitics:
# the sinks' own nets and each driver's input net back to the port.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail parasitics "report_parasitic_annotation not understood"
  finish
}
set unannotated_pins {}
foreach line [split $text \n] {
  dict set unannotated_pins [string trim $line] 1
}
set clock_drivers {}
foreach pin [concat $macro_pins $flop_pins] {
  set seen {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set driver_name [get_full_name $driver]
    if {[dict exists $clock_drivers $driver_name]} break
    dict set clock_drivers $driver_name 1
    set cell [get_cells -of_objects $driver]
    set inputs_of [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
    if {[llength $inputs_of] == 0} {
      set inputs_of [get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
    if {[llength $inputs_of] != 1} break
    set pin $inputs_of
  }
}
set bare {}
foreach driver_name [dict keys $clock_drivers] {
  if {[dict exists $unannotated_pins $driver_name]} {
    lappend bare $driver_name
  }
}
if {[llength $bare]} {
  fail parasitics "[llength $bare] of [dict size $clock_drivers] clock drivers unannotated: [join [lrange $bare 0 4] { }]"
} else {
  pass parasitics "[dict size $clock_drivers] clock drivers annotated ($unannotated unannotated drivers in all)"
}

# ----------------------------------------------------------------------------
# Lead
# ----------------------------------------------------------------------------

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set sum 0.0
set count 0
set unclocked {}
foreach pin $flop_pins {
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set sum [expr {$sum + $time}]
  incr count
}
foreach pin $macro_pins {
  if {[arrival $pin] eq ""} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] || $count == 0} {
  fail clocks "[llength $unclocked] sinks without a clock arrival: [join [lrange $unclocked 0 4] { }]"
  finish
}
set mean [expr {$sum / $count}]
lappend lines [format "flops: %d clock pins, mean arrival %.1f ps at FF" $count $mean]

set leads {}
foreach pin $macro_pins {
  set time [arrival $pin]
  lappend leads [list [get_full_name $pin] $time [expr {$mean - $time}]]
}
set short 0
foreach entry [lsort -real -index 2 $leads] {
  lassign $entry pin_name time lead
  set verdict [expr {$lead < $lead_floor ? "short" : "ok"}]
  if {$lead < $lead_floor} {
    incr short
  }
  lappend lines [format "%-40s arrival %6.1f ps  lead %5.1f ps  %s" $pin_name $time $lead $verdict]
}
set least [lindex [lsort -real -index 2 $leads] 0]
set most  [lindex [lsort -real -index 2 $leads] end]
set text [format "%d register-file clock pins lead the flops' mean of %.1f ps by %.1f to %.1f ps at FF, floor %.0f ps, least %s" \
            [llength $leads] $mean [lindex $least 2] [lindex $most 2] $lead_floor [lindex $least 0]]
if {$short} {
  fail lead "$short short: $text"
} else {
  pass lead $text
}
foreach line $lines {
  puts "  $line"
}
finish
