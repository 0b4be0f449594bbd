# ECO netlist edit on the released top

source flow/cobh_rtm/setup.tcl
set eco_dir $::env(ECO_DIR)
set start_db $::env(ECO_START)/final.odb
set prefix $::env(ECO_PREFIX)
source flow/lib/read_design.tcl
source $eco_dir/diff.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set start_time [clock seconds]
remove_fillers

# Record the start cells, which later stages hold in place
set file [open $eco_dir/start_cells.txt w]
set start_names [dict create]
foreach inst [$block getInsts] {
  puts $file [$inst getName]
  dict set start_names [$inst getName] 1
}
close $file

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco edit: no cell $name in the released layout"
  }
  return $inst
}

# Escape the brackets of a new name, as the netlist reader stores them
# A bare bracket reads as a bus bit, so the parasitics of a pin on such a cell or net
# find no object when the sign-off reads them back, and the net counts as unannotated.
proc layout_name {name} {
  set name [string map {\\[ [ \\] ]} $name]
  return [string map {[ \\[ ] \\]} $name]
}

# Net of a reference from the difference: a new net, a cell pin, a port or a constant
# With isolate set, the new loads of a start cell's output that still drives start cells hang
# behind a buffer of their own. The start cell then keeps its loads, and repair has no cause
# to buffer its net, which put two buffers before the earlier ECO's paths from
# u_sequencer.rate[2] and cost them 70 ps.
set new_nets [dict create]
set tie_cells [dict create]
set isolated [dict create]
proc start_loads {net} {
  global start_names
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [dict exists $start_names [[$term getInst] getName]]} {
      incr loads
    }
  }
  return $loads
}
proc net_of {reference {isolate 0}} {
  global new_nets tie_cells isolated block db prefix
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block [layout_name $name]]
      }
      return [dict get $new_nets $name]
    }
    inst {
      set term [[find_cell $name] findITerm $pin]
      if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create $block "${prefix}net_[regsub -all {[^A-Za-z0-9]} $name _]_$pin"]
      } elseif {$isolate && [start_loads [$term getNet]]} {
        set net [$term getNet]
        if {![dict exists $isolated [$net getName]]} {
          set count [dict size $isolated]
          set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${prefix}isolate_$count]
          set output [odb::dbNet_create $block ${prefix}net_isolate_$count]
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $output
          dict set isolated [$net getName] [list $buffer $output]
        }
        return [lindex [dict get $isolated [$net getName]] 1]
      }
      return [$term getNet]
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
    const {
      if {![dict exists $tie_cells $name]} {
        set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}tie_$name]
        set net [odb::dbNet_create $block ${prefix}net_tie_$name]
        [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
        dict set tie_cells $name $net
      }
      return [dict get $tie_cells $name]
    }
  }
}

# Follow a net to its next scan element: an SI pin, a lockup latch or a scan output
# Buffers between the flops are seen through.
proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      set name [[$term getMTerm] getName]
      set master [[[$term getInst] getMaster] getName]
      if {$name eq "SI" || ($name eq "D" && [string match scan_lockup_* [[$term getInst] getName]])} {
        return $term
      }
      if {[$term isInputSignal] && [regexp {^(BUF|HB)} $master]} {
        set output [[$term getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        return $port
      }
    }
  }
  return ""
}

# Clock branch of a flop: the clock gate or port that its clock comes from
proc clock_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [list [$cell getName] [[$driver getMTerm] getName]]
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Take each removed register out of its chain
set touched_nets {}
foreach name $eco_removed_registers {
  set flop [find_cell $name]
  set scan_in [[$flop findITerm SI] getNet]
  set next [scan_successor [[$flop findITerm QN] getNet]]
  if {$next eq ""} {
    error "eco edit: no scan element follows $name"
  }
  lappend touched_nets [[$next getNet] getName] [$scan_in getName]
  $next disconnect
  $next connect $scan_in

  # Take the register off its scan input, so that a removed neighbour in the chain is
  # joined to the next register that stays and not to this one
  [$flop findITerm SI] disconnect
  puts "eco edit: chain joined around $name"
}

# Remove the replaced cells and the registers that are gone
set removed {}
foreach name [concat $eco_removed_cells $eco_removed_registers] {
  set inst [find_cell $name]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      lappend touched_nets [[$term getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  lappend removed $name
}

# Add the new cells and connect them
set isolate $::env(ECO_ISOLATE)
set added {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [layout_name $name]]
  foreach pin_entry $pins {
    lassign $pin_entry pin reference
    [$inst findITerm $pin] connect [net_of $reference $isolate]
  }
  lappend added $inst
}

# Add the new registers as scan flops, as the scan swap does
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master pins root
  if {[string match *sync_q* $name]} {
    set scan_master $master
  } else {
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt
    set scan_master SDFHx${drive}_ASAP7_75t_$vt
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [layout_name $name]]
  foreach pin_entry $pins {
    lassign $pin_entry pin reference
    [$inst findITerm $pin] connect [net_of $reference $isolate]
  }
  lappend added $inst
  lappend new_flops [list $inst $root]
}

# Connect the changed endpoints to their new cones
foreach entry $eco_reconnects {
  lassign $entry kind name pin reference
  if {$kind eq "pin"} {
    set term [[find_cell $name] findITerm $pin]
    if {[$term getNet] ne "NULL"} {
      lappend touched_nets [[$term getNet] getName]
    }
    $term disconnect
    $term connect [net_of $reference]
  } else {
    set port [$block findBTerm $name]
    lappend touched_nets [[$port getNet] getName]
    $port disconnect
    $port connect [net_of $reference]
  }
}
foreach name [dict keys $tie_cells] {
  lappend added [$block findInst ${prefix}tie_$name]
}
foreach entry [dict values $isolated] {
  lappend added [lindex $entry 0]
}

# Sweep the cells left without a load
# Only cells on the nets that the edit touched are looked at, so that spare outputs of the
# released layout stay as they are.
set sweep [lsort -unique $touched_nets]
while {[llength $sweep]} {
  set next_sweep {}
  foreach name $sweep {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    foreach cell $drivers {
      if {[$cell isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} [[$cell getMaster] getName]] || [string match ${prefix}* [$cell getName]]} {
        continue
      }
      set other_outputs 0
      foreach term [$cell getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} {
          incr other_outputs
        }
      }
      if {$other_outputs} {
        continue
      }
      foreach term [$cell getITerms] {
        if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial] && [$term getNet] ne $net} {
          lappend next_sweep [[$term getNet] getName]
        }
      }
      lappend removed [$cell getName]
      odb::dbInst_destroy $cell
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set sweep [lsort -unique $next_sweep]
}

# Place each new cell at the mean of the cells that it connects to
# Cells that connect only to new cells take their neighbours' places over a few rounds.
set places [dict create]
foreach round {1 2 3 4 5 6} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$term getMTerm] getName] in {SI SE CLK}} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[dict exists $places [$cell getName]]} {
          lassign [dict get $places [$cell getName]] x y
        } elseif {![string match ${prefix}* [$cell getName]] && [$cell isPlaced]} {
          lassign [$cell getLocation] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach port [$net getBTerms] {
        lassign [$port getFirstPinLocation] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $added {
  if {![dict exists $places [$inst getName]]} {
    error "eco edit: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $places [$inst getName]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock each new flop from the leaf net of its nearest flop on the same branch, in the
# same module where one exists, and stitch it into the chain right after that flop
# A leaf that already drives the fanout limit's 32 sinks is passed over for the next
# nearest flop whose leaf has room. Nearest alone put 43 new flops on one leaf.
set leaf_limit 32
proc leaf_sinks {net} {
  set sinks 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

set flops_by_branch [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match ${prefix}* [$inst getName]]} {
    set branch [clock_branch $inst]
    if {$branch ne ""} {
      dict lappend flops_by_branch [join $branch /] $inst
    }
  }
}
foreach pair $new_flops {
  lassign $pair flop root
  set name [$flop getName]
  set module [lindex [split $name .] 0]
  lassign [$flop getLocation] x y
  set root [join $root /]
  set ranked {}
  foreach candidate [expr {[dict exists $flops_by_branch $root] ? [dict get $flops_by_branch $root] : {}}] {
    lassign [$candidate getLocation] cx cy
    set other_module [expr {[lindex [split [$candidate getName] .] 0] ne $module}]
    lappend ranked [list $other_module [expr {abs($cx - $x) + abs($cy - $y)}] $candidate]
  }
  set best ""
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    set candidate [lindex $entry 2]
    if {[leaf_sinks [[$candidate findITerm CLK] getNet]] < $leaf_limit} {
      set best $candidate
      break
    }
  }
  if {$best eq ""} {
    error "eco edit: no leaf with room on the clock branch $root for $name"
  }
  [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]

  set next [scan_successor [[$best findITerm QN] getNet]]
  if {$next eq ""} {
    error "eco edit: no scan element follows [$best getName]"
  }
  [$flop findITerm SI] connect [$next getNet]
  $next disconnect
  set scan_net [[$flop findITerm QN] getNet]
  if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block ${prefix}net_[regsub -all {[^A-Za-z0-9]} $name _]_qn]
    [$flop findITerm QN] connect $scan_net
  }
  $next connect $scan_net
  puts "eco edit: $name clocked by [[[$best findITerm CLK] getNet] getName] after [$best getName] in its chain"
}

# Check the edit for nets that lost their driver
set floating 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads && !$drivers} {
    puts "eco edit: net [$net getName] has loads and no driver"
    incr floating
  }
}
if {$floating} {
  error "eco edit: $floating nets without a driver"
}

global_connect

# Save the lists and the edited layout
set file [open $eco_dir/removed_cells.txt w]
puts $file [join [lsort -unique $removed] \n]
close $file
set file [open $eco_dir/added_cells.txt w]
foreach inst $added {
  puts $file [$inst getName]
}
close $file
set file [open $eco_dir/touched_nets.txt w]
foreach name [lsort -unique $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
puts "eco edit: [llength [lsort -unique $removed]] cells removed, [llength $added] added, [llength $new_flops] of them flops, in [expr {[clock seconds] - $start_time}] s"
write_db $eco_dir/edit.odb
