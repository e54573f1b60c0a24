set f [open $::env(HANDOFF_BAD_IN)]
set text [read $f]
close $f
set start [string first "  PIN VSS\n" $text]
set stop [string first "  END VSS\n" $text]
if {$start < 0 || $stop < 0} { error "no pin VSS in $::env(HANDOFF_BAD_IN)" }
set pin [string range $text $start $stop-1]
if {![regexp -indices {    PORT\n      LAYER \S+ ;\n        RECT  \S+ 0 \S+ \S+ ;\n    END\n} $pin port]} {
    error "no south tap of VSS in $::env(HANDOFF_BAD_IN)"
}
lassign $port first last
set f [open $::env(HANDOFF_BAD_OUT) w]
puts -nonewline $f "[string range $text 0 $start-1][string range $pin 0 $first-1][string range $pin $last+1 end][string range $text $stop end]"
close $f
puts "bad case: VSS tap [string trim [lindex [split [string range $pin $first $last] \n] 2]] left out"
