# ============================================================================
# scan_swap.tcl : scan flops and clock-gate test enables
# ============================================================================

set level $::env(LEVEL)
set out   build/$level

# ----------------------------------------------------------------------------
# Views and netlist
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
# timing groups on output pins in the kit Liberty
suppress_message STA 1212
foreach lib [concat $::env(WC_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $out/1_synth.v
link_design $level

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "$level has no scan_en net"
}

# ----------------------------------------------------------------------------
# Flops to their SDFH twins
# ----------------------------------------------------------------------------
# DFFHQNx1 to x3 have a twin of the same size and pins, plus SE and SI. The
# reset synchronizer stages are DFFASRHQN cells, which have none and stay.
# SI stays open until the chains are stitched by location after placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> size flavour]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    lappend kept "[$inst getName] ($master)"
  }
}

# ----------------------------------------------------------------------------
# Clock-gate test enables
# ----------------------------------------------------------------------------
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $scan_en
  incr gates
}

# ----------------------------------------------------------------------------
# Ties left without loads
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------
puts "scan flops: $swapped"
puts "clock gates on scan_en: $gates"
puts "flops left without scan: [llength $kept]"
foreach line $kept {
  puts "  $line"
}

write_db $out/2_scan.odb
write_verilog $out/2_scan.v
