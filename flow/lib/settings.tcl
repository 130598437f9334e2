# prints the named settings of a block, one a line, for the stage stamps
source [lindex $argv 0]
foreach name [lrange $argv 1 end] {
  if {[array exists $name]} {
    foreach key [lsort [array names $name]] {
      puts "$name\($key\) [set ${name}($key)]"
    }
  } else {
    puts "$name [set $name]"
  }
}
