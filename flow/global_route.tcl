source [file join [file dirname [info script]] settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
dfs_begin global_route
dfs_read_db $::F_CTS
dfs_set_rc
set ::clock_tree_built 1
dfs_read_sdc $::FLOW_MODE

# LAYERS
set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_SIGNAL_LAYER -clock $::MIN_ROUTING_LAYER-$::MAX_SIGNAL_LAYER
foreach {layer adjust} $::GRT_LAYER_ADJUST {
    set_global_routing_layer_adjustment $layer $adjust
}

# SRAM DIODES
# The SRAMs' own wiring and gates lie inside the macro, where check_antennas sees only the
# LEF's Metal2 figures. On the GDS, release 1.3 broke the antenna ratio on seven SRAM
# address nets (up to 263 on Metal3 against 200) while every check here passed, and a new
# route moves such faults to other nets. So every SRAM input gets a diode in the first row
# outside the halo, facing its pin, and every gate that an SRAM output drives gets one beside
# it. Both join their nets on Metal1, ahead of the routing. An input whose driver already
# stands as near as such a diode would (a tie cell, or the macro clock buffer) is protected
# by the driver's own diffusion and gets none: the 2,096 inputs would add about 11,400 um2,
# which takes the routed utilization out of its band.
file mkdir [dfs_file reports]
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::ANTENNA_DIODE]
set halo [dfs_um $::FP_HALO]
set row_h [dfs_um $::ROW_H]
set diode_w [$diode_master getWidth]
set core [$block getCoreArea]
set ::sram_diodes {}

proc add_sram_diode {block master net x y kind target} {
    set inst [odb::dbInst_create $block $master sram_diode_[llength $::sram_diodes]]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::sram_diodes [list $inst $kind $target]
}

set sram_pins 0
set driven_beside 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $::SRAM_MASTERS} continue
    set box [$macro getBBox]
    foreach it [$macro getITerms] {
        set net [$it getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lassign [lrange [$it getAvgXY] 1 2] px py
        if {[$it isInputSignal]} {
            incr sram_pins
            set driver_distance ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lassign [lrange [$other getAvgXY] 1 2] dx dy
                    set driver_distance [expr {(abs($dx - $px) + abs($dy - $py)) / 1000.0}]
                }
            }
            if {$driver_distance ne "" && $driver_distance <= $::FP_HALO + 20.0} {
                incr driven_beside
                continue
            }
            if {$py - [$box yMin] < [$box yMax] - $py} {
                set y [expr {[$box yMin] - $halo - $row_h}]
            } else {
                set y [expr {[$box yMax] + $halo}]
            }
            set x [expr {min(max($px - $diode_w / 2, [$core xMin]), [$core xMax] - $diode_w)}]
            add_sram_diode $block $diode_master $net $x $y input [list $px $py]
        } elseif {[$it isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] getName] eq $::ANTENNA_DIODE} continue
                lassign [$gate getLocation] gx gy
                add_sram_diode $block $diode_master $net $gx $gy gate [lrange [$load getAvgXY] 1 2]
            }
        }
    }
}
global_connect
detailed_placement
if {[catch {check_placement -verbose} msg]} { dfs_fail "check_placement after the SRAM diodes: $msg" }

# distance from each diode's pin to the pin it protects, after legalisation
set far {}
set worst {input 0 gate 0}
set count {input 0 gate 0}
foreach entry $::sram_diodes {
    lassign $entry inst kind target
    lassign [lrange [[$inst findITerm A] getAvgXY] 1 2] x y
    set d [expr {(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / 1000.0}]
    dict incr count $kind
    if {$d > [dict get $worst $kind]} { dict set worst $kind $d }
    if {$d > $::FP_HALO + 20.0} {
        lappend far [format "%-24s %-5s %7.1f um from its pin, net %s" [$inst getName] $kind $d [[[$inst findITerm A] getNet] getName]]
    }
}
set lines [list "dfs_detector SRAM diodes at global route" \
    [format "%d SRAM inputs: %d with a driver within %.1f um, %d diodes, worst %.1f um from the pin (halo %.1f um)" \
        $sram_pins $driven_beside [expr {$::FP_HALO + 20.0}] [dict get $count input] [dict get $worst input] $::FP_HALO] \
    [format "%d diodes beside gates on SRAM outputs, worst %.1f um from the gate's pin" [dict get $count gate] [dict get $worst gate]] \
    [format "%d more than %.1f um away" [llength $far] [expr {$::FP_HALO + 20.0}]]]
set f [open [dfs_file reports/9_sram_diodes.txt] w]
puts $f [join [concat $lines $far] \n]
close $f
puts [join $lines \n]

# ROUTE
# global_route stops on any overflow left after its congestion iterations, so a database
# written below has none.
pin_access
global_route -congestion_report_file [dfs_file reports/9_groute_overflow.rpt] -verbose

# ANTENNAS
# Diodes where the routed nets break the ratio with a margin, before timing repair, so that
# the repair sees their load.
repair_antennas $::ANTENNA_DIODE -iterations $::GRT_ANTENNA_ITERATIONS -ratio_margin $::GRT_ANTENNA_MARGIN
global_connect
if {[catch {check_placement -verbose} msg]} { dfs_fail "check_placement: $msg" }

# TIMING ON GLOBAL-ROUTE PARASITICS
estimate_parasitics -global_routing
set rpt [dfs_file reports/9_groute_timing.txt]
set f [open $rpt w]
puts $f "dfs_detector after global route: mode $::FLOW_MODE, propagated clocks, global-route parasitics"
puts $f "\n==== before repair (slacks above zero shown as 0)\n[dfs_slack_table]"
close $f
puts [dfs_slack_table]

# Repair only what the route left; each round reroutes the nets it touched.
set setup_ws [sta::worst_slack_cmd max]
set hold_ws  [sta::worst_slack_cmd min]
if {$setup_ws < $::RSZ_GRT_SETUP_MARGIN * 1e-9 || $hold_ws < 0} {
    global_route -start_incremental
    # No slew margin here (the tree stage kept one): in incremental mode every repeater
    # reroutes its nets at once, which took minutes a net with the margin.
    repair_design
    repair_timing -setup -setup_margin $::RSZ_GRT_SETUP_MARGIN -repair_tns $::RSZ_TNS_PERCENT -skip_buffer_removal -verbose
    dfs_remove_buffer_chains
    repair_timing -hold -hold_margin $::RSZ_HOLD_MARGIN -skip_buffer_removal -verbose
    global_connect
    detailed_placement
    global_route -end_incremental -congestion_report_file [dfs_file reports/9_groute_overflow_repair.rpt]
}
check_antennas -report_file [dfs_file reports/9_groute_antennas.txt]
puts "antenna violations left for detailed routing: [ant::antenna_violation_count]"

# REPORTS
estimate_parasitics -global_routing
set f [open $rpt a]
puts $f "\n==== after antennas and repair\n[dfs_slack_table]\n"
close $f
report_checks -path_delay max -scenes slow -format end -group_path_count 10 >> $rpt
report_checks -path_delay min -scenes slow -format end -group_path_count 10 >> $rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 10 >> $rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded >> $rpt
report_design_area >> $rpt
puts [dfs_slack_table]
report_design_area
set f [open [dfs_file reports/9_groute.txt] w]
puts $f "overflow 0"
puts $f "antenna violations [ant::antenna_violation_count]"
close $f

# DECAP
# Decap cells go in here, so that the first detailed route and the ECO, which both start from
# this database, route around them. One row in DECAP_FREE_ROW takes none and keeps all its
# gaps for the ECO's cells and the antenna diodes: with decap in every row, a trial ECO on
# release 1.1's database found no gap wide enough for an upsized flop and an upsized buffer
# (DPL-0036). In the other rows, DECAP_KEEP_SITES stay free beside every cell and the rest of
# each gap takes the largest decap cells that fit.
set decap_masters [lmap name $::DECAP_MASTERS { [ord::get_db] findMaster $name }]
set row_h [dfs_um $::ROW_H]
set site_w [dfs_um $::SITE_W]
set decap_sites [lmap m $decap_masters { expr {[$m getWidth] / $site_w} }]
set g [dfs_geometry]

# Occupied spans {x0 x1} of every row, cells and hard blockages alike, sorted.
proc row_spans {block g row_h} {
    set spans {}
    set boxes [lmap inst [$block getInsts] { $inst getBBox }]
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
    }
    foreach box $boxes {
        set first [expr {([$box yMin] - [dict get $g y0]) / $row_h}]
        set last [expr {([$box yMax] - [dict get $g y0] - 1) / $row_h}]
        for {set r $first} {$r <= $last} {incr r} { dict lappend spans $r [list [$box xMin] [$box xMax]] }
    }
    dict for {r list} $spans { dict set spans $r [lsort -integer -index 0 $list] }
    return $spans
}

# Free gaps {x0 x1} of a row between its occupied spans.
proc row_gaps {row spans} {
    set box [$row getBBox]
    set gaps {}
    set x [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
        lassign $span lo hi
        set lo [expr {min($lo, [$box xMax])}]
        if {$lo > $x} { lappend gaps [list $x $lo] }
        set x [expr {max($x, $hi)}]
        if {$x >= [$box xMax]} break
    }
    return $gaps
}

set block [ord::get_db_block]
set spans [row_spans $block $g $row_h]
set index 0
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    set r [expr {($y - [dict get $g y0]) / $row_h}]
    if {$r % $::DECAP_FREE_ROW == $::DECAP_FREE_ROW - 1} continue
    foreach gap [row_gaps $row [expr {[dict exists $spans $r] ? [dict get $spans $r] : {}}]] {
        lassign $gap lo hi
        set room [expr {($hi - $lo) / $site_w - 2 * $::DECAP_KEEP_SITES}]
        set picks {}
        foreach m $decap_masters sites $decap_sites {
            while {$room >= $sites} {
                lappend picks $m
                incr room -$sites
            }
        }
        # sites left over are shared between both ends
        set x [expr {$lo + ($::DECAP_KEEP_SITES + $room / 2) * $site_w}]
        foreach m $picks {
            set inst [odb::dbInst_create $block $m decap_$index]
            incr index
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$m getWidth]}]
        }
    }
}
global_connect
if {[catch {check_placement -verbose} msg]} { dfs_fail "check_placement after decap: $msg" }

# DECAP REPORT
# Regions of the L: bands along both faces of the notch, towards the ADC, the rest of the
# northwest quadrant, and in the south leg the log corner, the bank field and the centre
# between them. Region edges that cross rows are snapped to the site grid.
set macros [dfs_macros]
set halo [dfs_um $::FP_HALO]
proc on_site {g site_w x} { expr {[dict get $g x0] + round(double($x - [dict get $g x0]) / $site_w) * $site_w} }
set log_east [on_site $g $site_w [expr {[[[dict get $macros log_hi] getBBox] xMax] + $halo}]]
set bank_west [on_site $g $site_w [expr {[[[lindex [dict get $macros banks] 0] getBBox] xMin] - $halo}]]
set depth [expr {round($::DECAP_FACE_DEPTH / $::SITE_W) * $site_w}]
set cuts [list [expr {[dict get $g x1] - $depth}] [dict get $g x1] $log_east $bank_west]
proc decap_region {g x y log_east bank_west depth} {
    dict with g {
        if {$y >= $ym} { return [expr {$x >= $x1 - $depth ? "notch west face" : "northwest quadrant"}] }
        if {$x >= $x1 && $y >= $ym - $depth} { return "notch south face" }
        if {$x < $log_east} { return "log corner" }
        if {$x < $bank_west} { return "south leg centre" }
        return "bank field"
    }
}
set regions {"northwest quadrant" "notch west face" "notch south face" "log corner" "south leg centre" "bank field"}
foreach name [concat $regions total] {
    set rows($name) 0
    set free($name) 0
    set fF($name) 0.0
    foreach m $::DECAP_MASTERS { set cells($name,$m) 0 }
}

# row sites and the sites still free, by region
set spans [row_spans $block $g $row_h]
foreach row [$block getRows] {
    set box [$row getBBox]
    set r [expr {([$box yMin] - [dict get $g y0]) / $row_h}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [row_gaps $row [expr {[dict exists $spans $r] ? [dict get $spans $r] : {}}]]
    foreach {count pieces} [list rows [list [list [$box xMin] [$box xMax]]] free $gaps] {
        foreach piece $pieces {
            lassign $piece lo hi
            foreach cut [lsort -integer [concat $cuts $hi]] {
                if {$cut <= $lo} continue
                set end [expr {min($cut, $hi)}]
                set name [decap_region $g [expr {($lo + $end) / 2}] $y $log_east $bank_west $depth]
                incr ${count}($name) [expr {($end - $lo) / $site_w}]
                incr ${count}(total) [expr {($end - $lo) / $site_w}]
                set lo $end
                if {$lo >= $hi} break
            }
        }
    }
}

# decap cells and capacitance, by region
foreach inst [$block getInsts] {
    set m [[$inst getMaster] getName]
    if {$m ni $::DECAP_MASTERS} continue
    lassign [$inst getLocation] x y
    foreach name [list [decap_region $g $x $y $log_east $bank_west $depth] total] {
        incr cells($name,$m)
        set fF($name) [expr {$fF($name) + [dict get $::DECAP_FF $m]}]
    }
}

set heads [concat [list region "row sites"] [lmap m $::DECAP_MASTERS { string map {sg13g2_ ""} $m }] [list "decap pF" "free sites" "free %"]]
set columns [join [concat {%-20s %10s} [lrepeat [llength $::DECAP_MASTERS] %9s] {%10s %11s %7s}]]
set lines [list "dfs_detector decap cells at global route"]
lappend lines [join [lmap {m c} $::DECAP_FF { format "%s %.1f fF" $m $c }] ", "]
lappend lines "one row in $::DECAP_FREE_ROW without decap, $::DECAP_KEEP_SITES free sites beside every cell in the others" ""
lappend lines [format $columns {*}$heads]
foreach name [concat $regions total] {
    set counts [lmap m $::DECAP_MASTERS { set cells($name,$m) }]
    lappend lines [format $columns $name $rows($name) {*}$counts [format %.1f [expr {$fF($name) / 1000.0}]] \
        $free($name) [format %.1f [expr {100.0 * $free($name) / max(1, $rows($name))}]]]
}
set free_um2 [expr {$free(total) * $::SITE_W * $::ROW_H}]
set core_um2 [dfs_core_area_um2 $g]
lappend lines "" [format "free for the ECO: %d sites, %.0f um2, %.1f%% of the L core (%.0f um2)" \
    $free(total) $free_um2 [expr {100.0 * $free_um2 / $core_um2}] $core_um2]
lappend lines [format "decap %d cells (%s), %.1f pF" [tcl::mathop::+ {*}$counts] \
    [join [lmap m $::DECAP_MASTERS n $counts { format "%d %s" $n $m }] ", "] [expr {$fF(total) / 1000.0}]]
set f [open [dfs_file reports/9_decap.txt] w]
puts $f [join $lines \n]
close $f
puts [join $lines \n]

dfs_write $::F_GROUTE 0
dfs_end
