source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
set_thread_count $::FLOW_THREADS
dfs_setting FLOW_HANDOFF [file join [file dirname $::FLOW_BUILD] handoff]
dfs_setting ABSTRACT_LEF     [file join $::FLOW_HANDOFF $::DESIGN_NAME.lef]
dfs_setting ABSTRACT_NETLIST [file join $::FLOW_HANDOFF $::DESIGN_NAME.v]
dfs_setting ABSTRACT_REPORT  [dfs_file reports/check_abstract.txt]

set misses {}
set notes {}
proc miss {msg} { lappend ::misses $msg; puts "MISS: $msg" }
proc note {msg} { lappend ::notes $msg; puts "  $msg" }
proc um {v} { return [format %.2f [expr {$v / 1000.0}]] }
proc box_text {box} { return "[[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" }

read_lef $::TECH_LEF
read_lef $::ABSTRACT_LEF
set master [[ord::get_db] findMaster $::DESIGN_NAME]
if {$master eq "NULL"} {
    puts "check_abstract: FAIL, no macro $::DESIGN_NAME in $::ABSTRACT_LEF"
    exit 1
}

# OUTLINE
# The die from the floorplan settings: the box (0 0)-(dx2 dy2) less the notch above dym and
# east of dx1.
set g [dfs_geometry]
dict with g {}
note "SIZE [um [$master getWidth]] BY [um [$master getHeight]], class [$master getType]"
if {[$master getWidth] != $dx2 || [$master getHeight] != $dy2} { miss "SIZE is not the die box [um $dx2] by [um $dy2]" }
if {[$master getType] ne "BLOCK"} { miss "class [$master getType], not BLOCK" }
proc in_notch {box} {
    global g
    return [expr {[$box xMax] > [dict get $g dx1] && [$box yMax] > [dict get $g dym]}]
}

# OBSTRUCTIONS
set overlap_area 0
set layers {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[in_notch $box]} { miss "obstruction in the notch: [box_text $box]" }
    if {[$layer getType] eq "OVERLAP"} {
        note [box_text $box]
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $dx2 || [$box yMax] > $dy2} { miss "OVERLAP outside the die: [box_text $box]" }
        incr overlap_area [expr {[$box getDX] * [$box getDY]}]
    } elseif {[$layer getName] ni $layers} {
        lappend layers [$layer getName]
    }
}
set l_area [expr {$dx2 * $dy2 - ($dx2 - $dx1) * ($dy2 - $dym)}]
if {$overlap_area != $l_area} {
    miss "OVERLAP covers [expr {$overlap_area / 1.0e6}] um2, the L [expr {$l_area / 1.0e6}] um2"
}
note "obstructed layers: $layers"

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

# PINS
set supplies {VDD POWER VSS GROUND}
set signals 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {![llength $boxes]} { miss "pin $name has no shape" }
    foreach box $boxes {
        if {[in_notch $box]} { miss "pin $name in the notch: [box_text $box]" }
    }
    if {[dict exists $supplies $name]} {
        if {[$mterm getSigType] ne [dict get $supplies $name]} { miss "pin $name is [$mterm getSigType]" }
        foreach box $boxes {
            note "$name [box_text $box]"
            if {[[$box getTechLayer] getName] ne "TopMetal2"} { miss "pin $name on [[$box getTechLayer] getName]" }
        }
        dict unset supplies $name
    } elseif {![dict exists $ports $name]} {
        miss "pin $name is not a port of the netlist"
    } else {
        if {[$mterm getIoType] ne [dict get $ports $name]} { miss "pin $name is [$mterm getIoType], the netlist's [dict get $ports $name]" }
        dict unset ports $name
        incr signals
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
