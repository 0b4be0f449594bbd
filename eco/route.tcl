# ECO detailed routing

source flow/cobh_rtm/setup.tcl
set eco_dir $::env(ECO_DIR)
set start_db $eco_dir/repair.odb
source flow/lib/read_design.tcl
source eco/start_cells.tcl

set block [ord::get_db_block]
set start_time [clock seconds]
set places [start_places $block]
set report_dir $eco_dir/reports
file mkdir $report_dir

# Route the nets without wires
# A pin that the router finds no access to (DRT-1231) stops it. The wires of the nets
# it names are destroyed too and the route is run again, twice at most.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  if {![catch {detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1} message]} {
    break
  }
  puts "eco route: detailed route stopped: $message"
  if {$attempt == 3 || ![regexp {DRT-1231} $message]} {
    error "eco route: detailed route failed"
  }
  global_route -start_incremental
  foreach name [lsort -unique [regexp -all -inline {[^\s,:]+} [lindex [split $message \n] 0]]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco route: wires of $name destroyed"
    }
  }
  global_route -end_incremental
}

# Route again while violations are left, twice at most
# In the full rows around the buffer's control logic the first route of release 1.2 ended
# with 117 violations after its last iteration, and a second run of the router cleared them.
proc drc_count {path} {
  set file [open $path]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
proc route_again {report} {
  for {set round 1} {$round <= 2 && [drc_count $report]} {incr round} {
    puts "eco route: [drc_count $report] violations left, routing again"
    detailed_route -output_drc $report -verbose 1
  }
}
route_again $report_dir/route_drc.rpt

# Stop on violations that the route left, which extraction would read as shorts
set violations [drc_count $report_dir/route_drc.rpt]
if {$violations} {
  error "eco route: $violations violations left after detailed route, in $report_dir/route_drc.rpt"
}

# Repair setup and hold once more on the extracted wires, and slew where it is over
# Estimates before routing put the new cones' long wires short by up to 60 ps, and left a
# few weak new drivers (OAI33xp33) 12 % over the slew limit. Cells that this round adds or
# resizes get their nets routed again. Slew is repaired only on the nets that are over,
# because a repair of every net here added 300 cells and cost 12 ps of setup.
source flow/cobh_rtm/eco.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco_dir/route_first.spef
read_spef $eco_dir/route_first.spef
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "eco route: extracted setup wns [format %.1f [worst_slack -max]] hold wns [format %.1f [worst_slack -min]],\
  $slew_violations slew and $cap_violations capacitance violations"
if {[worst_slack -max] < $eco_setup_margin || [worst_slack -min] < 0 || $slew_violations || $cap_violations} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set locked [lock_start_cells $block]
  set held {}
  foreach inst $locked {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  global_route -start_incremental
  if {$slew_violations || $cap_violations} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set over_nets [dict create]
    foreach line [split $report \n] {
      if {[regexp {^\s*(\S+/\S+)\s.*VIOLATED} $line -> name]} {
        set net [get_nets -of_objects [get_pins $name]]
        dict set over_nets [get_full_name $net] $net
      }
    }
    set_dont_touch [get_nets *]
    unset_dont_touch [dict values $over_nets]
    repair_design
    unset_dont_touch [get_nets *]
    puts "eco route: slew and capacitance repaired on [dict size $over_nets] nets: [join [dict keys $over_nets] {, }]"
  }
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $eco_hold_margin
  set pad_sites $::env(ECO_PAD_SITES)
  if {$pad_sites} {
    set_placement_padding -global -left $pad_sites -right $pad_sites
  }
  detailed_placement
  if {$pad_sites} {
    set_placement_padding -global -left 0 -right 0
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  unlock_cells $locked

  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
          dict set nets [[$term getNet] getName] 1
        }
      }
    }
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  route_again $report_dir/route_drc.rpt
  set file [open $eco_dir/rerouted_nets.txt a]
  puts $file [join [dict keys $nets] \n]
  close $file
  puts "eco route: second round routed [dict size $nets] nets again"
}

# Count the violations left
set violations [drc_count $report_dir/route_drc.rpt]
puts "eco route: $violations violations after detailed route, in [expr {[clock seconds] - $start_time}] s"
if {$violations} {
  error "eco route: violations left in $report_dir/route_drc.rpt"
}

filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement
check_start_places $block $places "eco route"
write_db $eco_dir/route.odb
