# Slack of each corner in functional mode

set lines {}
foreach corner {slow fast} {
  set setup [find_timing_paths -path_delay max -corner $corner -sort_by_slack -group_path_count 1]
  set hold [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 1]
  lappend lines [format "slack %s: %s corner setup wns %.1f tns %.1f, hold wns %.1f, worst setup endpoint %s" \
    $slack_label $corner [get_property [lindex $setup 0] slack] [total_negative_slack -corner $corner -max] \
    [get_property [lindex $hold 0] slack] [get_full_name [get_property [lindex $setup 0] endpoint]]]
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {fanout} -digits 1 > $slack_dir/${slack_label}_${corner}_setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $slack_dir/${slack_label}_${corner}_hold.rpt
}
puts [join $lines \n]
set file [open $slack_dir/${slack_label}_slack.rpt w]
puts $file [join $lines \n]
close $file
