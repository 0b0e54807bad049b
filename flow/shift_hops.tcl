# ============================================================================
# shift_hops.tcl : buffers on the scan inputs of shift hops with little hold
# ============================================================================
# A scan flop's SI is fed straight from the previous flop of its chain, and
# registers behind two copies of one clock gate differ by up to 25 ps, so
# many hops have little hold slack at FF. The scan input is free in the shift
# mode alone, at 10 ns, and is held off by scan_en in the functional mode, so
# a buffer on it costs no functional path.
#
# Sourced, the file defines shift_hop_buffers (used by the 1.0 GHz front
# end's ECO stage on the routed wires). Run as a stage with PRE_IN set (the
# 1.0 GHz front end's GROUTE_PRE_TCL), it buffers every hop below
# HOP_SLACK_PS on the tree stage's placement parasitics before global
# routing, so that the buffers are placed with their neighbours free and the
# first route draws their wires. Run 26's ECO stage put 10,950 such buffers
# into the routed front end with every other cell locked, and its reroute
# of every signal net still had 240 router violations after 21 iterations
# and five hours, where the level's first route ended clean in eleven.
#
#   LEVEL, PRE_IN (tree stage's database), PRE_OUT, HOP_SLACK_PS (16)

# Every SI pin with less than slack_ps of hold slack gets a BUFx2 named
# prefix_N; the slacks are all read before the first buffer goes in. Returns
# the new instances.
proc shift_hop_buffers {slack_ps prefix} {
  set block [ord::get_db_block]
  set hop_pins {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/SI]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $slack_ps} {
      lappend hop_pins $pin
    }
  }
  # The resizer makes each name unique from the base name that it is given,
  # so the new buffers are found by their prefix once all are in.
  set hops 0
  foreach pin $hop_pins {
    incr hops
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -buffer_name ${prefix}_$hops -net_name ${prefix}_net_$hops
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] != $hops} {
    error "shift_hops: [llength $cells] $prefix buffers found for $hops pins"
  }
  puts "shift_hops: $hops shift hops below $slack_ps ps of hold slack got a buffer"
  return $cells
}

if {![info exists ::env(PRE_IN)] || [info exists ::env(ECO_IN)]} {
  return
}

# Slow views for setup and fast ones for hold, as in the tree stage.
define_corners SS FF
read_db $::env(PRE_IN)
rename read_liberty read_liberty_corner
proc read_liberty {args} {
  read_liberty_corner -corner SS {*}$args
}
source flow/layout_setup.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty
foreach lib [concat $::env(BC_LIBS) $::env(MACRO_LIBS) [string map {_SS.lib _FF.lib} $block_libs]] {
  read_liberty -corner FF $lib
}
set_signal_layers
layout_stage_begin shift_hops

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
unset_case_analysis [get_ports -quiet scan_en]
estimate_parasitics -placement
set hop_slack_ps [expr {[info exists ::env(HOP_SLACK_PS)] ? $::env(HOP_SLACK_PS) : 16}]
shift_hop_buffers $hop_slack_ps pre_hop

# The buffers go in at their loads' pins, and the legalizer moves them and
# their neighbours to rows that have room.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts [format "shift_hops: %s setup worst %.1f ps, hold worst %.1f ps" $corner \
          [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
          [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
write_db $::env(PRE_OUT)
layout_stage_end
