set f [open $::env(HANDOFF_BAD_IN)]
set text [read $f]
close $f
if {![regexp {SIZE (\S+) BY (\S+) ;} $text -> width height]} { error "no SIZE in $::env(HANDOFF_BAD_IN)" }
set start [string first "  PIN adc_valid\n" $text]
set stop [string first "  END adc_valid\n" $text]
if {$start < 0 || $stop < 0} { error "no pin adc_valid in $::env(HANDOFF_BAD_IN)" }
set x [format %.2f [expr {floor($width / 3.0)}]]
set pin [string map [list @X0 $x @X1 [format %.2f [expr {$x + 0.2}]]] {  PIN adc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  @X0 0 @X1 1 ;
    END
}]
set f [open $::env(HANDOFF_BAD_OUT) w]
puts -nonewline $f "[string range $text 0 $start-1]$pin[string range $text $stop end]"
close $f
puts "bad case: adc_valid moved to the south edge at x = $x um"
