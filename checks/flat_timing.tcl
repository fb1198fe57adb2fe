# ============================================================================
# flat_timing.tcl : setup and hold across the hierarchy, one scene
# ============================================================================

set check  flat_timing
set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set result $::env(RESULT)
source checks/flat_design.tcl

read_parasitics
check_annotation

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    fail "no slack in $mode at $corner"
  }
}

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

set file [open $result w]
puts $file [format "%s %s %.2f %.2f %.2f %.2f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $file
puts [format "flat_timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
