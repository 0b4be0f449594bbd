# Slack of the released top, for comparison

source flow/cobh_rtm/setup.tcl
set eco_dir $::env(ECO_DIR)
set start_db $::env(ECO_START)/final.odb
source flow/lib/read_design.tcl

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START)/final.spef
}
set slack_label released
set slack_dir $eco_dir/reports
file mkdir $slack_dir
source eco/slack.tcl
