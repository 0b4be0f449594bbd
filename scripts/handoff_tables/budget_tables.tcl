# Measured slack of each port group at both levels and flat

source [file join [file dirname [info script]] rst.tcl]
lassign $argv slack_dir out_path route_path
set lane_run [run_name LANE_RUN]
set top_run [run_name TOP_RUN]
set groups {
  rx_in        "PHY receive, ``rx_data`` in"
  tx_out       "PHY transmit, ``tx_data`` and ``tx_idle`` out"
  peer_in      "Peer handshake in"
  peer_out     "Peer handshake out"
  register_in  "Register port in"
  register_out "Register port out"
  boundary_in  "Top to partition"
  boundary_out "Partition to top"
  all          "Every path of the level"
}

# Read every result
set slack {}
set sources {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach level {rtm_lane cobh_rtm flat} {
      set path $slack_dir/slack_${level}_${mode}_$corner.txt
      lappend sources [file tail $path]
      foreach line [split [string trim [read_input $path]] \n] {
        lassign $line group setup hold
        dict set slack $mode $corner $level $group [list $setup $hold]
      }
    }
  }
}

# Show a slack, marking a negative one
proc cell {value} {
  if {$value eq "none"} {
    return "not checked"
  }
  if {$value < 0} {
    return "**[format %+.1f $value]**"
  }
  return [format %+.1f $value]
}

# Write one table for each mode
set body ""
set negative 0
foreach mode {func shift} {
  set rows {}
  foreach {group label} $groups {
    foreach corner {slow fast} {
      set row [list $label $corner]
      foreach level {rtm_lane cobh_rtm flat} {
        if {[dict exists $slack $mode $corner $level $group]} {
          lassign [dict get $slack $mode $corner $level $group] setup hold
          lappend row [cell $setup] [cell $hold]
          foreach value [list $setup $hold] {
            if {$value ne "none" && $value < 0} {
              incr negative
            }
          }
        } else {
          lappend row "" ""
        }
      }
      lappend rows $row
    }
  }
  if {$body ne ""} {
    append body "\n"
  }
  append body [list_table "Worst slack in ps, $mode mode (lane $lane_run, top $top_run, flat $top_run with $lane_run)" \
    {"Port group" Corner "Lane setup" "Lane hold" "Top setup" "Top hold" "Flat setup" "Flat hold"} $rows]
}
write_include $out_path scripts/handoff_tables/budget_tables.tcl [list "$slack_dir/slack_LEVEL_MODE_CORNER.txt"] $body
puts "budget tables: $negative negative slacks"

# Share of the peer path left to the chip
# Each block allows 450 ps outside its flops, which already holds the other block's own part,
# so the chip gets what both blocks leave of one period: their setup slacks and the 41.1 ps
# that the two 408.9 ps inside budgets leave. Hold is met against zero delay outside, so the
# chip may delay the capture clock by the two hold slacks together.
set period 888.889
set uncertainty 30.0
set inside [expr {$period - 450.0 - $uncertainty}]
set rows {}
foreach corner {slow fast} {
  lassign [dict get $slack func $corner flat peer_out] out_setup out_hold
  lassign [dict get $slack func $corner flat peer_in] in_setup in_hold
  set route [expr {$period - $uncertainty - 2 * $inside + $out_setup + $in_setup}]
  lappend rows [list $corner [format %+.1f $out_setup] [format %+.1f $in_setup] [format %.1f $route] \
    [format %+.1f $out_hold] [format %+.1f $in_hold] [format %.1f [expr {$out_hold + $in_hold}]]]
}
set body [list_table "Peer path between two blocks, functional mode (flat, run $top_run with $lane_run)" \
  {Corner "``peer_out`` setup slack (ps)" "``peer_in`` setup slack (ps)" "Chip wire and clock skew, at most (ps)" \
   "``peer_out`` hold slack (ps)" "``peer_in`` hold slack (ps)" "Capture clock later than launch, at most (ps)"} $rows]
write_include $route_path scripts/handoff_tables/budget_tables.tcl [list "$slack_dir/slack_flat_func_CORNER.txt"] $body
