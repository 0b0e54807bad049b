# ============================================================================
# check_placed.tcl : constraints, macros and supplies after placement
# ============================================================================

set level $::env(LEVEL)
set mode  $::env(MODE)
set problems 0

proc problem {text} {
  global problems
  incr problems
  puts "CHECK FAIL: $text"
}

read_db $::env(ODB)
# timing groups on output pins in the kit Liberty
suppress_message STA 1212
foreach lib [concat $::env(WC_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
utl::teeStringBegin
read_sdc constraints/${level}_$mode.sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {\[WARNING STA-\d+\]|\[ERROR STA-\d+\]} $line]} {
    problem "constraints/${level}_$mode.sdc: $line"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers and loops
# ----------------------------------------------------------------------------
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints \
  -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log \n] {
  if {[regexp -nocase {warning|error} $line]} {
    problem "check_setup in $mode: $line"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    problem "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    problem "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    problem "macro $name is off the manufacturing grid at ($x, $y)"
  }
}

set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      problem "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
      if {$open_supplies <= 20} {
        problem "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_supplies > 20} {
  problem "[expr {$open_supplies - 20}] further supply pins are not on a supply net"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[llength [$net getSWires]] == 0} {
    problem "supply net [$net getName] has no grid"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "$level $mode: [llength $macros] macros, $problems problems"
if {$problems} {
  exit 1
}
