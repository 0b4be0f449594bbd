# Scan chain with one lockup latch taken out

set block [ord::get_db_block]
set lockup ""
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    set lockup $inst
    break
  }
}
if {$lockup eq ""} {
  puts "scan lockup: no lockup latch in the database"
  exit 1
}

# Join the latch's input net to the scan input that it fed, and drop the latch
set input_net [[$lockup findITerm D] getNet]
set output_net [[$lockup findITerm Q] getNet]
foreach term [$output_net getITerms] {
  if {[$term getInst] ne $lockup} {
    $term disconnect
    $term connect $input_net
  }
}
puts "scan lockup: [$lockup getName] taken out of its chain"
odb::dbInst_destroy $lockup
odb::dbNet_destroy $output_net
