source [file join [file dirname [info script]] settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
dfs_begin pdn
dfs_read_db $::F_SCAN

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set g [dfs_geometry]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PLAN
# Every TopMetal shape is planned first: pdngen needs the TopMetal1 straps (for the Metal1
# via stacks), the rest is drawn by hand after it.
set RW [dfs_um $::PDN_RING_W]
set RS [dfs_um $::PDN_RING_SPACE]
set RO [dfs_um $::PDN_RING_OFFSET]
set hw [expr {$RW / 2}]
set e(VSS) [expr {$RO + $hw}]
set e(VDD) [expr {$RO + $RW + $RS + $hw}]
set outer [expr {$e(VDD) + $hw}]           ;# outer edge of the ring, from the core edge
set SW  [dfs_um $::PDN_STRAP_W]
set TW  [dfs_um $::PDN_TAP_W]
set gap [dfs_um $::PDN_CLEARANCE]
if {$outer + $gap > min([dict get $g mx], [dict get $g my])} { dfs_fail "ring ($outer) does not fit in the core margin" }

# Where a strap may run: not across a face of the notch's ring, not beside another strap or
# trunk of the same layer. Intervals are on the strap's cross axis (x for TopMetal1).
set busy(x) [list [list [expr {[dict get $g x1] - $gap}] [expr {[dict get $g x1] + $outer + $gap}]]]
set busy(y) [list [list [expr {[dict get $g ym] - $gap}] [expr {[dict get $g ym] + $outer + $gap}]]]
proc free {axis lo hi} {
    foreach iv $::busy($axis) {
        if {$hi > [lindex $iv 0] && $lo < [lindex $iv 1]} { return 0 }
    }
    return 1
}
proc take {axis lo hi} { lappend ::busy($axis) [list [expr {$lo - $::gap}] [expr {$hi + $::gap}]] }
# Ends: TopMetal1 (vertical) from below the south ring to beyond the north ring or the
# notch's south-face ring; TopMetal2 (horizontal) from beyond the west ring to beyond the
# east ring or the notch's west-face ring.
proc v_top {lo hi} { dict with ::g { return [expr {$hi < $x1 ? $y2 + $::outer : $ym + $::outer}] } }
proc h_end {lo hi} { dict with ::g { return [expr {$hi < $ym ? $x2 + $::outer : $x1 + $::outer}] } }

set tm1_plan {}   ;# {net lo hi ybot ytop}
set tm2_plan {}   ;# {net lo hi xleft xright}
set pin_plan {}   ;# {net x0 y0 x1 y1}
set pad_plan {}   ;# TopMetal2 pads under the south pins {net x0 y0 x1 y1}
dict with g {
    set pad [expr {min([dfs_um $::PDN_TAP_PAD], $my - $outer - [dfs_um 2.5], $mx - $outer - [dfs_um 2.5])}]
    if {$pad < [dfs_um 2.0]} { dfs_fail "no room for supply pins outside the ring" }
    set trunks {}
    foreach f $::PDN_WEST_TAPS {
        # west taps: TopMetal2 trunks running east from the die edge, VDD then VSS above it
        set y [expr {$y0 + int(round($f * $H / 1000.0)) * 1000}]
        foreach net {VDD VSS} {
            set lo $y; set hi [expr {$y + $TW}]
            if {![free y $lo $hi]} { dfs_fail "west tap at $f of H falls on the notch's ring or another trunk" }
            take y $lo $hi
            lappend tm2_plan [list $net $lo $hi 0 [h_end $lo $hi]]
            lappend pin_plan [list $net 0 $lo $pad $hi]
            lappend trunks "west $net [expr {$lo/1000.0}]-[expr {$hi/1000.0}]"
            set y [expr {$hi + 2 * $gap + $TW / 2}]
        }
    }
    foreach f $::PDN_SOUTH_TAPS {
        # south taps: TopMetal1 trunks running north from the die edge, pins on TopMetal2 pads
        set x [expr {$x0 + int(round($f * $W / 1000.0)) * 1000}]
        foreach net {VDD VSS} {
            set lo $x; set hi [expr {$x + $TW}]
            if {![free x $lo $hi]} { dfs_fail "south tap at $f of W falls on the notch's ring or another trunk" }
            take x $lo $hi
            lappend tm1_plan [list $net $lo $hi 0 [v_top $lo $hi]]
            lappend pad_plan [list $net $lo 0 $hi $pad]
            lappend pin_plan [list $net $lo 0 $hi $pad]
            lappend trunks "south $net [expr {$lo/1000.0}]-[expr {$hi/1000.0}]"
            set x [expr {$hi + 2 * $gap + $TW / 2}]
        }
    }
    puts "tap trunks: [join $trunks {; }]"

    # mesh: VDD and VSS half a pitch apart; the pitch halves within the dense band of the
    # notch's face that the strap runs beside (x1 for the northward, ym for the eastward).
    set P  [dfs_um $::PDN_PITCH]
    set PD [dfs_um $::PDN_PITCH_DENSE]
    set BAND [dfs_um $::PDN_DENSE_BAND]
    foreach axis {x y} {
        if {$axis eq "x"} { set lo0 $x0; set hi0 $x2; set face $x1 } else { set lo0 $y0; set hi0 $y2; set face $ym }
        set c [expr {$lo0 + $P / 4}]
        while {$c + $SW < $hi0 - $gap} {
            set p [expr {abs($c - $face) < $BAND ? $PD : $P}]
            foreach net {VDD VSS} off [list 0 [expr {$p / 2}]] {
                set lo [expr {$c + $off - $SW / 2}]; set hi [expr {$lo + $SW}]
                if {$lo < $lo0 + $gap || $hi > $hi0 - $gap || ![free $axis $lo $hi]} continue
                take $axis $lo $hi
                if {$axis eq "x"} {
                    lappend tm1_plan [list $net $lo $hi [expr {$y0 - $outer}] [v_top $lo $hi]]
                } else {
                    lappend tm2_plan [list $net $lo $hi [expr {$x0 - $outer}] [h_end $lo $hi]]
                }
            }
            set c [expr {$c + $p}]
        }
    }
    puts "TopMetal1 (north): [llength $tm1_plan] straps and trunks, TopMetal2 (east): [llength $tm2_plan]"
}

# PASS 1: PDNGEN
# Followpins, the TopMetal1 straps with their Metal1 via stacks, the macro grids.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set core_lx [[$block getCoreArea] xMin]
foreach s $tm1_plan {
    lassign $s net lo hi
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net -number_of_straps 1 \
        -width [expr {($hi - $lo) / 1000.0}] -offset [expr {(($lo + $hi) / 2 - $core_lx) / 1000.0}] \
        -pitch [expr {[dict get $g W] / 1000.0}]
}
# At most four cuts across, so that a stack under a wide trunk does not wall off Metal2..5.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
define_pdn_grid -macro -name sram -cells $::SRAM_MASTERS -grid_over_pg_pins -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::PDN_M5_W -pitch $::PDN_M5_PITCH -offset [expr {$::PDN_M5_PITCH / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# TOPMETAL SHAPES BY HAND
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
foreach n {VDD VSS} { [$block findNet $n] setSpecial }
set wires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
proc shape {net layer x0 y0 x1 y1 type} {
    odb::dbSBox_create [dict get $::wires $net] $layer $x0 $y0 $x1 $y1 $type
}
dict with g {
    # ring: each net an offset of the core L
    foreach net {VSS VDD} {
        set d $e($net)
        shape $net $tm2 [expr {$x0-$d-$hw}] [expr {$y0-$d-$hw}] [expr {$x2+$d+$hw}] [expr {$y0-$d+$hw}] RING  ;# south
        shape $net $tm1 [expr {$x2+$d-$hw}] [expr {$y0-$d-$hw}] [expr {$x2+$d+$hw}] [expr {$ym+$d+$hw}] RING  ;# east
        shape $net $tm2 [expr {$x1+$d-$hw}] [expr {$ym+$d-$hw}] [expr {$x2+$d+$hw}] [expr {$ym+$d+$hw}] RING  ;# notch, south face
        shape $net $tm1 [expr {$x1+$d-$hw}] [expr {$ym+$d-$hw}] [expr {$x1+$d+$hw}] [expr {$y2+$d+$hw}] RING  ;# notch, west face
        shape $net $tm2 [expr {$x0-$d-$hw}] [expr {$y2+$d-$hw}] [expr {$x1+$d+$hw}] [expr {$y2+$d+$hw}] RING  ;# north
        shape $net $tm1 [expr {$x0-$d-$hw}] [expr {$y0-$d-$hw}] [expr {$x0-$d+$hw}] [expr {$y2+$d+$hw}] RING  ;# west
    }
}
# the TopMetal1 straps at full length (pdngen trims its copy to the last rail)
foreach s $tm1_plan { lassign $s net lo hi yb yt; shape $net $tm1 $lo $yb $hi $yt STRIPE }
foreach s $tm2_plan { lassign $s net lo hi xl xr; shape $net $tm2 $xl $lo $xr $hi STRIPE }
foreach s $pad_plan { lassign $s net a b c d; shape $net $tm2 $a $b $c $d STRIPE }
# supply pins
foreach net {VDD VSS} {
    set bt($net) [odb::dbBTerm_create [$block findNet $net] $net]
    $bt($net) setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bt($net) setIoType INOUT
    $bt($net) setSpecial
}
foreach s $pin_plan {
    lassign $s net a b c d
    set bp [odb::dbBPin_create $bt($net)]
    odb::dbBox_create $bp $tm2 $a $b $c $d
    $bp setPlacementStatus FIRM
}

# PASS 2: VIAS BETWEEN TOPMETAL1 AND 2
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name existing
add_pdn_connect -grid existing -layers {TopMetal1 TopMetal2}
pdngen

# no two nets' shapes may touch on a layer (a short in the hand-drawn part would pass pdngen)
set sh {}
foreach n {VDD VSS} {
    foreach sw [[$block findNet $n] getSWires] {
        foreach w [$sw getWires] {
            if {[$w isVia]} continue
            set l [[$w getTechLayer] getName]
            if {$l ni {TopMetal1 TopMetal2 Metal5}} continue
            lappend sh [list $n $l [$w xMin] [$w yMin] [$w xMax] [$w yMax]]
        }
    }
}
set shorts 0
set sh [lsort -integer -index 2 $sh]
for {set i 0} {$i < [llength $sh]} {incr i} {
    lassign [lindex $sh $i] n l ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $sh]} {incr j} {
        lassign [lindex $sh $j] m k bx0 by0 bx1 by1
        if {$bx0 > $ax1} break
        if {$m ne $n && $k eq $l && $by0 < $ay1 && $by1 > $ay0} { incr shorts; puts "short $n/$m on $l at $bx0 $by0" }
    }
}
if {$shorts} { dfs_fail "$shorts shorts between VDD and VSS" }

# CHECKS
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} msg]} { dfs_fail "check_power_grid $net: $msg" }
}
dfs_write $::F_PDN
dfs_end
