# ECO timing repair and global routing

source flow/cobh_rtm/setup.tcl
set eco_dir $::env(ECO_DIR)
set start_db $eco_dir/place.odb
source flow/lib/read_design.tcl
source eco/start_cells.tcl
source flow/cobh_rtm/eco.tcl

set block [ord::get_db_block]
set start_time [clock seconds]

# Keep free sites beside the repair's cells while they are legalized
set pad_sites $::env(ECO_PAD_SITES)
if {$pad_sites} {
  set_placement_padding -global -left $pad_sites -right $pad_sites
}

# Time with the built tree, the shift paths free as in the flow's repair
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# Estimate the wires from placement
# The incremental global route leaves the new nets without a route until its end, and
# would time them as bare pins.
global_route -start_incremental
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -digits 1 > $eco_dir/repair_before_setup.rpt
foreach corner {slow fast} {
  puts "eco repair: $corner corner setup wns [format %.1f [worst_slack -corner $corner -max]] hold wns [format %.1f [worst_slack -corner $corner -min]]"
}

# Repair only the new logic and the nets that reach it
# Start cells keep their size and stay locked, so that none of them moves, and repair buffers
# their nets instead. Unlocked, the repair's own legalization shifted some of them by a site.
set places [start_places $block]
set locked [lock_start_cells $block]
set held {}
foreach inst [$block getInsts] {
  if {[is_start_cell [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $held {
  $inst setDoNotTouch 0
}

# Legalize the repair's cells around the locked start cells
detailed_placement
unlock_cells $locked
if {$pad_sites} {
  set_placement_padding -global -left 0 -right 0
}
check_placement -verbose
check_start_places $block $places "eco repair"

# Destroy the wires of every net whose pins changed, so that the router routes it anew
set nets [dict create]
set file [open $eco_dir/touched_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set nets $name 1
}
close $file
foreach inst [$block getInsts] {
  if {![is_start_cell [$inst getName]]} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
}
set destroyed 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental

set file [open $eco_dir/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $nets]] \n]
close $file
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -digits 1 > $eco_dir/repair_after_setup.rpt
foreach corner {slow fast} {
  puts "eco repair: $corner corner setup wns [format %.1f [worst_slack -corner $corner -max]] hold wns [format %.1f [worst_slack -corner $corner -min]]"
}
set added 0
foreach inst [$block getInsts] {
  if {![is_start_cell [$inst getName]]} {
    incr added
  }
}
puts "eco repair: [dict size $nets] nets to route, $destroyed of them had wires, $added cells new to the layout, in [expr {[clock seconds] - $start_time}] s"
write_db $eco_dir/repair.odb
