# Flat timing of one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)

# Take the parasitics of both levels from the sign-off's extraction
# The layout tool's own extraction, which the flow writes as final.spef, holds about 9 % more
# net capacitance than the sign-off's from the same rules file, and put this check 18 ps below
# sign-off on release 1.1's worst path. A sign-off file older than its netlist may describe
# another layout, so the check fails on it.
set signoff_corner [dict get {slow SS fast FF} $corner]
foreach {netlist spef} {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} {
  set level_dir [file dirname $::env($netlist)]
  set extracted [file join [file dirname $level_dir] signoff [file tail $level_dir] parasitics $signoff_corner.spef]
  if {![file isfile $extracted] ||
      ([file isfile $::env($netlist)] && [file mtime $extracted] < [file mtime $::env($netlist)])} {
    puts "flat design: FAIL, no sign-off parasitics newer than $::env($netlist) in $extracted"
    exit 1
  }
  set ::env($spef) $extracted
}
source scripts/read_flat.tcl

# Measure setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "pass" : "FAIL"}]
set line [format "flat timing %s %s: %s, setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
  $mode $corner $verdict $setup_wns $setup_tns $hold_wns $hold_tns]

# Write the worst paths beside the summary
set paths $::env(REPORT_DIR)/flat_${mode}_${corner}_paths.rpt
report_checks -path_delay max -fields {fanout} -digits 1 > $paths
report_checks -path_delay min -fields {fanout} -digits 1 >> $paths
report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $paths
report_checks -path_delay min -group_path_count 40 -format end -digits 1 >> $paths
set file [open $::env(REPORT_DIR)/flat_${mode}_${corner}.rpt w]
puts $file $line
close $file
puts $line

if {$verdict ne "pass"} {
  exit 1
}
