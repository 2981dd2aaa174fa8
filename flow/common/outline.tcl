# Die size and core margin of a released layout, from its DEF. The core is
# the die less the margin on every side, and the rows must agree with it.
proc def_outline {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
        error "$file has no distance units"
    }
    if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> width height]} {
        error "$file has no rectangular die from the origin"
    }
    set left 1e12
    set bottom 1e12
    set right 0
    foreach {-> x y count step} [regexp -all -inline -line {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;} $text] {
        set left [expr {min($left, $x)}]
        set bottom [expr {min($bottom, $y)}]
        set right [expr {max($right, $x + $count * $step)}]
    }
    if {$right == 0} {
        error "$file has no rows"
    }
    if {$left != $bottom || $width - $right < $left} {
        error "$file: the rows do not leave one margin on every side"
    }
    return [list [expr {double($width) / $units}] [expr {double($height) / $units}] [expr {double($left) / $units}]]
}
