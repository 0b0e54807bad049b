# ============================================================================
# clock_trunk_ndr.tcl : wide wires for a partition's clock trunk
# ============================================================================
# The bank is about 256 um wide and 37 um tall, and its four-way tree
# (clock_tree.tcl) reaches the registers at its east end over three trunk
# nets of about 80 um each, against two short ones to the west. On the
# 1.0 GHz grade's routed bank (run 24) the trunk ran more on metal 4 and 5
# than at 850 MHz, and the port registers at the east end, the drain
# outputs, were clocked up to 56 ps after the mean (sign-off's bar: 5% of
# the period, 50 ps). Every net above the tree's leaf level therefore gets
# wires of the layers' next legal width (0.12 um on metal 4 and 5, 0.16 um
# on metal 6, from their width tables), which cut the east end's lead over
# the mean from 60 to 43 ps on a trial route (run 24). The rule's spacing is
# below the 0.072 um that the layers' spacing tables give a wire this wide,
# so the router keeps that. Metal 1 to 3 keep their default width for pin
# access.
#
#   LEVEL, PRE_IN (tree stage's database), PRE_OUT

read_db $::env(PRE_IN)
source flow/layout_setup.tcl
set_signal_layers
layout_stage_begin clock_trunk_ndr

create_ndr -name clock_trunk -width {M4:M5 0.12 M6 0.16} -spacing {M4:M5 0.048 M6 0.064}

# A trunk net is driven by the clock port's buffer, by the register tree's
# own buffer (a bank's, cts.tcl) or by a tree node, and feeds at least one
# further tree node or that buffer.
set block [ord::get_db_block]
set nets 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkport_|clkreg_|clktree_)} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set feeds_node 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(clkreg_|clktree_)} [[$iterm getInst] getName]]} {
      set feeds_node 1
    }
  }
  if {$feeds_node} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr nets
  }
}
if {$nets == 0} {
  error "clock_trunk_ndr: no trunk net found"
}
puts "clock_trunk_ndr: $nets trunk nets with wide wires"

write_db $::env(PRE_OUT)
layout_stage_end
