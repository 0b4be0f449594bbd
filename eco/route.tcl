# ECO detailed routing

source flow/cobh_rtm/setup.tcl
set eco_dir $::env(BUILD)/cobh_rtm_eco
set start_db $eco_dir/repair.odb
source flow/lib/read_design.tcl
source eco/start_cells.tcl

set block [ord::get_db_block]
set start_time [clock seconds]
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

# Count the violations left
set file [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "eco route: $violations violations after detailed route, in [expr {[clock seconds] - $start_time}] s"

filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement
write_db $eco_dir/route.odb
