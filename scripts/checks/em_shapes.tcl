source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(CHECKS_DB)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set f [open $::env(CHECKS_SHAPES).tmp w]
puts $f "dbu\t$dbu"
proc box {b} { return "[$b xMin]\t[$b yMin]\t[$b xMax]\t[$b yMax]" }

# INNER CORNER AND DENSE BAND
# The core polygon follows the rows, so it has a point at every row and repeats its first
# point at the end; only real corners are kept.
set points {}
set polygon [[$block getCoreAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon size]} {incr i} {
    set p [list [[$polygon get $i] x] [[$polygon get $i] y]]
    if {$p ne [lindex $points end] && $p ne [lindex $points 0]} { lappend points $p }
}
set count [llength $points]
set corners {}
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points [expr {($i + $count - 1) % $count}]] ax ay
    lassign [lindex $points $i] px py
    lassign [lindex $points [expr {($i + 1) % $count}]] bx by
    set turn [expr {double($px - $ax) * ($by - $py) - double($py - $ay) * ($bx - $px)}]
    if {$turn != 0} { lappend corners [list $px $py $turn] }
}
set twice 0.0
for {set i 0} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners $i] ax ay
    lassign [lindex $corners [expr {($i + 1) % [llength $corners]}]] bx by
    set twice [expr {$twice + double($ax) * $by - double($bx) * $ay}]
}
set inner [lmap c $corners { if {[lindex $c 2] * $twice < 0} { set c } else continue }]
if {[llength $corners] != 6 || [llength $inner] != 1} {
    error "core polygon has [llength $corners] corners and [llength $inner] inner ones, not an L"
}
puts $f "corner\t[lindex $inner 0 0]\t[lindex $inner 0 1]"
puts $f "band\t$::PDN_DENSE_BAND"
puts $f "grid\t[join $::SUPPLY_LAYERS { }]"

# SUPPLY NETS
set kinds {stripe strap followpin rail}
set strap [expr {round(max($::PDN_STRAP_W, $::PDN_M5_W) * $dbu)}]   ;# wider stripes are tap trunks and pads
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend nets $net }
}
if {![llength $nets]} { error "no supply nets in $::env(CHECKS_DB)" }

foreach net $nets {
    set name [$net getName]
    puts $f "net\t$name"

    # Wires by shape type, and vias with their cuts and the metal around them
    foreach swire [$net getSWires] {
        foreach b [$swire getWires] {
            if {![$b isVia]} {
                set kind [string tolower [$b getWireShapeType]]
                if {[dict exists $kinds $kind]} { set kind [dict get $kinds $kind] }
                if {$kind eq "strap" && min([$b getDX], [$b getDY]) > $strap} { set kind tap }
                puts $f "shape\t$name\t[[$b getTechLayer] getName]\t[box $b]\t$kind"
                continue
            }
            set via [$b getTechVia]
            if {$via eq "NULL"} { set via [$b getBlockVia] }
            lassign [$b getViaXY] vx vy
            set cuts 0
            set cut_layer ""
            foreach vb [$via getBoxes] {
                set layer [$vb getTechLayer]
                set shape "[expr {[$vb xMin] + $vx}]\t[expr {[$vb yMin] + $vy}]\t[expr {[$vb xMax] + $vx}]\t[expr {[$vb yMax] + $vy}]"
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [$layer getName]
                } else {
                    puts $f "shape\t$name\t[$layer getName]\t$shape\tvia"
                }
            }
            if {!$cuts} { error "via [$via getName] of $name has no cuts" }
            puts $f "via\t$name\t$cut_layer\t[box $b]\t$cuts"
        }
    }

    # Block pins
    foreach bt [$net getBTerms] {
        foreach bp [$bt getBPins] {
            foreach b [$bp getBoxes] { puts $f "shape\t$name\t[[$b getTechLayer] getName]\t[box $b]\tpin" }
        }
    }
}

# CELL AND MACRO SUPPLY PINS
# Written once per master and placed per instance by the reader.
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach it [$inst getITerms] {
        set net [$it getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        lappend pins [[$it getMTerm] getName] [$net getName]
    }
    if {![llength $pins]} continue
    dict set masters [$master getName] $master
    set origin [$inst getOrigin]
    puts $f "inst\t[$master getName]\t[lindex $origin 0]\t[lindex $origin 1]\t[$inst getOrient]\t$pins"
}
dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach g [$mpin getGeometry] {
                set layer [$g getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                puts $f "pin\t$name\t[$mterm getName]\t[$layer getName]\t[box $g]"
            }
        }
    }
}
close $f
file rename -force $::env(CHECKS_SHAPES).tmp $::env(CHECKS_SHAPES)
