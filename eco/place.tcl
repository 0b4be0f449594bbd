# ECO placement of the new cells

source flow/cobh_rtm/setup.tcl
set eco_dir $::env(ECO_DIR)
set start_db $eco_dir/edit.odb
source flow/lib/read_design.tcl
source eco/start_cells.tcl

set block [ord::get_db_block]
set start_time [clock seconds]

# Keep free sites beside the new cells while they are legalized
set pad_sites $::env(ECO_PAD_SITES)
if {$pad_sites} {
  set_placement_padding -global -left $pad_sites -right $pad_sites
}

# Legalize the new cells around the locked start cells
set places [start_places $block]
set locked [lock_start_cells $block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Spread the new cells towards free rows before they are legalized
# The rows around the buffer's control logic hold the earlier ECO's cells, and new cells
# legalized at the centre of their connections left the router over 5,000 violations there.
# The start cells are locked, so the placer moves only the new ones.
if {$::env(ECO_SPREAD_DENSITY) ne ""} {
  global_placement -incremental -density $::env(ECO_SPREAD_DENSITY)
}
detailed_placement
unlock_cells $locked

# Check without the padding, which the start cells never had
if {$pad_sites} {
  set_placement_padding -global -left 0 -right 0
}
check_placement -verbose
check_start_places $block $places "eco place"

# Count the cells that moved
set moved 0
set start_moved 0
set distance 0
foreach inst [$block getInsts] {
  lassign [dict get $before [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  if {$x != $new_x || $y != $new_y} {
    incr moved
    set distance [expr {max($distance, abs($x - $new_x) + abs($y - $new_y))}]
    if {[is_start_cell [$inst getName]]} {
      incr start_moved
    }
  }
}
puts "eco place: $moved new cells legalized, at most [ord::dbu_to_microns $distance] um from their first place, $start_moved start cells moved, in [expr {[clock seconds] - $start_time}] s"
if {$start_moved} {
  error "eco place: $start_moved start cells moved"
}
write_db $eco_dir/place.odb
