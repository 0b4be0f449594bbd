# Lane edits on the routed database

set level rtm_lane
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

proc is_buffer {inst} {
  regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUFx|HB[0-9]|INVx)} [[$inst getMaster] getName]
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

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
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

# Buffer the reset ports
# Placement buffers a port that reaches only asynchronous reset pins only where repair finds a
# hazard, and in release 1.3's layout tx_rst_n reached its two reset flops bare.
foreach port {core_rst_n rx_rst_n tx_rst_n} {
  set net [$block findNet $port]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![is_buffer [$iterm getInst]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $port -buffer_name ${port}_buffer]
    puts "lane edit: $port buffered by [$buffer getName]"
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
      }
    }
  } else {
    puts "lane edit: $port already buffered"
  }
}

# Move a synchronizer's first stage off the end of each chain
# The scan stitch orders a chain by place, so it can end on stage_q[0] of a sync_bit, whose
# output then reaches scan_out beside the second stage. That stage swaps places with the
# flop before it in the chain, which keeps the chain's length and inversions.
foreach port [$block getBTerms] {
  if {![string match "scan_out*" [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set last_buffer NULL
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set last_buffer [$driver getInst]
    set driver [driver_of [[buffer_input $last_buffer] getNet]]
  }
  if {$last_buffer eq "NULL"} {
    puts "lane edit: [$port getName] has no buffer before it"
    exit 1
  }
  set stage [flop_behind $net]
  if {$stage eq "NULL"} {
    puts "lane edit: [$port getName] has no flop behind it"
    exit 1
  }
  if {![is_first_stage $stage]} {
    puts "lane edit: [$port getName] ends on [$stage getName]"
    continue
  }
  set previous_net [[pin_of $stage SI] getNet]
  set before [flop_behind $previous_net]
  if {$before eq "NULL" || [is_first_stage $before]} {
    puts "lane edit: the flop before [$stage getName] is no place to end the chain"
    exit 1
  }
  set stage_out [[buffer_input $last_buffer] getNet]
  set before_in [[pin_of $before SI] getNet]
  odb::dbITerm_disconnect [pin_of $stage SI]
  odb::dbITerm_connect [pin_of $stage SI] $before_in
  odb::dbITerm_disconnect [pin_of $before SI]
  odb::dbITerm_connect [pin_of $before SI] $stage_out
  odb::dbITerm_disconnect [buffer_input $last_buffer]
  odb::dbITerm_connect [buffer_input $last_buffer] $previous_net
  lappend touched $previous_net $stage_out $before_in
  puts "lane edit: [$port getName] ends on [$before getName], after [$stage getName]"
}

# Place and route the edits
detailed_placement
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/lane_edits_drc.rpt -verbose 1
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement

# Report the slack on the extracted wires
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build_dir/lane_edits.spef
read_spef $build_dir/lane_edits.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build_dir/eco.odb
