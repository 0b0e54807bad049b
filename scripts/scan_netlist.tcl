# ============================================================================
# scan_netlist.tcl : placed netlist of one level for scan shift
# ============================================================================

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# A net left behind when the stitch moved a port (a tie and its buffer) keeps
# the port's name, and write_verilog would then drive the port from it. Such
# a net is renamed in this session only.
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $ports $name]} continue
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $name] >= 0} continue
  set drivers [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])" : [continue]}
  }]
  set loads [expr {[llength [$net getITerms]] - [llength $drivers]}]
  puts "NOTE $::env(NETLIST_LEVEL): net $name is off its port, driven by [join $drivers {, }], $loads loads"
  $net rename "${name}_off_port"
}

write_verilog $::env(NETLIST_OUT)
