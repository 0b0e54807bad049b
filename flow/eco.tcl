# ============================================================================
# eco.tcl : placement edits on the routed database
# ============================================================================

read_db $::env(ECO_IN)
source flow/layout_setup.tcl
layout_stage_begin eco
set block [ord::get_db_block]
set_signal_layers
set_thread_count $::env(ROUTE_THREADS)

set edits flow/eco_$level.tcl
if {![file exists $edits]} {
  puts "eco: no edits for $level"
  write_db $out/7_2_eco.odb
  layout_stage_end
  exit
}

# Every cell but the edited ones is locked, so legalization moves only those,
# and the wires of each net on an edited cell are taken up for the router.
set edited {}
proc eco_move {name dx_um dy_um} {
  global edited
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [dbu $dx_um]}] [expr {$y + [dbu $dy_um]}]
  lappend edited $inst
  puts [format "eco: %s moved by %.3f %.3f um" $name $dx_um $dy_um]
}

global_route -start_incremental
source $edits
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $edited $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $edited {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set nets 0
foreach inst $edited {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
}
puts "eco: wires of $nets nets taken up"
global_route -end_incremental
detailed_route -output_drc $out/7_2_eco_drc.rpt -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $out/7_2_eco_drc.rpt]} {
  set channel [open $out/7_2_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco: $violations router violations"
write_db $out/7_2_eco.odb
layout_stage_end
