source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
set_thread_count $::FLOW_THREADS
dfs_setting FLOW_HANDOFF [file join [file dirname $::FLOW_BUILD] handoff]
dfs_setting ABSTRACT_DB      [dfs_file $::F_FINAL]
dfs_setting ABSTRACT_LEF     [file join $::FLOW_HANDOFF $::DESIGN_NAME.lef]
dfs_setting ABSTRACT_NETLIST [file join $::FLOW_HANDOFF $::DESIGN_NAME.v]
dfs_setting ABSTRACT_REPORT  [dfs_file reports/check_abstract.txt]

set misses {}
set notes {}
proc miss {msg} { lappend ::misses $msg; puts "MISS: $msg" }
proc note {msg} { lappend ::notes $msg; puts "  $msg" }
proc um {v} { return [format %.3f [expr {$v / 1000.0}]] }
proc box_text {box} { return "[[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" }

# The final database holds the die and the pins that the abstract was written from.
read_db $::ABSTRACT_DB
read_lef $::ABSTRACT_LEF
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster $::DESIGN_NAME]
if {$master eq "NULL"} {
    puts "check_abstract: FAIL, no macro $::DESIGN_NAME in $::ABSTRACT_LEF"
    exit 1
}

# OUTLINE
# The die of the database must be the L: six corners, one of them inside the bounding box,
# and the notch in the northeast. The abstract's origin is the die's lower left corner.
set die [$block getDieArea]
set ox [$die xMin]
set oy [$die yMin]
set width  [expr {[$die xMax] - $ox}]
set height [expr {[$die yMax] - $oy}]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set corner [list [expr {[$point getX] - $ox}] [expr {[$point getY] - $oy}]]
    if {$corner ni $corners} { lappend corners $corner }
}
set inner {}
foreach corner $corners {
    lassign $corner x y
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} { lappend inner $corner }
}
if {[llength $corners] != 6 || [llength $inner] != 1 || [list $width $height] in $corners} {
    puts "check_abstract: FAIL, the die of $::ABSTRACT_DB is not an L with a northeast notch: $corners"
    exit 1
}
lassign [lindex $inner 0] nx ny
set l_area [expr {$width * $height - ($width - $nx) * ($height - $ny)}]
note "die L: [um $width] by [um $height] less the notch above [um $ny] and east of [um $nx]"

note "SIZE [um [$master getWidth]] BY [um [$master getHeight]], class [$master getType]"
if {[$master getWidth] != $width || [$master getHeight] != $height} { miss "SIZE is not the die box [um $width] by [um $height]" }
if {[$master getType] ne "BLOCK"} { miss "class [$master getType], not BLOCK" }

proc in_notch {box} {
    return [expr {[$box xMax] > $::nx && [$box yMax] > $::ny}]
}
proc in_l {box} {
    return [expr {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= $::width && [$box yMax] <= $::height && ![in_notch $box]}]
}
# Face of the outline that a pin shape touches: west, south, east, north, notch_west or
# notch_south (the notch's faces looking west and south).
proc face {box} {
    if {[$box xMin] == 0} { return west }
    if {[$box yMin] == 0} { return south }
    if {[$box xMax] == $::nx && [$box yMin] >= $::ny} { return notch_west }
    if {[$box yMax] == $::ny && [$box xMin] >= $::nx} { return notch_south }
    if {[$box xMax] == $::width} { return east }
    if {[$box yMax] == $::height} { return north }
    return none
}
# Area covered by a set of rectangles {x0 y0 x1 y1}, overlaps counted once.
proc union_area {rects} {
    set xs {}
    set ys {}
    foreach r $rects {
        lassign $r x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys $j+1]
            foreach r $rects {
                lassign $r x0 y0 x1 y1
                if {$x0 <= $xa && $x1 >= $xb && $y0 <= $ya && $y1 >= $yb} {
                    incr area [expr {($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# OBSTRUCTIONS
# OVERLAP and every routing layer must cover exactly the L, and nothing may lie in the notch.
set obstructions {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ni {OVERLAP ROUTING}} {
        miss "obstruction on [$layer getName], a [string tolower [$layer getType]] layer: [box_text $box]"
        continue
    }
    if {[in_notch $box]} {
        miss "obstruction in the notch: [box_text $box]"
    } elseif {![in_l $box]} {
        miss "obstruction outside the die: [box_text $box]"
    }
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
foreach name [list OVERLAP {*}$routing] {
    if {![dict exists $obstructions $name]} {
        miss "no obstruction on $name"
        continue
    }
    set area [union_area [dict get $obstructions $name]]
    if {$area != $l_area} {
        miss [format "obstructions on %s cover %.1f um2, the L %.1f um2" $name [expr {$area / 1.0e6}] [expr {$l_area / 1.0e6}]]
    }
}
note "obstructed layers: [dict keys $obstructions]"

# PORTS OF THE NETLIST
set f [open $::ABSTRACT_NETLIST]
set text [read $f]
close $f
set ports {}
foreach {line direction msb lsb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $text] {
    set direction [string toupper $direction]
    if {$msb eq ""} {
        dict set ports $name $direction
    } else {
        for {set i $lsb} {$i <= $msb} {incr i} { dict set ports "$name\[$i\]" $direction }
    }
}
if {![dict size $ports]} { miss "no ports read from $::ABSTRACT_NETLIST" }

# Edge of every signal port, from the interfaces of the floorplan settings.
set edges {}
foreach {interface edge} $::IF_EDGES {
    foreach pattern [set ::IF_[string toupper $interface]] {
        foreach name [dict keys $ports] {
            if {[string match $pattern $name] && ![dict exists $edges $name]} { dict set edges $name $edge }
        }
    }
}

# PINS
# Each pin must have the shapes of its database pin, moved to the abstract's origin.
proc lef_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend shapes [box_text $box] }
    }
    return [lsort $shapes]
}
proc db_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes "[[$box getTechLayer] getName] [um [expr {[$box xMin] - $::ox}]] [um [expr {[$box yMin] - $::oy}]] [um [expr {[$box xMax] - $::ox}]] [um [expr {[$box yMax] - $::oy}]]"
        }
    }
    return [lsort $shapes]
}

set supplies {VDD POWER VSS GROUND}
set taps [dict create west [llength $::PDN_WEST_TAPS] south [llength $::PDN_SOUTH_TAPS]]
set signals 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {![llength $boxes]} { miss "pin $name has no shape" }
    foreach box $boxes {
        if {[in_notch $box]} { miss "pin $name in the notch: [box_text $box]" }
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        miss "pin $name is not a pin of the database"
    } else {
        set lef [lef_shapes $mterm]
        set db [db_shapes $bterm]
        foreach shape $db { if {$shape ni $lef} { miss "pin $name lacks the database shape $shape" } }
        foreach shape $lef { if {$shape ni $db} { miss "pin $name has $shape, not a shape of the database" } }
    }

    if {[dict exists $supplies $name]} {
        # supply taps: TopMetal2, on the west and south edges only
        if {[$mterm getSigType] ne [dict get $supplies $name]} { miss "pin $name is [$mterm getSigType]" }
        set found [dict create west 0 south 0]
        foreach box $boxes {
            note "$name [face $box] [box_text $box]"
            if {[[$box getTechLayer] getName] ne "TopMetal2"} { miss "pin $name on [[$box getTechLayer] getName], not TopMetal2: [box_text $box]" }
            set side [face $box]
            if {[dict exists $found $side]} {
                dict incr found $side
            } elseif {$side eq "none"} {
                miss "pin $name has a tap away from the die edge: [box_text $box]"
            } else {
                miss "pin $name has a tap on the $side face: [box_text $box]"
            }
        }
        foreach side {west south} {
            if {[dict get $found $side] != [dict get $taps $side]} {
                miss "pin $name: $side taps [dict get $found $side], expected [dict get $taps $side]"
            }
        }
        dict unset supplies $name
        continue
    }

    if {![dict exists $ports $name]} {
        miss "pin $name is not a port of the netlist"
        continue
    }
    if {[$mterm getIoType] ne [dict get $ports $name]} { miss "pin $name is [$mterm getIoType], the netlist's [dict get $ports $name]" }
    dict unset ports $name
    incr signals
    if {![dict exists $edges $name]} {
        miss "pin $name belongs to no interface of the floorplan settings"
        continue
    }
    set edge [dict get $edges $name]
    set layer [expr {$edge eq "south" ? $::PIN_LAYER_V : $::PIN_LAYER_H}]
    foreach box $boxes {
        if {[face $box] ne $edge} { miss "pin $name on the [face $box] face, its interface is on the $edge face: [box_text $box]" }
        if {[[$box getTechLayer] getName] ne $layer} { miss "pin $name on [[$box getTechLayer] getName], the $edge face takes $layer" }
    }
}
foreach name [dict keys $supplies] { miss "no supply pin $name" }
foreach name [dict keys $ports] { miss "netlist port $name has no pin" }
note "signal pins $signals, supply pins [expr {2 - [dict size $supplies]}]"

# VERDICT
file mkdir [file dirname $::ABSTRACT_REPORT]
set f [open $::ABSTRACT_REPORT w]
puts $f "check_abstract on $::ABSTRACT_LEF"
foreach n $::notes { puts $f "  $n" }
if {[llength $misses]} {
    puts $f "FAIL: [llength $misses] misses"
    foreach m $misses { puts $f "MISS: $m" }
    close $f
    puts "check_abstract: FAIL, [llength $misses] misses (report $::ABSTRACT_REPORT)"
    exit 1
}
puts $f "PASS"
close $f
puts "check_abstract: PASS (report $::ABSTRACT_REPORT)"
