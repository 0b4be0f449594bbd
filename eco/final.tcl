# ECO extraction, reports and hand-off files

source flow/cobh_rtm/setup.tcl
set eco_dir $::env(ECO_DIR)
set start_db $eco_dir/route.odb
source flow/lib/read_design.tcl
source eco/start_cells.tcl

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set start_time [clock seconds]

# Write the layout before extraction, which drops the router's patches
write_def $eco_dir/final.def
write_db $eco_dir/final.odb
write_verilog $eco_dir/final.v
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $eco_dir/final_logic.v

# Extract, and read the wires into both corners
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/final.spef
}

# Report as the flow does, then each corner alone
set build_dir $eco_dir
set stage final
source flow/lib/report_timing.tcl
set slack_label eco
set slack_dir $report_dir
source eco/slack.tcl
drt::check_drc -output_file $report_dir/final_drc.rpt
set file [open $report_dir/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "eco final: $violations violations in the final check of the routing"

# Count the change against the released layout
set added 0
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_start_cell [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added
  }
}
puts "eco final: $added cells added, in [expr {[clock seconds] - $start_time}] s"

# Report the scan shift paths, freed from the functional case analysis
unset_case_analysis [get_ports {scan_en test_mode}]
set shift_ends [concat [get_pins -quiet */SI] [get_pins -quiet scan_lockup_*/D]]
foreach {corner check} {fast min slow min slow max} {
  set path [find_timing_paths -path_delay $check -corner $corner -to $shift_ends -sort_by_slack -group_path_count 1]
  puts [format "eco final: shift paths %s corner %s wns %.1f" $corner [expr {$check eq "min" ? "hold" : "setup"}] [get_property [lindex $path 0] slack]]
}
