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
