# Scan chain table from the final netlists

source [file join [file dirname [info script]] rst.tcl]
source [file join [file dirname [info script]] netlist.tcl]
lassign $argv lane_path top_path out_path
set lane_run [run_name LANE_RUN]
set top_run [run_name TOP_RUN]

# Read both netlists
puts "scan chains: reading $lane_path"
set lane [read_netlist $lane_path rtm_lane]
set lane_outputs [dict keys [dict filter [dict get $lane ports] value output]]
puts "scan chains: reading $top_path"
set top [read_netlist $top_path cobh_rtm [dict create rtm_lane $lane_outputs]]

# Trace a clock net back to its port through buffers, inverters and clock gates
proc clock_root {netlist net} {
  set gate ungated
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![dict exists $netlist drivers $net]} {
      return [list $net $gate]
    }
    lassign [dict get $netlist drivers $net] instance pin
    set master [master_of $netlist $instance]
    if {[string match ICG* $master]} {
      if {$gate eq "ungated"} {
        set gate $instance
      }
      set net [pin_net $netlist $instance CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [pin_net $netlist $instance A]
    } else {
      return [list "$instance/$pin" $gate]
    }
  }
  return [list unknown $gate]
}

# Find the next scan stage on a net: a flop's SI, a latch's D, a partition's scan input,
# a buffer or inverter that leads on to one, or the level's scan output
proc next_stage {netlist net depth} {
  if {[string match {scan_out\[*\]} $net]} {
    return [list port $net {}]
  }
  set buffers {}
  foreach load [expr {[dict exists $netlist loads $net] ? [dict get $netlist loads $net] : {}}] {
    lassign $load instance pin
    set master [master_of $netlist $instance]
    if {$pin eq "SI" && [string match SDF* $master]} {
      return [list flop $instance {}]
    }
    if {$pin eq "D" && [string match DLL* $master]} {
      return [list lockup $instance {}]
    }
    if {$master eq "rtm_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      return [list partition $instance $chain]
    }
    if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
      lappend buffers $instance
    }
  }
  if {$depth > 8} {
    return {}
  }
  foreach instance $buffers {
    set found [next_stage $netlist [pin_net $netlist $instance Y] [expr {$depth + 1}]]
    if {[llength $found]} {
      set inverters [lindex $found 2]
      if {[string match INV* [master_of $netlist $instance]]} {
        lappend inverters $instance
      }
      return [list {*}[lrange $found 0 1] $inverters]
    }
  }
  return {}
}

# Follow one chain from its scan input to its scan output
# A flop inverts because SDFH has only QN. A lockup latch is counted apart from the flops.
proc trace_chain {netlist chain lane_chains} {
  set net "scan_in\[$chain\]"
  set result [dict create flops 0 lockups 0 inverters 0 inverted 0 gates {} changes 0 clock "" end "" partition ""]
  set previous_gate ""
  for {set steps 0} {$steps < 100000} {incr steps} {
    set found [next_stage $netlist $net 0]
    if {![llength $found]} {
      dict set result end "broken at $net"
      return $result
    }
    lassign $found kind instance inverters
    dict incr result inverters [llength $inverters]
    dict set result inverted [expr {([dict get $result inverted] + [llength $inverters]) % 2}]
    switch $kind {
      port {
        dict set result end $instance
        return $result
      }
      flop {
        dict incr result flops
        dict set result inverted [expr {![dict get $result inverted]}]
        lassign [clock_root $netlist [pin_net $netlist $instance CLK]] root gate
        if {[dict get $result clock] eq ""} {
          dict set result clock $root
        } elseif {[dict get $result clock] ne $root} {
          dict set result clock "mixed"
        }
        if {$gate ni [dict get $result gates]} {
          dict lappend result gates $gate
        }
        if {$previous_gate ne "" && $gate ne $previous_gate} {
          dict incr result changes
        }
        set previous_gate $gate
        set net [pin_net $netlist $instance QN]
      }
      lockup {
        dict incr result lockups
        set net [pin_net $netlist $instance Q]
      }
      partition {
        set inner [dict get $lane_chains [lindex $found 2]]
        foreach key {flops lockups inverters changes} {
          dict incr result $key [dict get $inner $key]
        }
        dict set result inverted [expr {[dict get $result inverted] ^ [dict get $inner inverted]}]
        set lane_clock [dict get $inner clock]
        lassign [clock_root $netlist [pin_net $netlist $instance $lane_clock]] root gate
        dict set result clock $root
        dict set result gates [list $gate]
        dict set result partition $instance
        set net [pin_net $netlist $instance scan_out [lindex $found 2]]
      }
    }
  }
  dict set result end "no end after $steps stages"
  return $result
}

# Trace the lane's chains
set faults 0
set lane_chains {}
set rows {}
foreach chain {0 1 2} {
  set result [trace_chain $lane $chain {}]
  dict set lane_chains $chain $result
  puts [format "scan chains: rtm_lane chain %d on %s, %d flops, %d lockups, ends at %s" \
    $chain [dict get $result clock] [dict get $result flops] [dict get $result lockups] [dict get $result end]]
  if {[dict get $result end] ne "scan_out\[$chain\]"} {
    incr faults
  }
  lappend rows [list $chain ``[dict get $result clock]`` [dict get $result flops] ``scan_in\[$chain\]`` \
    ``[dict get $result end]`` [expr {[dict get $result inverted] ? "yes" : "no"}] [dict get $result lockups]]
}
set body [list_table "Scan chains of rtm_lane (run $lane_run)" \
  {Chain Clock Flops "Scan input" "Scan output" "Output inverted" "Lockup latches"} $rows]

# Trace the top's chains, each lane chain through its partition
set rows {}
set total 0
for {set chain 0} {$chain < 26} {incr chain} {
  set result [trace_chain $top $chain $lane_chains]
  set owner [expr {[dict get $result partition] ne "" ? "``[dict get $result partition]``" : "top"}]
  set gates [dict get $result gates]
  set branches [expr {$gates eq "ungated" ? "ungated" : [llength [lsearch -all -inline -not $gates ungated]]}]
  if {[llength $gates] > 1 && "ungated" in $gates} {
    append branches " and ungated"
  }
  puts [format "scan chains: cobh_rtm chain %d (%s) on %s, %d flops, %d lockups, %d branch changes, ends at %s" \
    $chain $owner [dict get $result clock] [dict get $result flops] [dict get $result lockups] \
    [dict get $result changes] [dict get $result end]]
  if {[dict get $result end] ne "scan_out\[$chain\]"} {
    incr faults
  }
  incr total [dict get $result flops]
  lappend rows [list $chain $owner ``[dict get $result clock]`` $branches [dict get $result flops] \
    ``scan_in\[$chain\]`` ``[dict get $result end]`` [expr {[dict get $result inverted] ? "yes" : "no"}] \
    [dict get $result changes] [dict get $result lockups]]
}
append body "\n" [list_table "Scan chains of cobh_rtm with its partitions (runs $top_run and $lane_run)" \
  {Chain Owner Clock "Gated branches" Flops "Scan input" "Scan output" "Output inverted" "Branch changes" "Lockup latches"} $rows]
append body "\n" "The 26 chains hold $total scan flops in all.\n"
write_include $out_path scripts/handoff_tables/scan_chains.tcl [list $lane_path $top_path] $body
if {$faults} {
  puts "scan chains: FAIL, $faults chains do not end at their own scan output"
  exit 1
}
