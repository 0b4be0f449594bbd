# Hand-off manifest

set folder [lindex $argv 0]
if {![file isdirectory $folder]} {
  puts stderr "manifest: FAIL, no folder $folder"
  exit 1
}

# Name the commit and whether the tree matched it
set commit [exec git rev-parse HEAD]
set changes [exec git status --porcelain --untracked-files=no]
set tree [expr {$changes eq "" ? "clean" : "modified ([llength [split $changes \n]] tracked files differ from the commit)"}]
puts "# Cobh-RTM hand-off"
puts "commit $commit"
puts "tree $tree"

# Name the layout that each level comes from
foreach source [lrange $argv 1 end] {
  puts "source $source"
}
puts "# One SPEF a level serves the slow, typical and fast corners, because the kit has one set of extraction rules."
puts "# size (bytes), sha256, file"

# List every file but this one
set files [lsort [glob -nocomplain -types f -directory $folder *]]
set count 0
foreach path $files {
  set name [file tail $path]
  if {[string match MANIFEST* $name]} {
    continue
  }
  set sum [lindex [exec sha256sum $path] 0]
  puts [format "%10d  %s  %s" [file size $path] $sum $name]
  incr count
}
if {$count == 0} {
  puts stderr "manifest: FAIL, $folder holds no file"
  exit 1
}
puts stderr "manifest: $count files"
