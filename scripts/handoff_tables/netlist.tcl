# Structural netlist reader for the hand-off tables

# Strip the escape of a Verilog name
proc clean_name {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return $name
}

# Read one module into the netlist dict: ports, instances, drivers and loads of each net
# Output pins of the standard cells are known by name, and those of a listed block by its ports.
proc read_netlist {path module {block_outputs {}}} {
  set cell_outputs {Y Q QN GCLK CON SN H L}
  set text [read_input $path]
  regsub -all {//[^\n]*} $text {} text
  set start [string first "module $module " $text]
  if {$start < 0} {
    set start [string first "module $module\(" $text]
  }
  if {$start < 0} {
    puts "netlist: FAIL, no module $module in $path"
    exit 1
  }
  set stop [string first endmodule $text $start]
  set netlist [dict create ports {} widths {} instances {}]
  set drivers {}
  set loads {}
  foreach statement [split [string range $text $start $stop] \;] {
    set statement [string trim [string map {\n " "} $statement]]
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction msb lsb name]} {
      dict set netlist ports $name $direction
      if {$msb ne ""} {
        dict set netlist widths $name [list $msb $lsb]
      }
      continue
    }
    if {[regexp {^(module|wire|assign|endmodule)\M} $statement]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      continue
    }
    set name [clean_name $name]
    set connections {}
    foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      set nets [lmap net [split [string trim $value "{} "] ,] {clean_name $net}]
      dict set connections $pin $nets
      set outputs [expr {[dict exists $block_outputs $master] ? [dict get $block_outputs $master] : $cell_outputs}]
      set count [llength $nets]
      set index 0
      foreach net $nets {
        set bit [expr {$count > 1 ? "$pin\[[expr {$count - 1 - $index}]\]" : $pin}]
        if {$pin in $outputs} {
          dict set drivers $net [list $name $bit]
        } else {
          dict lappend loads $net [list $name $bit]
        }
        incr index
      }
    }
    dict set netlist instances $name [list $master $connections]
  }
  dict set netlist drivers $drivers
  dict set netlist loads $loads
  return $netlist
}

# Net on one bit of an instance pin, where a bus is listed from its highest bit
proc pin_net {netlist instance pin {bit ""}} {
  set nets [dict get [lindex [dict get $netlist instances $instance] 1] $pin]
  if {$bit eq ""} {
    return [lindex $nets 0]
  }
  return [lindex $nets end-$bit]
}

proc master_of {netlist instance} {
  return [lindex [dict get $netlist instances $instance] 0]
}
