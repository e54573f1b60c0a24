source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
set_thread_count $::FLOW_THREADS

# INPUTS
dfs_setting INTEGRATION_CORNER slow
dfs_setting INTEGRATION_RUN    ""
dfs_setting INTEGRATION_DB     [dfs_file $::F_FINAL]
dfs_setting INTEGRATION_SPEF   [dfs_file final_$::INTEGRATION_CORNER.spef]
dfs_setting INTEGRATION_LEF    [file join [file dirname $::FLOW_BUILD] handoff $::DESIGN_NAME.lef]
dfs_setting SIGNOFF_OUT        [file join $::FLOW_ROOT build signoff $::DESIGN_NAME]
dfs_setting INTEGRATION_REPORT [dfs_file reports/integration_$::INTEGRATION_CORNER.txt]
# Without a run name the title gives the checkout's commit, which may differ from the one
# that built the database.
if {$::INTEGRATION_RUN eq ""} {
    if {[catch {exec git -C $::FLOW_ROOT rev-parse --short HEAD} commit]} {
        dfs_fail "no run named (REPORT_RUN) and no git commit in $::FLOW_ROOT: $commit"
    }
    set ::INTEGRATION_RUN "commit $commit"
    if {[catch {exec git -C $::FLOW_ROOT diff --quiet HEAD}]} { append ::INTEGRATION_RUN " with local changes" }
}
set corner $::INTEGRATION_CORNER
if {$corner ni {slow fast}} { dfs_fail "corner $corner is neither slow nor fast" }
set rails {VDD VSS}
set inputs [list $::INTEGRATION_DB $::INTEGRATION_SPEF $::INTEGRATION_LEF]
foreach rail $rails { lappend inputs [file join $::SIGNOFF_OUT ir $rail.current.csv] }
lappend inputs [file join $::SIGNOFF_OUT ir VDD.log]
foreach path $inputs {
    if {![file isfile $path]} { dfs_fail "missing input $path" }
}
file mkdir [file dirname $::INTEGRATION_REPORT]

read_db $::INTEGRATION_DB
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
proc box_um {box} { return [join [lmap v $box { um $v }] " "] }
set lines {}
proc out {args} { lappend ::lines {*}$args }

# Corners of a polygon, with repeated and collinear points dropped, counterclockwise from the
# southwest corner.
proc corners {points} {
    set raw {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        set corner [list [$point getX] [$point getY]]
        if {![llength $raw] || $corner ne [lindex $raw end]} { lappend raw $corner }
    }
    if {[lindex $raw 0] eq [lindex $raw end]} { set raw [lrange $raw 0 end-1] }
    set count [llength $raw]
    set kept {}
    set twice 0
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $raw [expr {($i - 1 + $count) % $count}]] ax ay
        lassign [lindex $raw $i] bx by
        lassign [lindex $raw [expr {($i + 1) % $count}]] cx cy
        set twice [expr {$twice + $bx * $cy - $cx * $by}]
        if {($bx - $ax) * ($cy - $by) - ($by - $ay) * ($cx - $bx) != 0} { lappend kept [list $bx $by] }
    }
    if {$twice < 0} { set kept [lreverse $kept] }
    set first 0
    for {set i 1} {$i < [llength $kept]} {incr i} {
        lassign [lindex $kept $i] x y
        lassign [lindex $kept $first] fx fy
        if {$x + $y < $fx + $fy} { set first $i }
    }
    return [concat [lrange $kept $first end] [lrange $kept 0 [expr {$first - 1}]]]
}

proc area_um2 {corners} {
    set twice 0.0
    set count [llength $corners]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $corners $i] ax ay
        lassign [lindex $corners [expr {($i + 1) % $count}]] bx by
        set twice [expr {$twice + double($ax) * $by - double($bx) * $ay}]
    }
    return [expr {$twice / 2.0 / $::dbu / $::dbu}]
}

# OUTLINE
# The L is checked to have its notch in the northeast: six corners, counterclockwise from the
# southwest, the fourth of them the inner corner.
set die [corners [[$block getDieAreaPolygon] getPoints]]
set core [corners [[$block getCoreAreaPolygon] getPoints]]
foreach {name polygon} [list die $die core $core] {
    if {[llength $polygon] != 6} { dfs_fail "the $name outline has [llength $polygon] corners, not 6: $polygon" }
    lassign $polygon sw se ee inner nn nw
    if {[lindex $se 1] != [lindex $sw 1] || [lindex $ee 0] != [lindex $se 0] || [lindex $inner 1] != [lindex $ee 1]
        || [lindex $nn 0] != [lindex $inner 0] || [lindex $nw 1] != [lindex $nn 1] || [lindex $nw 0] != [lindex $sw 0]
        || [lindex $inner 0] >= [lindex $se 0] || [lindex $inner 1] >= [lindex $nn 1]} {
        dfs_fail "the $name outline is not an L with its notch in the northeast: $polygon"
    }
}
lassign $die die_sw die_se die_e die_inner die_n die_nw
set die_box [list {*}$die_sw [lindex $die_se 0] [lindex $die_nw 1]]
lassign $die_box xl yl xh yh
lassign $die_inner ix iy
set notch [list $ix $iy $xh $yh]
set l_boxes [list [list $xl $yl $xh $iy] [list $xl $iy $ix $yh]]
lassign [lindex $core 0] cxl cyl
lassign [lindex $core 2] cxh
lassign [lindex $core 4] cix cyh

out "OUTLINE (um, counterclockwise from the southwest corner)"
foreach {name polygon} [list die $die core $core] {
    out [format "%-5s %s" $name [join [lmap point $polygon { string cat "([um [lindex $point 0]] [um [lindex $point 1]])" }] " "]]
}
out [format "die bounding box %s, %s x %s um, %.0f um2; L die %.0f um2" [box_um $die_box] [um [expr {$xh - $xl}]] \
    [um [expr {$yh - $yl}]] [expr {($xh - $xl) * double($yh - $yl) / $dbu / $dbu}] [area_um2 $die]]
out [format "core box %s %s %s %s, %s x %s um; L core %.0f um2" [um $cxl] [um $cyl] [um $cxh] [um $cyh] \
    [um [expr {$cxh - $cxl}]] [um [expr {$cyh - $cyl}]] [area_um2 $core]]
out "margins core to die: west [um [expr {$cxl - $xl}]], south [um [expr {$cyl - $yl}]], east [um [expr {$xh - $cxh}]],\
    north [um [expr {$yh - $cyh}]], notch faces [um [expr {$ix - $cix}]] and [um [expr {$iy - [lindex $core 3 1]}]]"
out "notch box [box_um $notch], [um [expr {$xh - $ix}]] x [um [expr {$yh - $iy}]] um, inner corner ([um $ix] [um $iy])"

# ABSTRACT
set f [open $::INTEGRATION_LEF]
set lef [split [read $f] \n]
close $f
set start [lsearch -exact $lef "MACRO $::DESIGN_NAME"]
set stop [lsearch -exact $lef "END $::DESIGN_NAME"]
if {$start < 0 || $stop < $start} { dfs_fail "$::INTEGRATION_LEF: no MACRO $::DESIGN_NAME" }
set macro [lrange $lef $start $stop]
set header {}
foreach key {CLASS FOREIGN ORIGIN SIZE SYMMETRY} {
    set found [lsearch -inline -regexp $macro "^  $key "]
    dict set header $key [expr {$found eq "" ? "" : [string trimright [string range [string trim $found] [string length $key]+1 end] " ;"]}]
}
if {![regexp {^([0-9.]+) BY ([0-9.]+)$} [dict get $header SIZE] -> size_x size_y]} {
    dfs_fail "$::INTEGRATION_LEF: unread SIZE '[dict get $header SIZE]'"
}
if {round($size_x * $dbu) != $xh - $xl || round($size_y * $dbu) != $yh - $yl} {
    dfs_fail "$::INTEGRATION_LEF: SIZE $size_x BY $size_y is not the database's die, so it is another layout's abstract"
}
set lef_pins [llength [lsearch -all -regexp $macro {^  PIN }]]
if {$lef_pins != [llength [$block getBTerms]]} {
    dfs_fail "$::INTEGRATION_LEF has $lef_pins pins, the database [llength [$block getBTerms]]"
}
set foreign [dict get $header FOREIGN]
if {![regexp {^\S+ (\S+) (\S+)(?: (\S+))?$} $foreign -> fx fy orient]} { dfs_fail "$::INTEGRATION_LEF: unread FOREIGN '$foreign'" }
if {$orient eq ""} { set orient "N (none written)" }
set origin [dict get $header ORIGIN]
if {$origin eq ""} { set origin "0 0 (none written)" }
set symmetry [dict get $header SYMMETRY]
if {$symmetry eq ""} { set symmetry "none written" }

# Obstructions of the abstract by layer, each rectangle inside the L or not.
set obs_start [lsearch -exact $macro "  OBS"]
set obs {}
if {$obs_start >= 0} {
    foreach line [lrange $macro $obs_start+1 end] {
        if {[string trim $line] eq "END"} break
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            dict set obs $layer {}
        } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            dict lappend obs $layer [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $dbu)} }]
        } else {
            dfs_fail "$::INTEGRATION_LEF: unread OBS line '$line'"
        }
    }
}
proc overlaps {box area} {
    lassign $box x0 y0 x1 y1
    lassign $area ax0 ay0 ax1 ay1
    return [expr {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0}]
}
set l_um2 [area_um2 $die]

out "" "ABSTRACT ($::INTEGRATION_LEF)"
out "CLASS [dict get $header CLASS], FOREIGN $foreign, orientation $orient, ORIGIN $origin, SYMMETRY $symmetry"
out "SIZE $size_x BY $size_y is the die's bounding box; the database's die lower left is ([um $xl] [um $yl])"
out [format "%-10s %5s %12s %9s" "OBS layer" rects "um2" "in notch"]
dict for {layer boxes} $obs {
    set covered 0.0
    set in_notch 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set covered [expr {$covered + ($x1 - $x0) * double($y1 - $y0) / $dbu / $dbu}]
        if {[overlaps $box $notch]} { incr in_notch }
    }
    set note [expr {abs($covered - $l_um2) < 1.0 ? "the whole L" : ""}]
    out [format "%-10s %5d %12.0f %9d  %s" $layer [llength $boxes] $covered $in_notch $note]
}

# LAYERS OVER THE L
# What the block draws on each routing layer: signal wires, the supply grid, and the layout of
# its cells and macros (pins and obstructions of each master used).
set notch_hits {}
set signal {}
set grid {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $shape]} {
            set s [$shape cget -shape]
            if {[$s isVia]} continue
            set layer [[$s getTechLayer] getName]
            dict incr signal $layer
            if {[overlaps [list [$s xMin] [$s yMin] [$s xMax] [$s yMax]] $notch]} { dict incr notch_hits "signal $layer" }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach s [$swire getWires] {
            if {[$s isVia]} continue
            set layer [[$s getTechLayer] getName]
            dict incr grid $layer
            if {[overlaps [list [$s xMin] [$s yMin] [$s xMax] [$s yMax]] $notch]} { dict incr notch_hits "grid $layer" }
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] $master
    set b [$inst getBBox]
    if {[overlaps [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] $notch]} { dict incr notch_hits "instance [$master getName]" }
}
dict for {name master} $masters {
    set kind [expr {[$master isBlock] ? "macros" : "cells"}]
    foreach b [$master getObstructions] { dict set drawn([$b getTechLayer]) $kind 1 }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach b [$mpin getGeometry] {
                if {[$b getTechLayer] ne "NULL"} { dict set drawn([$b getTechLayer]) $kind 1 }
            }
        }
    }
}
out "" "LAYERS OVER THE L (shapes counted in the database; the notch must hold none)"
out [format "%-10s %14s %12s  %-16s" layer "signal wires" "grid shapes" "cell layout"]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set kinds [expr {[info exists drawn($layer)] ? [join [lsort [dict keys $drawn($layer)]] ", "] : "-"}]
    out [format "%-10s %14d %12d  %-16s" $name [expr {[dict exists $signal $name] ? [dict get $signal $name] : 0}] \
        [expr {[dict exists $grid $name] ? [dict get $grid $name] : 0}] $kinds]
}
if {[dict size $notch_hits]} {
    out "in the notch: [join [lmap {k v} $notch_hits {string cat "$k $v"}] {, }]"
} else {
    out "in the notch: nothing (wires, grid and instances)"
}

# FACES
# The six edges of the die L, each as {name vertical position low high}.
set faces [list \
    [list south      0 $yl $xl $xh] \
    [list east       1 $xh $yl $iy] \
    [list notch_south 0 $iy $ix $xh] \
    [list notch_west 1 $ix $iy $yh] \
    [list north      0 $yh $xl $ix] \
    [list west       1 $xl $yl $yh]]
proc face_of {box} {
    lassign $box x0 y0 x1 y1
    foreach face $::faces {
        lassign $face name vertical at low high
        if {$vertical && ($x0 == $at || $x1 == $at) && $y0 >= $low && $y1 <= $high} { return $name }
        if {!$vertical && ($y0 == $at || $y1 == $at) && $x0 >= $low && $x1 <= $high} { return $name }
    }
    return ""
}
proc bterm_boxes {bterm} {
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach b [$bpin getBoxes] {
            lappend found [list [[$b getTechLayer] getName] [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]
        }
    }
    return $found
}

# PINS
set interfaces [list sample "sample bus" $::IF_SAMPLE south "register port, south" $::IF_SOUTH test "test" $::IF_TEST]
set listed {}
set pin_lines {}
set bus_lines {}
foreach {key title patterns} $interfaces {
    set names [dfs_if_ports $patterns]
    if {![llength $names]} { dfs_fail "interface $key matches no port" }
    set buses {}
    set spans {}
    set sizes {}
    lappend pin_lines "" "-- $title, [llength $names] pins"
    lappend pin_lines [format "%-16s %-4s %-10s %-12s %10s %10s" pin dir layer face x y]
    foreach name $names {
        dict set listed $name 1
        set bterm [$block findBTerm $name]
        set boxes [bterm_boxes $bterm]
        if {[llength $boxes] != 1} { dfs_fail "pin $name has [llength $boxes] shapes, not one" }
        lassign [lindex $boxes 0] layer box
        set face [face_of $box]
        if {$face eq ""} { dfs_fail "pin $name at [box_um $box] is on no face of the die" }
        lassign $box x0 y0 x1 y1
        set cx [expr {($x0 + $x1) / 2.0}]
        set cy [expr {($y0 + $y1) / 2.0}]
        set along [expr {$face in {east notch_west west} ? $cy : $cx}]
        set dir [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
        lappend pin_lines [format "%-16s %-4s %-10s %-12s %10s %10s" $name $dir $layer $face [um $cx] [um $cy]]
        regsub {\[[0-9]+\]$} $name {} bus
        dict lappend buses [list $bus $dir $layer $face] $along
        dict lappend spans [list $face $layer] $along
        set wide [expr {$face in {east notch_west west} ? [list [expr {$y1 - $y0}] [expr {$x1 - $x0}]] : [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]}]
        dict set sizes [list $face $layer] "[um [lindex $wide 0]] by [um [lindex $wide 1]]" 1
    }
    lappend bus_lines "" "-- $title"
    dict for {group values} $spans {
        lassign $group face layer
        set values [lsort -real $values]
        set steps [lmap a [lrange $values 0 end-1] b [lrange $values 1 end] { expr {$b - $a} }]
        set pitch "-"
        if {[llength $steps]} { set pitch [um [tcl::mathfunc::min {*}$steps]] }
        lappend bus_lines "[llength $values] pins on $face, $layer, from [um [lindex $values 0]] to [um [lindex $values end]],\
            pitch $pitch, shape along the face by deep [join [dict keys [dict get $sizes $group]] {, }]"
    }
    lappend bus_lines [format "%-12s %5s %-4s %-10s %-12s %10s %10s" port pins dir layer face from to]
    dict for {group values} $buses {
        lassign $group bus dir layer face
        lappend bus_lines [format "%-12s %5d %-4s %-10s %-12s %10s %10s" $bus [llength $values] $dir $layer $face \
            [um [tcl::mathfunc::min {*}$values]] [um [tcl::mathfunc::max {*}$values]]]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} { dfs_fail "port [$bterm getName] is in no interface" }
}
out "" "PINS BY INTERFACE (um; span along the face: y on vertical faces, x on horizontal ones)"
foreach line $bus_lines { out $line }
out "" "PIN CENTRES"
foreach line $pin_lines { out $line }

# SUPPLY TAPS
set taps {}
foreach rail $rails {
    set net [$block findNet $rail]
    if {$net eq "NULL"} { dfs_fail "no net $rail" }
    foreach bterm [$net getBTerms] {
        foreach item [bterm_boxes $bterm] {
            lassign $item layer box
            set face [face_of $box]
            if {$face eq ""} { dfs_fail "$rail tap at [box_um $box] is on no face of the die" }
            lappend taps [list $rail $layer $box $face]
        }
    }
    if {![llength [lsearch -all -index 0 $taps $rail]]} { dfs_fail "$rail has no pins" }
}

# TAP CURRENTS
# The sign-off IR run feeds each rail at its pin shapes, and its current file gives every
# resistor of the grid between two nodes. The current of a tap is the sum over the resistors
# with one node inside the tap's shape and the other outside it. Magnitudes add, since the
# static solution leaves no current flowing between taps at one potential. The taps of a rail
# must account for the rail's total (the log's power over its supply voltage) within 1%.
set log_file [file join $::SIGNOFF_OUT ir VDD.log]
set f [open $log_file]
set log_text [read $f]
close $f
if {![regexp {Total power\s*:\s*(\S+) W} $log_text -> total_watts] || ![regexp {Supply voltage\s*:\s*(\S+) V} $log_text -> supply]
    || ![string is double -strict $total_watts] || ![string is double -strict $supply] || $supply <= 0} {
    dfs_fail "$log_file: no total power or supply voltage"
}
set total_amps [expr {$total_watts / $supply}]
set csv_head "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
set number {(-?[0-9]+(?:\.[0-9]*)?)}
set csv_re "^(\\w+),$number,$number,(\\w+),$number,$number,(\[-+0-9.eE\]+)\$"
proc tap_index {rail_taps layer x y} {
    set index 0
    foreach tap $rail_taps {
        lassign $tap rail tap_layer box
        lassign $box x0 y0 x1 y1
        if {$layer eq $tap_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $index }
        incr index
    }
    return -1
}
foreach rail $rails {
    set rail_taps [lsearch -all -inline -index 0 $taps $rail]
    set tap_layers [lsort -unique [lmap tap $rail_taps { lindex $tap 1 }]]
    set csv [file join $::SIGNOFF_OUT ir $rail.current.csv]
    set f [open $csv]
    if {[gets $f] ne $csv_head} { close $f; dfs_fail "$csv: the header is not '$csv_head'" }
    set amps($rail) [lrepeat [llength $rail_taps] 0.0]
    set edges($rail) [lrepeat [llength $rail_taps] 0]
    set problem($rail) ""
    set row 1
    while {[gets $f line] >= 0} {
        incr row
        if {$line eq ""} continue
        if {![regexp $csv_re $line -> l0 x0 y0 l1 x1 y1 current] || ![string is double -strict $current]} {
            close $f
            dfs_fail "$csv:$row: unparsed line '$line'"
        }
        if {$l0 ni $tap_layers && $l1 ni $tap_layers} continue
        set a [tap_index $rail_taps $l0 [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]]
        set b [tap_index $rail_taps $l1 [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        if {$a == $b} continue
        if {$a >= 0 && $b >= 0} {
            set problem($rail) "a resistor joins two taps at $csv:$row"
            continue
        }
        set index [expr {max($a, $b)}]
        lset amps($rail) $index [expr {[lindex $amps($rail) $index] + abs($current)}]
        lset edges($rail) $index [expr {[lindex $edges($rail) $index] + 1}]
    }
    close $f
    if {$row < 2} { dfs_fail "$csv holds no resistors" }
    set sum [tcl::mathop::+ {*}$amps($rail)]
    set bare [lsearch -all -exact $edges($rail) 0]
    if {$problem($rail) eq "" && [llength $bare]} {
        set problem($rail) "[llength $bare] of its taps meet no resistor of the current file"
    }
    if {$problem($rail) eq "" && abs($sum - $total_amps) > 0.01 * $total_amps} {
        set problem($rail) [format "its taps carry %.3f mA, not the %.3f mA of the log" [expr {$sum * 1e3}] [expr {$total_amps * 1e3}]]
    }
    set rail_sum($rail) $sum
}

set shown [llength $lines]
out "" "SUPPLY TAPS (um; current in mA from the sign-off IR run, static, at the power of its workload)"
out [format "%-4s %-10s %-40s %-6s %9s %6s %5s" net layer box face mA share "res."]
foreach rail $rails {
    set index 0
    foreach tap [lsearch -all -inline -index 0 $taps $rail] {
        lassign $tap net layer box face
        if {$problem($rail) eq ""} {
            set value [lindex $amps($rail) $index]
            out [format "%-4s %-10s %-40s %-6s %9.3f %5.1f%% %5d" $net $layer [box_um $box] $face [expr {$value * 1e3}] \
                [expr {100.0 * $value / $rail_sum($rail)}] [lindex $edges($rail) $index]]
        } else {
            out [format "%-4s %-10s %-40s %-6s %9s" $net $layer [box_um $box] $face "-"]
        }
        incr index
    }
}
out [format "log %s: total power %s W at %s V, %.3f mA per rail" $log_file $total_watts $supply [expr {$total_amps * 1e3}]]
foreach rail $rails {
    if {$problem($rail) eq ""} {
        out [format "%s: the taps carry %.3f mA in all, %+.2f%% from the log" $rail [expr {$rail_sum($rail) * 1e3}] \
            [expr {100.0 * ($rail_sum($rail) - $total_amps) / $total_amps}]]
    } else {
        out "$rail: current not attributed to its taps, since $problem($rail)"
    }
}

# CLOCK INSERTION
# Ports undriven as in the timing models, so the arrival counts from an ideal edge at the pin.
define_corners $corner
read_liberty -corner $corner $::SC_LIB($corner)
foreach m $::SRAM_MASTERS { read_liberty -corner $corner [file join $::SRAM_DIR lib ${m}_$::SRAM_CORNER($corner).lib] }
dfs_set_rc
set ::clock_tree_built 1
set ::dfs_model_view 1
dfs_read_sdc $::FLOW_MODE
read_spef -corner $corner $::INTEGRATION_SPEF

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text]} { dfs_fail "no parasitic annotation report" }
set unannotated {}
foreach line [split $text \n] { dict set unannotated [string trim $line] 1 }

out "" "CLOCK INSERTION ($corner corner, mode func, ns from the clock pin to the register clock pins)"
out [format "%-8s %9s %7s %7s %7s %7s %9s %s" clock registers min mean max spread "at port" "tree nets without parasitics"]
foreach {clock port} [list clk $::CORE_CLOCK_PORT adc_clk $::ADC_CLOCK_PORT] {
    set values [dict values [dfs_register_arrivals $corner $clock]]
    if {![llength $values]} { dfs_fail "$clock reaches no registers" }
    set at_port [dfs_clock_arrival [sta::find_pin $port] $corner $clock]
    if {$at_port eq ""} { dfs_fail "$clock has no arrival at its port" }
    set nets 0
    set bare 0
    foreach {net driver} [dfs_clock_nets $port] {
        incr nets
        set name [expr {$driver eq "NULL" ? $port : "[string map {\\[ [ \\] ]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"}]
        if {[dict exists $unannotated $name]} { incr bare }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    out [format "%-8s %9d %7.3f %7.3f %7.3f %7.3f %9.3f %d of %d" $clock [llength $values] $low \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}] $at_port $bare $nets]
}
out "(arrival midway between early and late with the SDC's derates, clock gates and macros left out)"

# REPORT
set head [list "$::DESIGN_NAME integration figures, corner $corner, run $::INTEGRATION_RUN" \
    "database $::INTEGRATION_DB" "parasitics $::INTEGRATION_SPEF" "sign-off output $::SIGNOFF_OUT"]
set f [open $::INTEGRATION_REPORT w]
puts $f [join [concat $head [list ""] $lines] \n]
close $f
puts [join [lrange $lines $shown end] \n]
puts "integration report $::INTEGRATION_REPORT"
