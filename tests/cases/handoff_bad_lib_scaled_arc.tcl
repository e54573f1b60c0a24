set scale 1.1
set f [open $::env(HANDOFF_BAD_IN)]
set lines [split [read $f] \n]
close $f
set pin ""
set table 0
set scaled 0
set out {}
foreach line $lines {
    regexp {^    pin\("([^"]+)"\)} $line -> pin
    if {$pin eq "irq" && [regexp {^\s*cell_(rise|fall)\(} $line]} { set table 1 }
    if {$table && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
        set values [lmap v [split $values ,] { format %.5f [expr {[string trim $v] * $scale}] }]
        set line "$head[join $values ,]$tail"
        set table 0
        incr scaled
    }
    lappend out $line
}
if {$scaled != 2} { error "$::env(HANDOFF_BAD_IN): found $scaled delay tables of irq, not 2" }
set f [open $::env(HANDOFF_BAD_OUT) w]
puts -nonewline $f [join $out \n]
close $f
puts "bad case: irq clock to output tables scaled by $scale"
