# Start cells of the released layout

set start_cells [dict create]
set file [open $eco_dir/start_cells.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set start_cells $name 1
}
close $file

proc is_start_cell {name} {
  global start_cells
  return [dict exists $start_cells $name]
}

# Lock every placed start cell, and return them for unlock_cells
proc lock_start_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [is_start_cell [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Places of the start cells, to show that a stage moved none of them
proc start_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[is_start_cell [$inst getName]]} {
      dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

proc check_start_places {block places stage} {
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "$stage: [llength $moved] start cells moved, first [lrange $moved 0 4]"
  }
  puts "$stage: no start cell moved"
}
