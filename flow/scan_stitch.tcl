# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set level $::env(LEVEL)
set out   build/$level
read_db $::env(STITCH_IN)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# The clock is traced back through clock gates and buffers to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $clock $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# A serpentine over horizontal bands, so each link stays short. Chains of one
# domain then take equal runs of the order.
set band [expr {$::env(SCAN_BAND_UM) * $micron}]

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2 / $band)}]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
  }
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then also reach a port.
proc first_stage {inst} {
  return [string match *stage1_reg [$inst getName]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set chains_by_clock [dict create]
foreach {clock scan_in scan_out} $::env(SCAN_CHAINS) {
  dict lappend chains_by_clock $clock [list $scan_in $scan_out]
}

dict for {clock insts} $domains {
  if {![dict exists $chains_by_clock $clock]} {
    error "scan_stitch: [llength $insts] scan flops on $clock, which has no chain"
  }
}

set report [open $out/scan_chains.txt w]
dict for {clock chains} $chains_by_clock {
  if {![dict exists $domains $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set order [serpentine [dict get $domains $clock] $band]
  set count [llength $chains]
  set total [llength $order]

  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] scan_in scan_out
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set links [lrange $order $first $last]
    if {[llength $links] > 1 && [first_stage [lindex $links end]]} {
      set links [lreplace $links end-1 end [lindex $links end] [lindex $links end-1]]
    }

    set in_term [$block findBTerm $scan_in]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $scan_in]
      $in_term connect $net
    }
    foreach inst $links {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    set out_term [$block findBTerm $scan_out]
    set tied [$out_term getNet]
    $out_term disconnect
    $out_term connect $net

    # The tie that held the port low may sit behind the port buffer, so the
    # buffers and the tie are removed back along the dead path.
    set dead $tied
    while {$dead ne "NULL" && [llength [$dead getBTerms]] == 0 && [llength [$dead getITerms]] == 1} {
      set driver [[lindex [$dead getITerms] 0] getInst]
      set master [[$driver getMaster] getName]
      if {![regexp {^(TIE|BUF)} $master]} break
      set next [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $dead
      set dead $next
    }

    puts $report "$scan_in $scan_out $clock [llength $links]"
    foreach inst $links {
      puts $report "  [$inst getName]"
    }
    puts "scan chain $scan_in -> $scan_out on $clock: [llength $links] flops"
  }
}
close $report

write_db $::env(STITCH_OUT)
