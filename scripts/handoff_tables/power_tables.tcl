# Power, rail currents and supply feed points from the idle power check

source [file join [file dirname [info script]] rst.tcl]
lassign $argv power_dir config_path lib_path out_path
set run [run_name TOP_RUN]
set limit 15.0

# Read the supply voltage of the typical corner
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} [read_input $lib_path] -> voltage]} {
  puts "power tables: FAIL, no VDD voltage in $lib_path"
  exit 1
}

# Read each window's result and its run
set windows {}
foreach line [split [string trim [read_input $power_dir/windows.txt]] \n] {
  lassign $line window bench_run start end
  dict set windows $window [dict create run $bench_run start $start end $end]
}
foreach window {load idle} {
  if {![dict exists $windows $window]} {
    puts "power tables: FAIL, $power_dir/windows.txt has no $window window"
    exit 1
  }
  foreach line [split [string trim [read_input $power_dir/$window.result]] \n] {
    lassign $line key value
    dict set windows $window $key $value
  }
  puts "power tables: $window window of run [dict get $windows $window run], [dict get $windows $window cells_w] W in cells"
}

# Tabulate power and current per rail
# Each rail carries the whole current, since the block has one supply and one ground.
set rows {}
foreach window {load idle} label {"Full load" "Idle"} {
  set figures [dict get $windows $window]
  set cells [expr {1e3 * [dict get $figures cells_w]}]
  set srams [expr {1e3 * [dict get $figures sram_w]}]
  set total [expr {$cells + $srams}]
  dict set windows $window total_mw $total
  lappend rows [list $label "``[dict get $figures run]``, [dict get $figures start] to [dict get $figures end] ns" \
    [format %.2f [expr {1e3 * [dict get $figures sequential_w]}]] \
    [format %.2f [expr {1e3 * [dict get $figures combinational_w]}]] \
    [format %.2f $cells] [format "%.2f (estimate)" $srams] [format %.2f $total] [format %.1f [expr {$total / $voltage}]]]
}
set body [list_table "Power at the typical corner, VDD $voltage V (run $run)" \
  {Window "Testbench run and window" "Sequential (mW)" "Combinational (mW)" "Standard cells (mW)" \
   "SRAMs (mW)" "Total (mW)" "Current per rail (mA)"} $rows]

# Judge the idle ratio of the standard cells
set ratio [expr {100.0 * [dict get $windows idle cells_w] / [dict get $windows load cells_w]}]
set verdict [expr {$ratio <= $limit ? "within" : "over"}]
append body "\n" [format "The idle standard-cell power is %.2f %% of full load (%.3f of %.2f mW), %s the limit of %.0f %%.\n" \
  $ratio [expr {1e3 * [dict get $windows idle cells_w]}] [expr {1e3 * [dict get $windows load cells_w]}] $verdict $limit]

# Group the feed points of each rail into bumps
# A bump is given as points 6 um apart along one strap, so points on one strap within 7 um
# of each other belong to the same bump.
set rail ""
set points {}
foreach line [split [read_input $config_path] \n] {
  if {[regexp {^\s*sources\.(\w+)\s*=} $line -> name]} {
    set rail $name
  } elseif {$rail ne "" && [regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
    dict lappend points $rail [list $x $y $layer]
  } elseif {[regexp {^\s*\]} $line]} {
    set rail ""
  }
}
if {![dict size $points]} {
  puts "power tables: FAIL, no feed points in $config_path"
  exit 1
}
set rows {}
foreach rail [dict keys $points] {
  set bumps {}
  set previous {}
  foreach point [lsort -real -index 0 [lsort -real -index 1 [dict get $points $rail]]] {
    lassign $point x y layer
    if {[llength $previous] && [lindex $previous 0] == $x && $y - [lindex $previous 1] < 7.0} {
      lset bumps end end [concat [lindex $bumps end end] $y]
    } else {
      lappend bumps [list $x $layer [list $y]]
    }
    set previous [list $x $y]
  }
  set columns [lsort -real -unique [lmap bump $bumps {lindex $bump 0}]]
  set centres [lsort -real -unique [lmap bump $bumps {
    set ys [lindex $bump 2]
    format %.1f [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }]]
  set layers [lsort -unique [lmap bump $bumps {lindex $bump 1}]]
  set current [expr {[dict get $windows load total_mw] / $voltage}]
  lappend rows [list ``$rail`` [llength $bumps] [join $layers ", "] [join $columns ", "] [join $centres ", "] \
    [format %.1f [expr {$current / [llength $bumps]}]]]
}
append body "\n" [list_table "Supply feed points (signoff configuration of cobh_rtm)" \
  {Rail Bumps Layer "Strap x (um)" "Bump rows, y (um)" "Mean current a bump at full load (mA)"} $rows]
write_include $out_path scripts/handoff_tables/power_tables.tcl \
  [list $power_dir/load.result $power_dir/idle.result $power_dir/windows.txt $config_path [file tail $lib_path]] $body
