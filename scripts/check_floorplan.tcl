# Floorplan and scan target check

set level $::env(LEVEL)
set database $::env(DATABASE)
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) build
}
source flow/$level/setup.tcl

read_db $database
if {[info exists ::env(EDIT)]} {
  puts "applying $::env(EDIT) to the database before the check"
  source $::env(EDIT)
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set passed 0
set failed 0

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc report {name faults detail} {
  global passed failed
  if {[llength $faults]} {
    incr failed
    puts "check $name: FAIL, $detail"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    if {[llength $faults] > 10} {
      puts "  and [expr {[llength $faults] - 10}] more"
    }
  } else {
    incr passed
    puts "check $name: pass, $detail"
  }
}

# Sort the instances
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Hold the partition to the routed sizing
# The outline is sized so that the routed partition reaches 62 %, and the scan swap, clock tree
# and repair buffers add about 15 % to the synthesized cells. A placed partition must therefore
# lie between 62 % / 1.15 and 62 % of its core.
if {$level eq "rtm_lane"} {
  set routed_target 62.0
  set least [expr {$routed_target / 1.15}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set faults {}
  if {$utilization > $routed_target} {
    lappend faults [format "%.1f %% placed is already over the routed target of %.0f %%" $utilization $routed_target]
  }
  if {$utilization < $least} {
    lappend faults [format "%.1f %% placed is under %.1f %%, so the outline is larger than the target needs" $utilization $least]
  }
  report utilization $faults [format "%.1f %% of %.0f um2 placed (window %.1f to %.0f %%)" $utilization $core_area $least $routed_target]
}

# Keep every cell inside the core and out of blockages and macro halos
# Cells are taken by their centers, since global placement leaves edges a few nm over the core.
set faults {}
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [list "blockage" [$blockage getBBox]]
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set halo [$macro getHalo]
  if {$halo ne "NULL"} {
    lappend keepouts [list "halo of [$macro getName]" [odb::Rect [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]]
  } else {
    lappend keepouts [list [$macro getName] [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    lappend faults "[$inst getName] lies outside the core"
    continue
  }
  foreach keepout $keepouts {
    lassign $keepout name area
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      lappend faults "[$inst getName] lies in the $name"
    }
  }
}
report keepouts $faults "[llength $keepouts] keep-out areas, every cell inside the core"

# Check the channels between partitions
if {$level eq "cobh_rtm"} {
  set lanes {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "rtm_lane"} {
      lappend lanes [list [[$macro getBBox] xMin] $macro]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  set faults {}
  set widest 0.0
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    set left [lindex $lanes [expr {$index - 1}] 1]
    set right [lindex $lanes $index 1]
    set channel [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    set widest [expr {max($widest, $channel)}]
    if {$channel < 0 || $channel > 10.0} {
      lappend faults [format "%s to %s: %.2f um" [$left getName] [$right getName] $channel]
    }
  }
  if {[llength $lanes] != 8} {
    lappend faults "[llength $lanes] partitions placed, not 8"
  }
  foreach item $lanes number {0 1 2 3 4 5 6 7} {
    set name [[lindex $item 1] getName]
    if {$name ne "u_lane$number"} {
      lappend faults "$name stands where u_lane$number belongs"
    }
  }
  report channels $faults [format "%d partitions in lane order, widest channel %.2f um (limit 10)" [llength $lanes] $widest]
}

# Put the PHY pins on the south edge and the rest on the north edge
if {$level eq "rtm_lane"} {
  set south {rx_clk rx_rst_n rx_data* tx_clk tx_rst_n tx_data* tx_idle}
} else {
  set south {rx_clk_* rx_rst_n_* rx_data_* rx_idle_* tx_clk_* tx_rst_n_* tx_data_* tx_idle_* phy_rate_*}
}
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side north
  foreach pattern $south {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    lappend faults "$name has no pin"
    continue
  }
  incr counted
  if {$side eq "south" && $y > [$core yMin]} {
    lappend faults [format "%s is at y = %.2f um, not on the south edge" $name [microns $y]]
  }
  if {$side eq "north" && $y < [$core yMax]} {
    lappend faults [format "%s is at y = %.2f um, not on the north edge" $name [microns $y]]
  }
}
report pin_sides $faults "$counted signal pins, PHY pins south and the rest north"

# Keep each lane's PHY pins under its partition
if {$level eq "cobh_rtm"} {
  set faults {}
  foreach item $lanes number {0 1 2 3 4 5 6 7} {
    set box [[lindex $item 1] getBBox]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp "^(rx|tx|phy)_\[a-z_\]+_${number}(\\\[|\$)" $name]} {
        continue
      }
      lassign [$bterm getFirstPinLocation] found x y
      if {$x < [$box xMin] || $x > [$box xMax]} {
        lappend faults [format "%s is at x = %.2f um, outside u_lane%d" $name [microns $x] $number]
      }
    }
  }
  report lane_pins $faults "PHY pins of each lane lie under its partition"
}

# Keep the macros in R0 or MY, and the SRAMs on the north edge off the core_clk pin
if {[llength $macros]} {
  set faults {}
  set clock_x ""
  set clock_term [$block findBTerm core_clk]
  if {$clock_term ne "NULL"} {
    set clock_x [lindex [$clock_term getFirstPinLocation] 1]
  }
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MY}} {
      lappend faults "$name is in [$macro getOrient]"
    }
    if {![$macro isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[[$macro getMaster] getName] eq "fakeregfile_64x64"} {
      # Flush means within one M4 track pitch under the edge, since the pins must sit on tracks
      if {[$box yMax] > [$core yMax] || [$box yMax] < [$core yMax] - [ord::microns_to_dbu 0.048]} {
        lappend faults [format "%s ends at y = %.3f um, not flush with the north core edge at %.3f um" $name [microns [$box yMax]] [microns [$core yMax]]]
      }
      if {$clock_x ne "" && $clock_x >= [$box xMin] && $clock_x <= [$box xMax]} {
        lappend faults "$name stands under the core_clk pin"
      }
    }
  }
  report macros $faults "[llength $macros] macros"
}

# Trace a clock pin back to its port
# Buffers, inverters and clock gates are passed through.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG|CLKBUF)} $master]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}

# Trace a clock pin back to the clock gate or the port that it hangs on
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB|CLKBUF)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Find where a net leads past buffers
# Returns pairs of a kind (pin or port) and the object.
proc buffered_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads [list pin $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port $bterm]
      }
    }
  }
  return $loads
}

# Follow every chain from its scan input
# Each chain must stay in the clock that the settings give it, pass no synchronizer and
# reach its scan output. Lane chains at the top run through the partition's own pins.
# Wherever a chain moves from one clock branch (a clock gate or the ungated clock) to
# another, it must pass a lockup latch (DLL) clocked by the branch that it leaves.
set faults {}
set chained {}
set summary {}
foreach chain $scan_chains {
  lassign $chain clock scan_in scan_out
  set in_term [$block findBTerm $scan_in]
  if {$in_term eq "NULL"} {
    lappend faults "$scan_in is missing"
    continue
  }
  set net [$in_term getNet]
  set flops 0
  set lockups 0
  set branches {}
  set reached ""
  set previous_flop ""
  set previous_branch ""
  set lockup_branch ""
  while {$net ne "NULL" && $reached eq ""} {
    set next "NULL"
    foreach load [buffered_loads $net] {
      lassign $load kind load
      if {$kind eq "port"} {
        set reached [$load getName]
        break
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        set reached "[$inst getName]/$pin"
        break
      }
      if {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} {
        incr lockups
        set lockup_branch [clock_branch [$inst findITerm CLK]]
        if {$lockup_branch ne $previous_branch} {
          lappend faults "lockup [$inst getName] is clocked from $lockup_branch, not from $previous_branch, the branch of the flop before it"
        }
        set next [[$inst findITerm Q] getNet]
        continue
      }
      if {$pin ne "SI"} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $chained $name]} {
        lappend faults "$name is on two chains"
        break
      }
      dict set chained $name 1
      incr flops
      if {[string match *sync_q* $name]} {
        lappend faults "$scan_in passes the synchronizer stage $name"
      }
      set source [clock_source [$inst findITerm CLK]]
      if {$source ne $clock} {
        lappend faults "$name on the $clock chain is clocked from [expr {$source eq "" ? "an unknown source" : $source}]"
      }
      set branch [clock_branch [$inst findITerm CLK]]
      if {$branch ni $branches} {
        lappend branches $branch
      }
      if {$previous_flop ne "" && $branch ne $previous_branch && $lockup_branch ne $previous_branch} {
        lappend faults "$previous_flop ($previous_branch) feeds $name ($branch) without a lockup latch"
      }
      set previous_flop $name
      set previous_branch $branch
      set lockup_branch ""
      set next [[$inst findITerm QN] getNet]
    }
    set net $next
  }
  if {$reached ne $scan_out && ![string match */* $reached]} {
    lappend faults "$scan_in ends at [expr {$reached eq "" ? "nothing" : $reached}], not at $scan_out"
  }
  set branch_word [expr {[llength $branches] == 1 ? "branch" : "branches"}]
  lappend summary "$scan_in $clock $flops flops in [llength $branches] $branch_word with $lockups lockups"
}
set expected_chains [expr {$level eq "rtm_lane" ? 3 : 2}]
if {[llength $scan_chains] != $expected_chains} {
  lappend faults "[llength $scan_chains] chains set, not $expected_chains"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend faults "[$inst getName] is on no chain"
  }
}
report scan_chains $faults "[llength $scan_chains] chains: [join $summary {, }]"

# Join each lane's three chains to the top's ports
# Chain 3i + k of the top enters u_lane<i> at scan_in[k] and leaves it at scan_out[k].
if {$level eq "cobh_rtm"} {
  set faults {}
  foreach item $lanes number {0 1 2 3 4 5 6 7} {
    set lane [lindex $item 1]
    foreach part {0 1 2} {
      set chain [expr {3 * $number + $part}]
      set in_term [$block findBTerm "scan_in\[$chain\]"]
      set reached {}
      if {$in_term ne "NULL"} {
        foreach load [buffered_loads [$in_term getNet]] {
          lassign $load kind load
          if {$kind eq "pin"} {
            lappend reached "[[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      }
      if {"[$lane getName]/scan_in\[$part\]" ni $reached} {
        lappend faults "scan_in\[$chain\] does not reach [$lane getName]/scan_in\[$part\]"
      }
      set out_term [$lane findITerm "scan_out\[$part\]"]
      set ports {}
      if {$out_term ne "NULL" && [$out_term getNet] ne "NULL"} {
        foreach load [buffered_loads [$out_term getNet]] {
          lassign $load kind load
          if {$kind eq "port"} {
            lappend ports [$load getName]
          }
        }
      }
      if {"scan_out\[$chain\]" ni $ports} {
        lappend faults "[$lane getName]/scan_out\[$part\] does not reach scan_out\[$chain\]"
      }
    }
  }
  report lane_chains $faults "24 partition chains joined to their ports"
}

# Keep signals on the level's own layers
set top_layer [expr {$level eq "rtm_lane" ? 5 : 7}]
set faults {}
set highest [$block getMaxRoutingLayer]
if {$highest > $top_layer} {
  lappend faults "signal routing reaches M$highest"
}
foreach layers [list $signal_layers $clock_layers] {
  if {![regexp {M([0-9]+)$} $layers -> last] || $last > $top_layer} {
    lappend faults "the settings route on $layers"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[regexp {^M([0-9]+)$} $layer -> number] && $number > $top_layer} {
        lappend faults "[$bterm getName] has a pin on $layer"
      }
    }
  }
}
if {$level eq "rtm_lane"} {
  foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
      continue
    }
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [regexp {^M([0-9]+)$} [$layer getName] -> number] && $number > $top_layer} {
          lappend faults "$net has a strap on M$number"
        }
      }
    }
  }
}
report layers $faults "signals on M[$block getMinRoutingLayer] to M$highest, limit M$top_layer"

puts "floorplan check of $level: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
