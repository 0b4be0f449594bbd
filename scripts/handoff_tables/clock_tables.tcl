# Clock report and insertion tables from the clock check and the insertion runs

source [file join [file dirname [info script]] rst.tcl]
lassign $argv report_path insertion_dir def_path out_dir
set lane_run [run_name LANE_RUN]
set top_run [run_name TOP_RUN]
set runs "runs $top_run and $lane_run"

# Read the clock report
set summary ""
set regions {}
set phy_clocks {}
set verdict ""
foreach line [split [read_input $report_path] \n] {
  if {[regexp {^core_clk from the pin: (\d+) sinks, insertion ([0-9.]+) ps .*, skew ([0-9.]+) ps} $line -> sinks insertion skew]} {
    set summary [list $sinks $insertion $skew]
  } elseif {[regexp {^(lane\d|buffer)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)\s+(\d+)\s+([-+0-9.]+)\s+(\S+)$} \
      $line -> region gate x y gate_ps sinks low high skew flop buffers slack result]} {
    lappend regions [list $region ``$gate`` "$x, $y" $gate_ps $sinks $low $high $skew ``$flop`` $buffers $slack $result]
  } elseif {[regexp {^ungated core_clk sinks.*: (\d+)$} $line -> ungated]} {
    set ungated_sinks $ungated
  } elseif {[regexp {^([rt]x_clk_\d)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)$} $line -> clock sinks insertion skew result]} {
    lappend phy_clocks [list ``$clock`` $sinks $insertion $skew $result]
  } elseif {[regexp {^clock report: (\S+)} $line -> verdict]} {
    set verdict [string trimright $verdict ,]
  }
}
if {![llength $summary] || [llength $regions] != 9 || [llength $phy_clocks] != 16} {
  puts "clock tables: FAIL, $report_path holds [llength $regions] regions and [llength $phy_clocks] PHY clocks"
  exit 1
}

# Write the regions and PHY trees at the slow corner
lassign $summary sinks insertion skew
set body [format "The %d ``core_clk`` sinks are reached within %.1f ps of the pin, with %.1f ps of\
skew over the top and the partitions (clock check at the slow corner, %s, verdict %s).\
%s of the sinks are on the ungated clock.\n\n" $sinks $insertion $skew $runs $verdict $ungated_sinks]
append body [list_table "Regional gates and their regions, slow corner ($runs)" \
  {Region Gate "Gate x, y (um)" "Gate from pin (ps)" Sinks "Earliest sink (ps)" "Latest sink (ps)" \
   "Skew (ps)" "Enable flop" "Buffers" "Enable slack (ps)" Result} $regions]
append body "\n" [list_table "PHY clock trees, slow corner ($runs)" \
  {Clock Sinks "Insertion (ps)" "Skew (ps)" Result} $phy_clocks]
write_include $out_dir/clock_report.rst scripts/handoff_tables/clock_tables.tcl [list $report_path] $body

# Find the core_clk pin in the DEF
set def [open $def_path]
set units 1000.0
set entry ""
set layer ""
set in_pin 0
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> value]} {
    set units [expr {double($value)}]
  }
  if {[regexp {^\s*-\s+core_clk\s} $line]} {
    set in_pin 1
  } elseif {$in_pin && [regexp {LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_pin && [regexp {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x y]} {
    set entry [format "%.3f, %.3f um" [expr {$x / $units}] [expr {$y / $units}]]
    break
  }
}
close $def
if {$entry eq ""} {
  puts "clock tables: FAIL, no core_clk pin in $def_path"
  exit 1
}

# Write the insertion delay at each corner
set rows {}
foreach corner {slow typical fast} {
  set figures {}
  set gates {}
  foreach line [split [string trim [read_input $insertion_dir/insertion_$corner.txt]] \n] {
    if {[lindex $line 0] eq "gate"} {
      lappend gates [lindex $line 2]
    } else {
      dict set figures [lindex $line 0] [lrange $line 1 end]
    }
  }
  lassign [dict get $figures core_clk] sinks low mean high
  set rx [tcl::mathfunc::max {*}[lmap {clock values} $figures {
    expr {[string match rx_clk_* $clock] ? [lindex $values 3] : 0}
  }]]
  set tx [tcl::mathfunc::max {*}[lmap {clock values} $figures {
    expr {[string match tx_clk_* $clock] ? [lindex $values 3] : 0}
  }]]
  lappend rows [list $corner $low $mean $high [format %.1f [expr {$high - $low}]] \
    [format "%.1f to %.1f" [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates]] $rx $tx]
}
set body [format "The ``core_clk`` pin is on %s at %s from the die origin.\n\n" $layer $entry]
append body [list_table "Insertion delay from the clock pins, functional mode ($runs)" \
  {Corner "``core_clk`` earliest sink (ps)" "``core_clk`` mean (ps)" "``core_clk`` latest sink (ps)" \
   "``core_clk`` skew (ps)" "Gates from the pin (ps)" "``rx_clk`` latest, worst lane (ps)" \
   "``tx_clk`` latest, worst lane (ps)"} $rows]
write_include $out_dir/insertion.rst scripts/handoff_tables/clock_tables.tcl \
  [list $def_path $insertion_dir/insertion_slow.txt $insertion_dir/insertion_typical.txt $insertion_dir/insertion_fast.txt] $body
