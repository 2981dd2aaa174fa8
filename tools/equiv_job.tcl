lassign $argv design netlist stages folder removed constants clocks libs

# INPUTS
# FOLDER/in holds the reference, the synthesis stages as hints and a copy of
# the netlist without the removed ports.
file mkdir $folder/in
file delete -force $folder/in/stages
file copy $stages $folder/in/stages

# Ports that only the netlist drives become plain wires of the copy.
set channel [open $netlist]
set text [read $channel]
close $channel
foreach port $removed {
    if {![regsub -line "^\\s*$port,?\\n" $text {} text]} {
        error "equivalence job: $netlist has no port $port"
    }
    regsub -line "^\\s*output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port;" $text { wire\1 __PORT__;} text
    set text [string map [list __PORT__ $port] $text]
}
regsub {,(\s*\);)} $text {\1} text
set channel [open $folder/in/net.v w]
puts -nonewline $channel $text
close $channel

# JOB
set quoted [lmap lib $libs {string cat ' $lib '}]
set held [lmap {name value} $constants {string cat $name ": " $value}]
set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$design'"
puts $channel "verilog_design2_top: '$design'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
if {[llength $clocks] > 1} {
    puts $channel "control_rule: off"
}
puts $channel "hints: \['in/stages'\]"
puts $channel "constants: {[join $held {, }]}"
puts $channel "ignored_cells: \['TAPCELL_ASAP7_75t_L'\]"
puts $channel "threads: 8"
puts $channel "budget_wall_s: 3600"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'equiv.log'"
close $channel
