set f [open $::env(HANDOFF_BAD_IN)]
set text [read $f]
close $f
set overlap {\n    LAYER OVERLAP ;\n     RECT  (\S+) (\S+) (\S+) (\S+) ;\n     RECT  (\S+) (\S+) (\S+) (\S+) ;\n}
if {![regexp $overlap $text -> sx0 sy0 width ny wx0 wy0 nx height]} { error "no OVERLAP L in $::env(HANDOFF_BAD_IN)" }
set at [string first "\n    LAYER Metal4 ;\n" $text]
if {$at < 0} { error "no Metal4 obstruction in $::env(HANDOFF_BAD_IN)" }
set at [expr {$at + [string length "\n    LAYER Metal4 ;\n"]}]
set rect "     RECT  $nx $ny $width $height ;\n"
set f [open $::env(HANDOFF_BAD_OUT) w]
puts -nonewline $f "[string range $text 0 $at-1]$rect[string range $text $at end]"
close $f
puts "bad case: Metal4 obstruction over the notch $nx $ny $width $height"
