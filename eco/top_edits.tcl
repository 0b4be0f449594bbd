# Top edits on the routed database

set level cobh_rtm
source flow/$level/setup.tcl
set start_db $build_dir/eco.odb
source flow/lib/read_design.tcl

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir $build_dir/reports
set touched {}

# Find the cell that drives a net, and the one input pin of a buffer
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^(BUFx|HB[0-9]|INVx)} [[$inst getMaster] getName]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Tell the first stage of a sync_bit, whose name the database may keep escaped
proc is_first_stage {inst} {
  set name [$inst getName]
  expr {[string first {stage_q\[0\]} $name] >= 0 || [string first {stage_q[0]} $name] >= 0}
}

# Find the flop behind a net, through buffers and inverters
proc flop_behind {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set driver [driver_of [[buffer_input [$driver getInst]] getNet]]
  }
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  return NULL
}

remove_fillers
global_route -start_incremental

# Collect the ends of the chain branches
# Each branch ends at a lockup latch's D pin or at a scan_out port.
set ends {}
foreach inst [$block getInsts] {
  if {[string match "scan_lockup_*" [$inst getName]]} {
    lappend ends [pin_of $inst D]
  }
}
foreach port [$block getBTerms] {
  if {[string match "scan_out*" [$port getName]]} {
    lappend ends $port
  }
}

# Move the last other flop of a branch behind its synchronizer first stages
# The scan stitch orders a branch by place, so it can end on stage_q[0] of a sync_bit, whose
# output then reaches a lockup latch or scan_out beside the second stage, and the stages of
# neighbouring sync_bits can stand in a row there. The nearest flop before them that is no
# first stage moves to the end of the branch. Each net keeps its driver, so the chain keeps
# its length and inversions.
foreach end $ends {
  set end_is_pin [string match "*dbITerm*" $end]
  set end_net [$end getNet]
  set end_name [expr {$end_is_pin ? "[[$end getInst] getName]/D" : [$end getName]}]
  set last [flop_behind $end_net]
  if {$last eq "NULL"} {
    puts "top edit: $end_name has no flop behind it"
    exit 1
  }
  if {![is_first_stage $last]} {
    continue
  }
  if {!$end_is_pin} {
    puts "top edit: $end_name ends on a first stage behind a port"
    exit 1
  }

  # Walk back to the nearest flop that may end the branch
  set after $last
  set mover [flop_behind [[pin_of $after SI] getNet]]
  set stages 1
  while {$mover ne "NULL" && [is_first_stage $mover]} {
    set after $mover
    set mover [flop_behind [[pin_of $after SI] getNet]]
    incr stages
  }
  if {$mover eq "NULL" || [string match "scan_lockup_*" [$mover getName]]} {
    puts "top edit: no flop before [$last getName] may end the branch"
    exit 1
  }

  # Take the mover out of its place and put it at the end
  set mover_in [[pin_of $mover SI] getNet]
  set mover_out [[pin_of $after SI] getNet]
  odb::dbITerm_disconnect [pin_of $after SI]
  odb::dbITerm_connect [pin_of $after SI] $mover_in
  odb::dbITerm_disconnect [pin_of $mover SI]
  odb::dbITerm_connect [pin_of $mover SI] $end_net
  odb::dbITerm_disconnect $end
  odb::dbITerm_connect $end $mover_out
  lappend touched $mover_in $mover_out $end_net
  puts "top edit: $end_name ends on [$mover getName], after $stages first stages up to [$last getName]"
}
puts "top edit: [llength $ends] branch ends checked"

# Place and route the edits
detailed_placement
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/top_edits_drc.rpt -verbose 1
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement

# Report the slack on the extracted wires
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build_dir/top_edits.spef
read_spef $build_dir/top_edits.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build_dir/eco.odb
