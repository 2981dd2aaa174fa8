lassign $argv level name
source flow/$level/setup.tcl
puts [join [set $name] " "]
