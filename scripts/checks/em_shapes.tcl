read_db $::env(CHECKS_DB)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set f [open $::env(CHECKS_SHAPES).tmp w]
puts $f "dbu\t$dbu"
proc box {b} { return "[$b xMin]\t[$b yMin]\t[$b xMax]\t[$b yMax]" }

# SUPPLY NETS
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend nets $net }
}
if {![llength $nets]} { error "no supply nets in $::env(CHECKS_DB)" }

foreach net $nets {
    set name [$net getName]
    puts $f "net\t$name"

    # Wires, and vias with their cuts and the metal around them
    foreach swire [$net getSWires] {
        foreach b [$swire getWires] {
            if {![$b isVia]} {
                puts $f "shape\t$name\t[[$b getTechLayer] getName]\t[box $b]"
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
                    puts $f "shape\t$name\t[$layer getName]\t$shape"
                }
            }
            if {!$cuts} { error "via [$via getName] of $name has no cuts" }
            puts $f "via\t$name\t$cut_layer\t[box $b]\t$cuts"
        }
    }

    # Block pins
    foreach bt [$net getBTerms] {
        foreach bp [$bt getBPins] {
            foreach b [$bp getBoxes] { puts $f "shape\t$name\t[[$b getTechLayer] getName]\t[box $b]" }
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
