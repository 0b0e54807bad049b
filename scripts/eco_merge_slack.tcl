# ============================================================================
# eco_merge_slack.tcl : slack of the registers that the merge refusal gates
# ============================================================================

define_corners SS FF
read_db $::env(MERGE_ODB)
suppress_message STA 1212
foreach lib [concat $::env(WC_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner SS $lib
}
foreach lib [concat $::env(BC_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner FF $lib
}
set ::clock_tree_built 1
read_sdc $::env(MERGE_SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(MERGE_SPEF)
}

# ----------------------------------------------------------------------------
# Gated registers
# ----------------------------------------------------------------------------

# The merge decision reaches the write stage, the source pointers, the
# credit return and every entry's allocation flags.
set groups {
  write_alloc   {write_alloc_reg}
  cr_merge      {cr_merge[*]_reg}
  current_entry {current_entry[*][*]_reg}
  tail_index    {tail_index[*][*]_reg}
  write_address {g_data[*].u_data.write_address[*]_reg}
  entry_valid   {g_entry[*].u_entry.valid_reg}
  entry_young   {g_entry[*].u_entry.youngest_reg}
  entry_blocked {g_entry[*].u_entry.blocked_reg}
}

set tag     $::env(MERGE_TAG)
set minimum $::env(MERGE_MIN_PS)
set status  PASS
set worst   {setup 1e9 hold 1e9}

proc path_slack {pins kind corner} {
  set paths [find_timing_paths -to $pins -path_delay $kind -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

foreach {name pattern} $groups {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts "merge_slack: FAIL $name has no register matching $pattern"
    set status FAIL
    continue
  }
  set pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
  foreach {kind corner check} {max SS setup min FF hold} {
    set result [path_slack $pins $kind $corner]
    if {$result eq {}} {
      puts "merge_slack: FAIL $name has no timed $check path"
      set status FAIL
      continue
    }
    lassign $result slack pin
    puts [format "merge_slack: %s %-13s %d registers, %s %s worst %7.1f ps at %s" \
            $tag $name [llength $cells] $corner $check $slack $pin]
    if {$slack < [dict get $worst $check]} {
      dict set worst $check $slack
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach check {setup hold} {
  set slack [dict get $worst $check]
  if {$slack < $minimum} {
    puts [format "merge_slack: FAIL %s worst %.1f ps, below %s ps" $check $slack $minimum]
    set status FAIL
  }
}
if {$status eq "PASS"} {
  puts [format "merge_slack: PASS %s setup worst %.1f ps, hold worst %.1f ps" $tag [dict get $worst setup] [dict get $worst hold]]
} else {
  exit 1
}
