# Block timing model against flat timing

lassign $argv report_dir tolerance
set corners {slow fast}

# Read the figures of both sides
proc read_figures {path} {
  if {![file isfile $path]} {
    return {}
  }
  set channel [open $path]
  set figures {}
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line item figure value
    dict set figures "$item $figure" $value
  }
  close $channel
  return $figures
}

# Group the ports as the interfaces are listed
proc group_of {item} {
  switch -glob -- $item {
    rx_data_* { return "PHY receive (rx_data to rx_clk)" }
    tx_data_* - tx_idle_* { return "PHY transmit (tx_data, tx_idle)" }
    peer_* { return "peer handshake (peer_*)" }
    mgmt_* { return "register port (mgmt_*)" }
    core_clk - reg_clk { return "$item insertion" }
    rx_clk_* { return "rx_clk insertion" }
    tx_clk_* { return "tx_clk insertion" }
  }
  return $item
}

# Compare each figure and keep the worst difference of each group
set report [open $report_dir/liberty_flat.rpt w]
set failed 0
foreach corner $corners {
  set flat [read_figures $report_dir/liberty_flat_$corner.txt]
  set model [read_figures $report_dir/liberty_model_$corner.txt]
  if {![dict size $flat] || ![dict size $model] || [lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
    puts $report "liberty flat $corner: FAIL, the two sides did not give the same figures"
    incr failed
    continue
  }
  set worst {}
  dict for {key flat_value} $flat {
    lassign $key item figure
    set model_value [dict get $model $key]
    if {$flat_value eq "none" || $model_value eq "none"} {
      if {$flat_value ne $model_value} {
        puts $report "liberty flat $corner: $item $figure is timed on one side only (flat $flat_value, model $model_value)"
        incr failed
      }
      continue
    }
    set difference [expr {$model_value - $flat_value}]
    set group [group_of $item]
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
      dict set worst $group [list $difference "$item $figure" $flat_value $model_value]
    }
  }
  puts $report [format "%-34s %-6s %-28s %9s %9s %8s" "group" "corner" "largest difference at" "flat" "model" "diff"]
  dict for {group entry} $worst {
    lassign $entry difference figure flat_value model_value
    set mark [expr {abs($difference) <= $tolerance ? "" : "  over"}]
    if {$mark ne ""} {
      incr failed
    }
    puts $report [format "%-34s %-6s %-28s %9.2f %9.2f %+8.2f%s" $group $corner $figure $flat_value $model_value $difference $mark]
  }
}
if {$failed} {
  puts $report "liberty flat: FAIL, $failed of the compared groups lie more than $tolerance ps from flat timing or were not compared"
} else {
  puts $report "liberty flat: pass, every figure within $tolerance ps of flat timing at the slow and fast corners"
}
close $report
exit [expr {$failed > 0}]
