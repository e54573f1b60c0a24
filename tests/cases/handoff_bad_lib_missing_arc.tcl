set f [open $::env(HANDOFF_BAD_IN)]
set lines [split [read $f] \n]
close $f
set pin ""
set group {}
set dropped 0
set out {}
foreach line $lines {
    regexp {^    pin\("([^"]+)"\)} $line -> pin
    if {$pin eq "reg_write" && $line eq "      timing() \{"} { set group [list $line]; continue }
    if {[llength $group]} {
        lappend group $line
        if {$line ne "      \}"} continue
        if {[lsearch -regexp $group {timing_type : hold_rising;}] >= 0} {
            incr dropped
        } else {
            lappend out {*}$group
        }
        set group {}
        continue
    }
    lappend out $line
}
if {$dropped != 1} { error "$::env(HANDOFF_BAD_IN): found $dropped hold arcs of reg_write, not 1" }
set f [open $::env(HANDOFF_BAD_OUT) w]
puts -nonewline $f [join $out \n]
close $f
puts "bad case: hold arc of reg_write left out"
