# Pin map of the top from its final DEF

source [file join [file dirname [info script]] rst.tcl]
lassign $argv def_path lef_path out_path
set run [run_name TOP_RUN]
puts "pin map: reading $def_path"

# Read layer directions and pitches from the technology LEF
set directions {}
set pitches {}
set layer ""
foreach line [split [read_input $lef_path] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*DIRECTION\s+(\S+)} $line -> direction] && $layer ne ""} {
    dict set directions $layer [string tolower $direction]
  } elseif {[regexp {^\s*PITCH\s+([0-9.]+)} $line -> pitch] && $layer ne ""} {
    dict set pitches $layer $pitch
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}

# Collect every pin of the DEF with its layer, shape and place
set units 1000.0
set die {}
set pins {}
set in_pins 0
set name ""
set def [open $def_path]
while {[gets $def line] >= 0} {
  if {!$in_pins} {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
      set units [expr {double($units)}]
    }
    if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x0 y0 x1 y1]} {
      set die [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / $units}}]
    }
    if {[string match "PINS *" $line]} {
      set in_pins 1
    }
    continue
  }
  if {[string match "END PINS*" $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)\s.*DIRECTION\s+(\S+)\s.*USE\s+(\S+)} $line -> name direction use]} {
    dict set pins $name [dict create direction [string tolower $direction] use [string tolower $use] layers {} shape {}]
  } elseif {[regexp {LAYER\s+(\S+)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)} $line -> layer x0 y0 x1 y1]} {
    dict with pins $name {
      lappend layers $layer
      if {$shape eq ""} {
        set shape [list [expr {($x1 - $x0) / $units}] [expr {($y1 - $y0) / $units}]]
      }
    }
  }
  if {[regexp {(?:PLACED|FIXED)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $line -> x y]} {
    dict set pins $name x [expr {$x / $units}]
    dict set pins $name y [expr {$y / $units}]
  }
}
close $def
if {![llength $die] || ![dict size $pins]} {
  puts "pin map: FAIL, no die area or no pins in $def_path"
  exit 1
}
lassign $die die_x0 die_y0 die_x1 die_y1

# Name the edge nearest each pin
proc edge_of {x y} {
  global die_x0 die_y0 die_x1 die_y1
  set distances [dict create north [expr {$die_y1 - $y}] south [expr {$y - $die_y0}] \
    west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Group the signal pins by port
set ports {}
set supplies {}
dict for {name pin} $pins {
  if {[dict get $pin use] in {power ground}} {
    dict set supplies $name $pin
    continue
  }
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set base $name
    set bit ""
  }
  set edge [edge_of [dict get $pin x] [dict get $pin y]]
  set key [list $edge $base [lsort -unique [dict get $pin layers]]]
  dict lappend ports $key [list $bit [dict get $pin x] [dict get $pin direction] [dict get $pin shape]]
}

# Write one row for each port and edge, north first and west to east
set rows {}
set order {north 0 east 1 south 2 west 3}
set keyed {}
dict for {key members} $ports {
  set xs [lmap member $members {lindex $member 1}]
  lappend keyed [list [dict get $order [lindex $key 0]] [tcl::mathfunc::min {*}$xs] $key $members]
}
foreach item [lsort -real -index 1 [lsort -integer -index 0 $keyed]] {
  lassign $item - low key members
  lassign $key edge base layers
  set xs [lmap member $members {lindex $member 1}]
  set bits [lmap member $members {lindex $member 0}]
  set width [llength $members]
  set label ``$base``
  if {[lindex $bits 0] ne ""} {
    set label "``$base\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]``"
  }
  set direction [lindex $members 0 2]
  lassign [lindex $members 0 3] shape_x shape_y
  set layer_text [join [lmap layer $layers {
    expr {[dict exists $directions $layer] ? "$layer ([dict get $directions $layer])" : $layer}
  }] ", "]
  set span [format %.3f $low]
  if {$width > 1} {
    set span [format "%.3f to %.3f" $low [tcl::mathfunc::max {*}$xs]]
  }
  lappend rows [list $edge $label $direction $width $layer_text [format "%.3f x %.3f" $shape_x $shape_y] $span]
}
set body [list_table "Signal pins of cobh_rtm (run $run)" \
  {Edge Port Direction Pins Layer "Pin shape (um)" "Position along the edge (um)"} $rows]

# Describe the supply pins
set rows {}
dict for {name pin} $supplies {
  set layers [dict get $pin layers]
  set layer [lindex $layers 0]
  lassign [dict get $pin shape] shape_x shape_y
  lappend rows [list ``$name`` [dict get $pin use] "$layer ([llength $layers] straps)" [format "%.3f x %.3f" $shape_x $shape_y]]
}
append body "\n" [list_table "Supply pins of cobh_rtm (run $run)" {Net Use Layer "Strap (um)"} $rows]

# List the scan ports of each chain
set rows {}
for {set chain 0} {$chain < 26} {incr chain} {
  set row [list $chain]
  foreach port {scan_in scan_out} {
    set name "$port\[$chain\]"
    if {[dict exists $pins $name]} {
      set pin [dict get $pins $name]
      lappend row [format "%s %.3f" [edge_of [dict get $pin x] [dict get $pin y]] [dict get $pin x]]
    } else {
      lappend row "missing"
    }
  }
  lappend rows $row
}
append body "\n" [list_table "Scan ports of cobh_rtm by chain (run $run)" \
  {Chain "``scan_in`` edge and position (um)" "``scan_out`` edge and position (um)"} $rows]

append body "\n" [format "The die is %.3f x %.3f um. Positions are pin centres, measured from the west edge.\n" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
write_include $out_path scripts/handoff_tables/pin_map.tcl [list $def_path [file tail $lef_path]] $body
puts "pin map: [dict size $ports] ports and [dict size $supplies] supply nets"
