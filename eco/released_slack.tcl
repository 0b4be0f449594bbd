# Slack of the released top, for comparison

source flow/cobh_rtm/setup.tcl
set eco_dir $::env(BUILD)/cobh_rtm_eco
set start_db $build_dir/final.odb
source flow/lib/read_design.tcl

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set slack_label released
set slack_dir $eco_dir/reports
file mkdir $slack_dir
source eco/slack.tcl
