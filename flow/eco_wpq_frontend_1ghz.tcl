# ============================================================================
# eco_wpq_frontend_1ghz.tcl : front-end edits after routing, 1.0 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Shift hops
# ----------------------------------------------------------------------------
# The hops with little hold slack got buffers before global routing
# (flow/shift_hops.tcl). One hop repaired to 3 ps came out at -2.7 ps at FF
# after the reroute (run 24), and one read at 12 ps or more here came out
# at -3.2 ps (run 25), since the reroute moves the clock wires too, so every
# SI still below 16 ps on the routed wires gets a buffer as well. The
# slacks are read before any repair, and all before the first buffer goes
# in. The repair follows the buffers, so that it sees the loads that they
# add to the scan flops' outputs (run 25: 47 pins over the slew limit, on
# outputs that buffers joined after the repair).
source flow/shift_hops.tcl
eco_repair
lappend edited {*}[shift_hop_buffers 16 eco_hop]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The 850 MHz front end's repair (flow/eco_wpq_frontend.tcl), with wider
# margins: every signal net is routed again after this repair, and on the
# grade's first route (run 24) that took the clock-gate enables behind
# hash_sel_reg from +10.4 ps, as repaired here, to -11.9 ps at sign-off, and
# the far pins of a 79-load net from within 10% of the 320 ps slew limit to
# 332 ps at FF. Setup is repaired to 30 ps, slew and capacitance to 20%
# inside their limits. Hold is repaired to 5 ps: 3 ps left one shift hop at
# -2.7 ps after the reroute, and 8 ps added 2,500 cells against 102, most
# on functional paths, which cost setup (run 24, attempts 3 and 4).
eco_repair -design 1 -design_margin 20 -setup 30 -hold 5 -percent 5

# ----------------------------------------------------------------------------
# Clock-gate enables fed from ports
# ----------------------------------------------------------------------------
# A clock gate is clocked a stage ahead of its registers (186 ps against
# their mean of 272 ps at SS), and an enable that comes from a port arrives
# 600 ps after that mean. Run 24's third attempt missed setup there by
# 7.5 ps: hs_valid[3] reaches 26 gates through three BUFx2 in a row (48, 76
# and 85 ps, with edges of 75 to 122 ps), and ICGx1 then needs 55.7 ps of
# setup at a 109 ps edge (about 41 ps at 40 ps). The repair above judged
# the new buffers' nets without wires, so it saw the path 37 ps better than
# the reroute left it. Every buffer in the chain that drives a gate's
# enable with less than 60 ps of setup slack becomes a BUFx6f of its own
# threshold voltage, which sharpens the edge and shortens each stage.
set enable_slack_ps 60
set block [ord::get_db_block]
proc fe_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}
set upsized {}
set enables 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/ENA]
  if {$pin eq ""} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack >= $enable_slack_ps} {
    continue
  }
  incr enables
  set driver [fe_driver [$inst findITerm ENA]]
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([LRS]L?)$} $master -> size vt] || $size >= 6} {
      break
    }
    if {[lsearch -exact $upsized $cell] < 0} {
      lappend upsized $cell
    }
    set driver [fe_driver [$cell findITerm A]]
  }
}
foreach cell $upsized {
  set master [[$cell getMaster] getName]
  regexp {_ASAP7_75t_([LRS]L?)$} $master -> vt
  replace_cell [$cell getName] BUFx6f_ASAP7_75t_$vt
  lappend edited $cell
  puts "eco: $master [$cell getName] became BUFx6f_ASAP7_75t_$vt"
}
puts "eco: $enables clock-gate enables below $enable_slack_ps ps of setup slack, [llength $upsized] buffers upsized on their paths"
eco_report_slack "after edits,"
