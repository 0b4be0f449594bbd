# Short setup arc in the block's slow model

# Take 50 ps off every value of the setup tables of rx_data_5[7], so that the model promises
# that pin 50 ps more slack than the layout has
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

set start [string first {pin("rx_data_5[7]")} $text]
set stop [string first "\n    pin(" $text $start+1]
if {$start < 0 || $stop < 0} {
  puts "bad case: no pin rx_data_5\[7\] in $source"
  exit 1
}
set pin [string range $text $start $stop]
set timing [string first "timing_type : setup_rising;" $pin]
set timing_end [string first "timing()" $pin $timing]
if {$timing < 0} {
  puts "bad case: rx_data_5\[7\] has no setup arc in $source"
  exit 1
}
if {$timing_end < 0} {
  set timing_end [string length $pin]
}
set arc {}
foreach line [split [string range $pin $timing [expr {$timing_end - 1}]] \n] {
  if {[regexp {^\s*(values\(|")} $line]} {
    set line [subst -novariables -nobackslashes \
      [regsub -all -- {-?[0-9]+(\.[0-9]+)?} $line {[format %.2f [expr {\0 - 50}]]}]]
  }
  lappend arc $line
}
set changed [join $arc \n]
set pin [string replace $pin $timing [expr {$timing_end - 1}] $changed]
set text [string replace $text $start $stop $pin]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "bad case: setup arc of rx_data_5\[7\] made 50 ps shorter in $target"
