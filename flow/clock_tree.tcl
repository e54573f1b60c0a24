source [file join [file dirname [info script]] settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
dfs_begin clock_tree
dfs_read_db $::F_PLACED
dfs_set_rc
set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_SIGNAL_LAYER
dfs_read_sdc $::FLOW_MODE

proc sta_pin {inst pin} {
    return [sta::find_pin [string map {\\[ [ \\] ]} [$inst getName]]/$pin]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set macros [dfs_macros]
set labelled {}
set index 0
foreach inst [dict get $macros banks] { lappend labelled bank_$index $inst; incr index }
lappend labelled log_lo [dict get $macros log_lo] log_hi [dict get $macros log_hi]

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would balance the macros against the registers. They are hung on the
# register tree by hand once it stands, ahead of the registers.
foreach {label inst} $labelled {
    foreach pin $::MACRO_CLOCK_PINS { [$inst findITerm $pin] disconnect }
}

# CLK TREE
# Every clk register hangs below the same stages: trunk, clock gate (or a head buffer for the
# ungated registers), a drive buffer beside it, leaves of at most CTS_CLUSTER_SIZE, register.
# The tree builder balanced gated against ungated branches with chains of delay buffers (twelve
# behind the root wire in release 1.1) and left gates up to 1.6 ns before their registers, so
# the clk tree is built here instead and only adc_clk goes through the tree builder.
proc centre {items} {
    set sx 0.0
    set sy 0.0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 0]}]
        set sy [expr {$sy + [lindex $item 1]}]
    }
    return [list [expr {round($sx / [llength $items])}] [expr {round($sy / [llength $items])}]]
}
proc extent {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
# Items {x y ...} in `parts` groups of near-equal count, each cut across the longer side.
proc bisect {items parts} {
    if {$parts <= 1 || [llength $items] <= 1} { return [list $items] }
    lassign [extent $items] dx dy
    set items [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set left [expr {$parts / 2}]
    set cut [expr {int(round(double([llength $items]) * $left / $parts))}]
    return [concat [bisect [lrange $items 0 [expr {$cut - 1}]] $left] \
                   [bisect [lrange $items $cut end] [expr {$parts - $left}]]]
}
proc in_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}
# Items in groups of at most `count`, each within `span` (half perimeter, um) and with its
# centre off the macros. A group over the count is cut by count. One over the span, or centred
# on a macro, is cut at the widest gap along its longer side where that gap is at least
# CTS_GATE_GAP, which keeps registers on the two sides of a macro apart, and in halves
# otherwise.
proc groups {items count span} {
    set n [llength $items]
    if {$n <= 1} { return [list $items] }
    lassign [extent $items] dx dy
    lassign [centre $items] cx cy
    if {$n <= $count && $dx + $dy <= $span * $::dbu && ![in_macro $cx $cy]} { return [list $items] }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    if {$n > $count} {
        set parts [expr {($n + $count - 1) / $count}]
        set cut [expr {int(round(double($n) * ($parts / 2) / $parts))}]
    } else {
        set cut [expr {$n / 2}]
        set gap [expr {$::CTS_GATE_GAP * $::dbu}]
        for {set i 1} {$i < $n} {incr i} {
            set d [expr {[lindex $items $i $axis] - [lindex $items [expr {$i - 1}] $axis]}]
            if {$d >= $gap} { set gap $d; set cut $i }
        }
    }
    return [concat [groups [lrange $items 0 [expr {$cut - 1}]] $count $span] \
                   [groups [lrange $items $cut end] $count $span]]
}
proc new_buffer {master name x y in} {
    set buf [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $::block ${name}_net]
    $out setSigType CLOCK
    [$buf findITerm A] connect $in
    [$buf findITerm X] connect $out
    $buf setLocation $x $y
    $buf setPlacementStatus PLACED
    return $buf
}
proc move_loads {items net} {
    foreach item $items {
        set it [lindex $item 2]
        $it disconnect
        $it connect $net
    }
}

set macro_boxes {}
set halo [dfs_um $::FP_HALO]
foreach {label inst} $labelled {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set clk_net [[$block findBTerm $::CORE_CLOCK_PORT] getNet]

# GROUPS
# The clk registers by clock gate, and the ungated ones as a group of their own.
set by_gate {}
set gate_count 0
foreach it [$clk_net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::CLOCK_GATE_MASTERS} {
        incr gate_count
        set sinks {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            if {[[$load getMTerm] getName] ne "CLK" || ![dfs_is_flop [$load getInst]]} {
                dfs_fail "[$inst getName] drives [[$load getInst] getName]/[[$load getMTerm] getName], not a register"
            }
            lappend sinks [list {*}[lrange [$load getAvgXY] 1 2] $load]
        }
        if {[llength $sinks]} { dict set by_gate $inst $sinks }
    } elseif {[[$it getMTerm] getName] eq "CLK" && [dfs_is_flop $inst]} {
        dict lappend by_gate ungated [list {*}[lrange [$it getAvgXY] 1 2] $it]
    } else {
        dfs_fail "$::CORE_CLOCK_PORT drives $master [$inst getName], neither a register nor a clock gate"
    }
}

# GATES, HEADS, DRIVE BUFFERS AND LEAVES
# The registers of a gate are grouped into leaves of at most CTS_CLUSTER_SIZE within
# CTS_LEAF_SPAN, and the leaves into groups of at most CTS_GATE_LEAVES within CTS_GATE_SPAN,
# which leaves room on the drive net for a leaf to be split later without a new level.
# A gate is cloned for each group of its leaves past the first; a clone takes the same
# clock, enable and test enable, so every register keeps its clock function. The drive-1 gate
# output only reaches the drive buffer beside it. The head buffer of an ungated group stands in
# for a gate, at about the gate's delay.
# A centre that falls in the notch, from registers on both sides of the inner corner, moves
# to the nearer edge of the notch, 10 um inside the L.
set core [$block getCoreArea]
set notch_x [expr {([$core xMin] + [$core xMax]) / 2}]
set notch_y [expr {([$core yMin] + [$core yMax]) / 2}]
proc into_l {x y} {
    if {$x < $::notch_x || $y < $::notch_y} { return [list $x $y] }
    if {$x - $::notch_x < $y - $::notch_y} { return [list [expr {$::notch_x - [dfs_um 10]}] $y] }
    return [list $x [expr {$::notch_y - [dfs_um 10]}]]
}
set heads {}
set clones {}
set index 0
set moved_into_l 0
dict for {gate sinks} $by_gate {
    set part 0
    set leaves {}
    foreach leaf [groups $sinks $::CTS_CLUSTER_SIZE $::CTS_LEAF_SPAN] {
        lassign [centre $leaf] x y
        if {[into_l $x $y] ne [list $x $y]} { incr moved_into_l }
        lappend leaves [list {*}[into_l $x $y] $leaf]
    }
    foreach cluster [groups $leaves $::CTS_GATE_LEAVES $::CTS_GATE_SPAN] {
        lassign [centre $cluster] x y
        if {[into_l $x $y] ne [list $x $y]} { incr moved_into_l }
        lassign [into_l $x $y] x y
        if {$gate eq "ungated"} {
            set head [new_buffer $::CTS_HEAD_BUF clock_head_buffer_$index $x $y $clk_net]
            set in [$head findITerm A]
            set out [[$head findITerm X] getNet]
        } else {
            set out [[$gate findITerm GCLK] getNet]
            set head $gate
            if {$part > 0} {
                set head [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$part]
                foreach it [$gate getITerms] {
                    set pin [[$it getMTerm] getName]
                    if {$pin eq "GCLK" || [$it getNet] eq "NULL"} continue
                    [$head findITerm $pin] connect [$it getNet]
                }
                set out [odb::dbNet_create $block [$out getName]_clone_$part]
                $out setSigType CLOCK
                [$head findITerm GCLK] connect $out
                dict incr clones [$gate getName]
            }
            $head setLocation $x $y
            $head setPlacementStatus PLACED
            set in [$head findITerm CLK]
        }
        set drive [new_buffer $::CTS_DRIVE_BUF clock_drive_buffer_$index $x $y $out]
        set drive_net [[$drive findITerm X] getNet]
        set leaf_index 0
        foreach leaf $cluster {
            lassign $leaf lx ly group
            set buf [new_buffer $::CTS_LEAF_BUF clock_leaf_buffer_${index}_$leaf_index $lx $ly $drive_net]
            move_loads $group [[$buf findITerm X] getNet]
            incr leaf_index
        }
        lappend heads [list $x $y $in]
        incr index
        incr part
    }
}
puts "$gate_count clock gates and [llength [dict get $by_gate ungated]] ungated registers: [llength $heads] heads,\
    [tcl::mathop::+ 0 {*}[dict values $clones]] gate clones, $moved_into_l centres moved out of the notch"

# TRUNK
# An H-tree in each quadrant of the core, so that every head sees the same stages and about
# the same wire from the root. Each quadrant is cut by CTS_TRUNK_CUTS (in two across its
# longer side, or in four), a buffer at the centre of every box driving the boxes it is cut
# into. A tap buffer at the centre of each smallest box drives the heads in it,
# CTS_CLUSTER_SIZE at most. Boxes without heads are left out.
set trunk_index 0
# Returns {x y input} of each buffer that drives the heads in the box.
proc htree {box cuts heads} {
    if {![llength $heads]} { return {} }
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {![llength $cuts]} {
        set taps {}
        foreach group [bisect $heads [expr {([llength $heads] + $::CTS_CLUSTER_SIZE - 1) / $::CTS_CLUSTER_SIZE}]] {
            set buf [new_buffer $::CTS_ROOT_BUF clock_tap_buffer_$::trunk_index $x $y $::clk_net]
            incr ::trunk_index
            move_loads $group [[$buf findITerm X] getNet]
            lappend taps [list $x $y [$buf findITerm A]]
        }
        return $taps
    }
    set cuts [lassign $cuts cut]
    if {$cut == 4} {
        set boxes [list [list $x0 $y0 $x $y] [list $x $y0 $x1 $y] [list $x0 $y $x $y1] [list $x $y $x1 $y1]]
    } elseif {$x1 - $x0 >= $y1 - $y0} {
        set boxes [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]]
    } else {
        set boxes [list [list $x0 $y0 $x1 $y] [list $x0 $y $x1 $y1]]
    }
    set children {}
    foreach b $boxes {
        lassign $b bx0 by0 bx1 by1
        set inside [lmap head $heads {
            lassign $head hx hy
            if {$hx >= $bx0 && $hx < $bx1 && $hy >= $by0 && $hy < $by1} { set head } else continue
        }]
        lappend children {*}[htree $b $cuts $inside]
    }
    if {![llength $children]} { return {} }
    set buf [new_buffer $::CTS_ROOT_BUF clock_trunk_buffer_$::trunk_index $x $y $::clk_net]
    incr ::trunk_index
    move_loads $children [[$buf findITerm X] getNet]
    return [list [list $x $y [$buf findITerm A]]]
}
# `steps` hops from a net's driver at (x0 y0) to (x1 y1), a repeater at the end of each but
# the last; returns the net of the last hop.
proc repeat_wire {net x0 y0 x1 y1 steps} {
    for {set k 1} {$k < $steps} {incr k} {
        set buf [new_buffer $::CTS_ROOT_BUF clock_branch_buffer_$::repeaters \
            [expr {$x0 + ($x1 - $x0) * $k / $steps}] [expr {$y0 + ($y1 - $y0) * $k / $steps}] $net]
        incr ::repeaters
        set net [[$buf findITerm X] getNet]
    }
    return $net
}
proc hops {x0 y0 x1 y1} {
    return [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / ($::CTS_ROOT_WIRE * $::dbu))))}]
}
set repeaters 0
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] cx0 cy0 cx1 cy1
set cx [expr {($cx0 + $cx1) / 2}]
set cy [expr {($cy0 + $cy1) / 2}]
# the core's upper edge counts into the last box
incr cy1
incr cx1
set tops {}
foreach name {sw se nw ne} quadrant [list [list $cx0 $cy0 $cx $cy] [list $cx $cy0 $cx1 $cy] \
                                         [list $cx0 $cy $cx $cy1] [list $cx $cy $cx1 $cy1]] {
    lassign $quadrant qx0 qy0 qx1 qy1
    set inside [lmap head $heads {
        lassign $head hx hy
        if {$hx >= $qx0 && $hx < $qx1 && $hy >= $qy0 && $hy < $qy1} { set head } else continue
    }]
    dict set tops $name [htree $quadrant $::CTS_TRUNK_CUTS $inside]
}
foreach name {sw se nw} {
    if {![llength [dict get $tops $name]]} { dfs_fail "no clk registers in the $name quadrant" }
}
if {[llength [dict get $tops ne]]} { dfs_fail "clk registers in the notch" }
lassign [lindex [dict get $tops sw] 0] swx swy
lassign [lindex [dict get $tops se] 0] sex sey
lassign [lindex [dict get $tops nw] 0] nwx nwy

# ROOT
# The two quadrants of the south leg hang below one buffer midway between their centres, the
# northwest quadrant below the root directly. The root stands where both paths are equally
# long, nearest the clk pin, and each path gets the same number of hops, CTS_ROOT_WIRE long at
# most. This put the root 304 um from the pin, where the inner corner of the L, equally far
# from the three quadrant centres, stood 1,670 um from it and lengthened every path by 0.9 mm.
# The port drives a buffer beside the pin: its drive-4 model took 0.28 ns of slew over 400 um
# at global route.
set pin_box [[$block findBTerm $::CORE_CLOCK_PORT] getBBox]
set px [$pin_box xMin]
set py [$pin_box yMin]
set sx [expr {($swx + $sex) / 2}]
set sy [expr {($swy + $sey) / 2}]
set south_reach [expr {abs($sx - $swx) + abs($sy - $swy)}]
set step [dfs_um 10.0]
set best {}
for {set x $cx0} {$x < $cx1} {incr x $step} {
    for {set y $cy0} {$y < $cy1} {incr y $step} {
        if {$x >= $cx && $y >= $cy} continue
        set gap [expr {abs(abs($x - $sx) + abs($y - $sy) + $south_reach - abs($x - $nwx) - abs($y - $nwy))}]
        if {$gap > $step} continue
        set d [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $x $y] }
    }
}
if {$best eq ""} { dfs_fail "no root place equally far from the quadrants" }
lassign $best d rx ry
set pin_buffer [new_buffer $::CTS_ROOT_BUF clock_pin_buffer $px $py $clk_net]
set root [new_buffer $::CTS_ROOT_BUF clock_root_buffer $rx $ry [[$pin_buffer findITerm X] getNet]]
set root_net [[$root findITerm X] getNet]
set south_hops [tcl::mathfunc::max [hops $sx $sy $swx $swy] [hops $sx $sy $sex $sey]]
set total [tcl::mathfunc::max [hops $rx $ry $nwx $nwy] [expr {[hops $rx $ry $sx $sy] + $south_hops}]]
move_loads [dict get $tops nw] [repeat_wire $root_net $rx $ry $nwx $nwy $total]
set south [new_buffer $::CTS_ROOT_BUF clock_south_buffer $sx $sy \
    [repeat_wire $root_net $rx $ry $sx $sy [expr {$total - $south_hops}]]]
set south_net [[$south findITerm X] getNet]
move_loads [dict get $tops sw] [repeat_wire $south_net $sx $sy $swx $swy $south_hops]
move_loads [dict get $tops se] [repeat_wire $south_net $sx $sy $sex $sey $south_hops]
puts [format "root %.0f um from the pin, %d hops to each quadrant" [expr {$d / double($dbu)}] $total]
puts "trunk of $trunk_index buffers and $repeaters repeaters over [llength $heads] heads"
foreach it [$clk_net getITerms] {
    if {[$it isInputSignal] && [[$it getInst] getName] ne "clock_pin_buffer"} {
        dfs_fail "[[$it getInst] getName]/[[$it getMTerm] getName] left on $::CORE_CLOCK_PORT"
    }
}
global_connect

# ADC_CLK TREE
repair_clock_inverters
clock_tree_synthesis -clk_nets [[[$block findBTerm $::ADC_CLOCK_PORT] getNet] getName] \
    -root_buf $::CTS_ROOT_BUF -buf_list $::CTS_BUF_LIST \
    -sink_clustering_enable -sink_clustering_buffer $::CTS_LEAF_BUF -sink_clustering_size $::CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $::CTS_CLUSTER_DIAMETER \
    -distance_between_buffers $::CTS_BUF_DISTANCE \
    -repair_clock_nets -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]

# ADC_CLK ROOT AT THE PIN
# The tree builder puts the root buffer at the centre of its sinks, so the port's driver took
# 600 um of wire and gave 0.3 to 0.4 ns of slew at the root. The adc_clk root moves beside the
# pin, and the long nets that it now drives are buffered again. The clk root keeps its place:
# the root wire below carries the clock to it.
foreach port [list $::ADC_CLOCK_PORT] {
    set bt [$block findBTerm $port]
    set pbox [$bt getBBox]
    foreach it [[$bt getNet] getITerms] {
        if {![$it isInputSignal]} continue
        set inst [$it getInst]
        $inst setLocation [expr {([$pbox xMin] + [$pbox xMax]) / 2}] [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
        puts "root [$inst getName] moved beside $port"
    }
}

# DRIVE BUFFERS AT THEIR GATES
# A gate's drive-1 output reached the root of its subtree up to 130 um away (0.24 ns of slew
# at slow in the third pass). Every buffer that a gate drives moves beside the gate.
set gated 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::CLOCK_GATE_MASTERS} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] gx gy
    foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set load [$it getInst]
        if {![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
        $load setLocation $gx $gy
        incr gated
    }
}
puts "$gated gated subtree roots moved beside their gates"
detailed_placement
# A root that the legaliser could not keep beside its gate (one was put 310 um away, below a
# log macro, in run fourth-pass) takes the gate with it instead, since the gate is small.
set far_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::CLOCK_GATE_MASTERS} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] gx gy
    foreach it [$net getITerms] {
        if {![$it isInputSignal] || ![string match sg13g2_buf_* [[[$it getInst] getMaster] getName]]} continue
        lassign [[$it getInst] getLocation] bx by
        if {(abs($bx - $gx) + abs($by - $gy)) / double($dbu) > $::CTS_GATE_ROOT_DISTANCE} {
            $inst setLocation $bx $by
            incr far_gates
            break
        }
    }
}
puts "$far_gates clock gates moved to their subtree roots"
detailed_placement
repair_clock_nets

# ROOT WIRES
# repair_clock_nets buffers the wire from each clock pin to its root at the tool's own length
# (1,435 um, from the slew limit on the placement estimate), which left 1,140 um between a
# buf_16 and the clk root buffer: 0.207 ns at slow after the first detailed route and 0.210 ns
# at sign-off (run ninth-pass and its ECO trial). A shorter length there buffers 45 nets inside
# the tree as well, so the nets from the pins down to the roots are walked here instead. A load
# farther than CTS_ROOT_WIRE from its driver gets a chain of root buffers at even steps towards
# it, and each other load of the net moves to the node of that chain nearest to it, so that a
# load on the way gains no wire. The walk goes on through the chain buffers that repair added.
set root_master [[ord::get_db] findMaster $::CTS_ROOT_BUF]
set root_wire [expr {round($::CTS_ROOT_WIRE * $dbu)}]
set repeaters 0
proc pin_xy {it} { return [lrange [$it getAvgXY] 1 2] }
foreach port [list $::CORE_CLOCK_PORT $::ADC_CLOCK_PORT] {
    set net [[$block findBTerm $port] getNet]
    while {$net ne ""} {
        set driver [$block findBTerm $port]
        foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
        if {[$driver getName] eq $port} {
            set box [$driver getBBox]
            set dxy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            set dxy [pin_xy $driver]
        }
        set loads {}
        foreach it [$net getITerms] {
            if {[$it isInputSignal] && [[[$it getInst] getMaster] getName] ne $::ANTENNA_DIODE} { lappend loads $it }
        }
        # the farthest load sets the chain
        set far ""
        set far_d 0
        foreach it $loads {
            lassign [pin_xy $it] x y
            set d [expr {abs($x - [lindex $dxy 0]) + abs($y - [lindex $dxy 1])}]
            if {$d > $far_d} { set far $it; set far_d $d }
        }
        set next ""
        if {$far_d > $root_wire} {
            set steps [expr {int(ceil(double($far_d) / $root_wire))}]
            lassign $dxy x0 y0
            lassign [pin_xy $far] x1 y1
            set nodes [list [list $net $x0 $y0]]
            set feed $net
            for {set k 1} {$k < $steps} {incr k} {
                set x [expr {$x0 + ($x1 - $x0) * $k / $steps}]
                set y [expr {$y0 + ($y1 - $y0) * $k / $steps}]
                set buf [odb::dbInst_create $block $root_master root_wire_buffer_$repeaters]
                set out [odb::dbNet_create $block root_wire_net_$repeaters]
                incr repeaters
                $out setSigType CLOCK
                [$buf findITerm A] connect $feed
                [$buf findITerm X] connect $out
                $buf setLocation $x $y
                $buf setPlacementStatus PLACED
                lappend nodes [list $out $x $y]
                set feed $out
            }
            foreach it $loads {
                lassign [pin_xy $it] x y
                set best ""
                set best_d ""
                foreach node $nodes {
                    lassign $node n nx ny
                    set d [expr {abs($x - $nx) + abs($y - $ny)}]
                    if {$best_d eq "" || $d < $best_d} { set best $n; set best_d $d }
                }
                if {$best ne $net} {
                    $it disconnect
                    $it connect $best
                }
            }
            puts [format "root wire %s: %.0f um to %s, %d buffers" [$net getName] [expr {$far_d / double($dbu)}] \
                [[$far getInst] getName] [expr {$steps - 1}]]
        }
        # on along a buffer that repair put on the wire to the root
        foreach it $loads {
            set name [[$it getInst] getName]
            if {[string match wire* $name] || $name eq "clock_pin_buffer"} { set next [[[$it getInst] findITerm X] getNet] }
        }
        set net $next
    }
}
puts "$repeaters buffers on the wires from the clock pins to their roots"

# SPLITS
# Loads of a clock net split by position into groups, each under one more buffer at its
# centre; the groups follow the longer side of the loads' box.
set split_master [[ord::get_db] findMaster $::CTS_SPLIT_BUF]
set split 0
proc split_loads {net groups} {
    set loads {}
    foreach it [$net getITerms] {
        if {[$it isInputSignal]} { lappend loads [list {*}[$it getAvgXY] $it] }
    }
    set xs [lmap l $loads { lindex $l 1 }]
    set ys [lmap l $loads { lindex $l 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set count [llength $loads]
    set size [expr {int(ceil(double($count) / $groups))}]
    for {set i 0} {$i < $count} {incr i $size} {
        set group [lrange $loads $i [expr {$i + $size - 1}]]
        set buf [odb::dbInst_create $::block $::split_master clock_split_buffer_$::split]
        set out [odb::dbNet_create $::block clock_split_net_$::split]
        incr ::split
        $out setSigType CLOCK
        set sx 0
        set sy 0
        foreach load $group {
            lassign $load ok x y it
            $it disconnect
            $it connect $out
            incr sx $x
            incr sy $y
        }
        [$buf findITerm A] connect $net
        [$buf findITerm X] connect $out
        set n [llength $group]
        $buf setLocation [expr {$sx / $n}] [expr {$sy / $n}]
        $buf setPlacementStatus PLACED
    }
}
proc load_count {net} {
    set count 0
    foreach it [$net getITerms] { if {[$it isInputSignal]} { incr count } }
    return $count
}

# FANOUT OVER THE LIMIT
# The tree builder can leave a branch point driving more buffers than the fanout limit.
foreach port [list $::CORE_CLOCK_PORT $::ADC_CLOCK_PORT] {
    foreach {net driver} [dfs_clock_nets $port] {
        set count [load_count $net]
        if {$driver eq "NULL" || $count <= $::CTS_CLUSTER_SIZE} continue
        set groups [expr {int(ceil(double($count) / $::CTS_CLUSTER_SIZE))}]
        puts "[$net getName]: $count loads split into $groups groups"
        split_loads $net $groups
    }
}
foreach port [list $::CORE_CLOCK_PORT $::ADC_CLOCK_PORT] {
    foreach {net driver} [dfs_clock_nets $port] {
        set count [load_count $net]
        if {$driver ne "NULL" && $count > $::CTS_CLUSTER_SIZE} { dfs_fail "clock net [$net getName] still drives $count loads" }
    }
}

# SLOW AND WIDE LEAVES
# Sign-off holds the clock pins to 150 ps of slew at the typical corner, and the constraints
# to 0.2 ns at every corner. The tree builder can leave a leaf buffer a few hundred microns
# from its sinks where a macro stands at their centre. A slow leaf first has its buffer moved
# to the centre of its sinks; a leaf still slow after that is split in two. A leaf whose
# sinks lie on both sides of a macro has its buffer legalized to one side, which read 0.16 ns
# at typical once routed although its estimate was fast, so a leaf wider than CTS_LEAF_SPAN
# (half perimeter of its sinks) is split at once.
proc sink_centre {net} {
    set sx 0
    set sy 0
    set n 0
    foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        lassign [$it getAvgXY] ok x y
        incr sx $x
        incr sy $y
        incr n
    }
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}
# A buffer that a clock gate drives stays beside the gate (see above): its slow net is split.
proc gate_fed {inst} {
    set in [$inst findITerm A]
    if {$in eq "NULL" || [$in getNet] eq "NULL"} { return 0 }
    foreach it [[$in getNet] getITerms] {
        if {[$it isOutputSignal] && [[[$it getInst] getMaster] getName] in $::CLOCK_GATE_MASTERS} { return 1 }
    }
    return 0
}
# A leaf is split by a sibling where it can be: a second buffer of the same cell on the leaf
# buffer's own input net takes the half of the sinks away from it, and the leaf buffer moves
# to the centre of the half that it keeps. No level is added, and one buffer instead of two
# (run clock-leaves added 1,080 buffers in 540 splits). A leaf fed by a clock gate, or whose
# parent net is at the fanout limit, gets two buffers below it instead.
proc split_leaf {net driver} {
    set inst [$driver getInst]
    set in [$inst findITerm A]
    if {$in eq "NULL" || [$in getNet] eq "NULL" || [gate_fed $inst]
        || [load_count [$in getNet]] >= $::CTS_CLUSTER_SIZE} {
        split_loads $net 2
        return
    }
    set loads {}
    foreach it [$net getITerms] {
        if {[$it isInputSignal]} { lappend loads [list {*}[$it getAvgXY] $it] }
    }
    set xs [lmap l $loads { lindex $l 1 }]
    set ys [lmap l $loads { lindex $l 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set buf [odb::dbInst_create $::block [$inst getMaster] clock_split_buffer_$::split]
    set out [odb::dbNet_create $::block clock_split_net_$::split]
    incr ::split
    incr ::siblings
    $out setSigType CLOCK
    foreach {group target} [list [lrange $loads 0 [expr {$half - 1}]] $net [lrange $loads $half end] $out] {
        set sx 0
        set sy 0
        foreach load $group {
            lassign $load ok x y it
            if {$target ne $net} {
                $it disconnect
                $it connect $target
            }
            incr sx $x
            incr sy $y
        }
        set centre [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        if {$target eq $net} { $inst setLocation {*}$centre } else { $buf setLocation {*}$centre }
    }
    [$buf findITerm A] connect [$in getNet]
    [$buf findITerm X] connect $out
    $buf setPlacementStatus PLACED
}
set siblings 0
estimate_parasitics -placement
for {set round 1} {$round <= 3} {incr round} {
    sta::worst_slack_cmd max
    set slow {}
    foreach port [list $::CORE_CLOCK_PORT $::ADC_CLOCK_PORT] {
        foreach {net driver} [dfs_clock_nets $port] {
            if {$driver eq "NULL" || [load_count $net] < 2} continue
            set worst 0.0
            set leaf 0
            set xs {}
            set ys {}
            foreach it [$net getITerms] {
                if {![$it isInputSignal]} continue
                set master [[[$it getInst] getMaster] getName]
                if {![string match sg13g2_buf_* $master] && $master ni $::CLOCK_GATE_MASTERS} { set leaf 1 }
                set slew [get_property [sta_pin [$it getInst] [[$it getMTerm] getName]] slew_max]
                set worst [expr {max($worst, $slew)}]
                lassign [$it getAvgXY] ok x y
                lappend xs $x
                lappend ys $y
            }
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
            if {$leaf && ($worst > $::CTS_SINK_SLEW || $span > $::CTS_LEAF_SPAN)} { lappend slow $net $driver $worst $span }
        }
    }
    foreach {net driver worst span} $slow {
        set inst [$driver getInst]
        if {$span > $::CTS_LEAF_SPAN} {
            puts [format "round %d: %s spans %.0f um, split in two" $round [$net getName] $span]
            split_leaf $net $driver
        } elseif {$round == 1 && [[$inst getMaster] getName] ni $::CLOCK_GATE_MASTERS && ![gate_fed $inst]} {
            puts [format "round %d: %s at %.3f ns, its buffer moved to its sinks" $round [$net getName] $worst]
            $inst setLocation {*}[sink_centre $net]
        } else {
            puts [format "round %d: %s at %.3f ns split in two" $round [$net getName] $worst]
            split_leaf $net $driver
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "leaf splits: $siblings by a sibling buffer, the rest by two buffers below"

# BUFFER SIZES BY LOAD
# The trunk is built of buf_16, and the tree builder gives every adc_clk buffer its root cell,
# its latency-balancing buffers (delaybuf_*) too. A buffer's cell sets its internal energy,
# which it spends on every edge,
# while on a light net buf_8 is only about 10 ps slower than buf_16 and buf_4 about 60 ps.
# Each clock buffer therefore takes the smallest cell of its class whose loads see at most
# CTS_SIZE_SLEW at slow: a leaf (no buffer or gate among its loads) from CTS_SIZE_LEAF, a balancing
# buffer from CTS_SIZE_DELAY, where delay is what it is for, and any other from
# CTS_SIZE_TREE, so that no level above the leaves adds 60 ps a stage. Above the leaves a net
# longer than CTS_SIZE_SPAN (half perimeter) keeps buf_16: buf_8 met the slew on such nets at
# placement but read up to 0.38 ns at global route (run tree-sizing), where no net under
# 300 um passed 0.11 ns. Buffers are sized from the leaves up, so that each parent sees its
# children's input pins as they end up. The roots beside the clock pins, the macro buffers
# and the head buffers keep their cells.
proc net_load_slew {net} {
    set worst 0.0
    foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set worst [expr {max($worst, [get_property [sta_pin [$it getInst] [[$it getMTerm] getName]] slew_max])}]
    }
    return $worst
}
proc net_span {net} {
    set xs {}
    set ys {}
    foreach it [$net getITerms] {
        lassign [$it getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}
proc buffer_class {inst net} {
    set upper [string match delaybuf_* [$inst getName]]
    foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set master [[[$it getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || $master in $::CLOCK_GATE_MASTERS} { set upper 1 }
    }
    if {!$upper} { return $::CTS_SIZE_LEAF }
    if {[net_span $net] > $::CTS_SIZE_SPAN} { return [lindex $::CTS_SIZE_TREE end] }
    if {[string match delaybuf_* [$inst getName]]} { return $::CTS_SIZE_DELAY }
    return $::CTS_SIZE_TREE
}
set sized {}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach port [list $::CORE_CLOCK_PORT $::ADC_CLOCK_PORT] {
    set pairs [dfs_clock_nets $port]
    for {set i [expr {[llength $pairs] - 2}]} {$i >= 0} {incr i -2} {
        lassign [lrange $pairs $i [expr {$i + 1}]] net driver
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} continue
        set in [[$inst findITerm A] getNet]
        if {$in eq "NULL" || [$in getBTerms] ne "" || [string match macro_clock_* [$inst getName]]
            || [string match clock_head_buffer_* [$inst getName]]} continue
        set name [string map {\\[ [ \\] ]} [$inst getName]]
        foreach cell [buffer_class $inst $net] {
            replace_cell [get_cells $name] $cell
            if {[net_load_slew $net] <= $::CTS_SIZE_SLEW} break
        }
        dict incr sized "$master -> $cell"
    }
}
dict for {change count} $sized { puts "clock buffers $change: $count" }
detailed_placement
estimate_parasitics -placement

# MACRO CLOCK NETS
# Each macro gets a buffer beside its clock pins, outside the halo, driving all four, and a
# feed buffer that moves to the tap, so that the long wire between them is neither on a tree
# net nor on the macro pins.
set halo [dfs_um $::FP_HALO]
set row [dfs_um $::ROW_H]
set buf_master [[ord::get_db] findMaster $::MACRO_CLOCK_BUF]
set feed_master [[ord::get_db] findMaster $::MACRO_FEED_BUF]
set drivers {}
foreach {label inst} $labelled {
    set net [odb::dbNet_create $block macro_clock_$label]
    $net setSigType CLOCK
    set xs {}
    foreach pin $::MACRO_CLOCK_PINS {
        set it [$inst findITerm $pin]
        $it connect $net
        set bb [$it getBBox]
        lappend xs [expr {([$bb xMin] + [$bb xMax]) / 2}]
        set pin_y [expr {([$bb yMin] + [$bb yMax]) / 2}]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set mbox [$inst getBBox]
    if {$pin_y > ([$mbox yMin] + [$mbox yMax]) / 2} {
        set y [expr {[$mbox yMax] + $halo + $row}]
    } else {
        set y [expr {[$mbox yMin] - $halo - 2 * $row}]
    }
    set buf [odb::dbInst_create $block $buf_master macro_clock_buffer_$label]
    $buf setLocation $x $y
    $buf setPlacementStatus PLACED
    [$buf findITerm X] connect $net
    set feed_net [odb::dbNet_create $block macro_clock_feed_$label]
    $feed_net setSigType CLOCK
    set feed [odb::dbInst_create $block $feed_master macro_clock_feed_buffer_$label]
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    [$feed findITerm X] connect $feed_net
    [$buf findITerm A] connect $feed_net
    dict set drivers $label [list $feed $x $y]
}

# MACRO CLOCK TAPS
# Candidates are the outputs of the clk tree's buffers above the clock gates. Each macro
# takes the candidate whose arrival, plus the delay expected through its own buffer, lands
# nearest the aim, the nearest one among those close enough. The delay expected starts at a
# guess and is then measured, until every macro lands inside the accepted range. The delay
# through the feed grows with its wire, by CTS_MACRO_THROUGH_SLOPE: a single figure for every
# tap sent bank_3 to taps 1.2 to 2.2 mm away, each try in turn. What a macro's measured delay
# differs from that line is kept for its next try. A net already at the fanout limit is
# passed over, and a tap farther than CTS_MACRO_FEED_MAX is taken only if no nearer one lands
# close enough: a 2.2 mm feed read 0.56 ns of slew at global route.
set candidates {}
foreach {net driver} [dfs_clock_nets $::CORE_CLOCK_PORT 0] {
    if {$driver eq "NULL"} continue
    if {[string match macro_clock_* [[$driver getInst] getName]]} continue
    lappend candidates $net $driver
}
proc macro_arrival {inst scene} {
    set sum 0.0
    foreach pin $::MACRO_CLOCK_PINS {
        set a [dfs_clock_arrival [sta_pin $inst $pin] $scene clk]
        if {$a eq ""} { return {} }
        set sum [expr {$sum + $a}]
    }
    return [expr {$sum / [llength $::MACRO_CLOCK_PINS]}]
}
# Mean clock arrival of the registers that launch a macro's functional inputs, found back
# through buffers; {} if none is found.
proc launch_arrival {inst scene} {
    set values {}
    foreach it [$inst getITerms] {
        set pin [[$it getMTerm] getName]
        if {![$it isInputSignal] || [$it getNet] eq "NULL" || [string match *BIST* $pin] || $pin in $::MACRO_CLOCK_PINS} continue
        set net [$it getNet]
        for {set hops 0} {$hops < 4} {incr hops} {
            set drv NULL
            foreach d [$net getITerms] { if {[$d isOutputSignal]} { set drv $d; break } }
            if {$drv eq "NULL"} break
            set src [$drv getInst]
            if {[$src findITerm CLK] ne "NULL" && [dfs_is_flop $src]} {
                set a [dfs_clock_arrival [sta_pin $src CLK] $scene clk]
                if {$a ne ""} { lappend values $a }
                break
            }
            if {![string match sg13g2_buf_* [[$src getMaster] getName]]} break
            set net [[$src findITerm A] getNet]
        }
    }
    if {![llength $values]} { return {} }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
# The lead is counted from the earlier of the mean register arrival and the macro's own
# launching registers, since those set its input hold (the log's write registers sit behind
# a clock gate, about 0.15 ns before the mean at slow).
proc lead_reference {inst scene mean} {
    set launch [launch_arrival $inst $scene]
    if {$launch eq ""} { return $mean }
    return [expr {min($mean, $launch)}]
}
proc mean_register_arrival {scene} {
    set values [dict values [dfs_register_arrivals $scene clk]]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
# The platform's clock wire resistance is that of a narrow Metal2 wire; the long tap nets
# run higher and wider, and read 0.1 to 0.25 ns early once extracted. The taps are measured
# with the resistance of a Metal4 wire instead.
set_wire_rc -clock -layer $::CTS_TAP_WIRE_LAYER
estimate_parasitics -placement
set through {}
foreach {label inst} $labelled { dict set through $label 0.0 }
# close enough: inside the accepted range less CTS_MACRO_LEAD_ROOM at each end
set window [expr {($::CTS_MACRO_LEAD_MAX - $::CTS_MACRO_LEAD_MIN) / 2 - $::CTS_MACRO_LEAD_ROOM}]
proc feed_delay {far} { return [expr {$::CTS_MACRO_THROUGH + $::CTS_MACRO_THROUGH_SLOPE * $far / 1000.0}] }
set open [dict keys $through]
set tap {}
set kept {}
for {set try 1} {$try <= $::CTS_MACRO_TRIES && [llength $open]} {incr try} {
    sta::worst_slack_cmd max
    set mean [mean_register_arrival slow]
    set arrival {}
    foreach {net driver} $candidates {
        set a [dfs_clock_arrival [sta_pin [$driver getInst] X] slow clk]
        if {$a ne ""} { lappend arrival $net $driver $a }
    }
    foreach label $open {
        lassign [dict get $drivers $label] buf bx by
        set aim [expr {[lead_reference [dict get $labelled $label] slow $mean] - $::CTS_MACRO_LEAD}]
        set best {}
        foreach {net driver a} $arrival {
            set loads [load_count $net]
            if {[[$buf findITerm A] getNet] eq $net} { incr loads -1 }
            if {$loads >= $::CTS_CLUSTER_SIZE} continue
            lassign [[$driver getInst] getLocation] dx dy
            set far [expr {(abs($dx - $bx) + abs($dy - $by)) / double($dbu)}]
            set miss [expr {abs($a + [feed_delay $far] + [dict get $through $label] - $aim)}]
            set cost [expr {$miss > $window ? 1e6 + $miss : $far > $::CTS_MACRO_FEED_MAX ? 1e3 + $far : $far}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $a $far $driver] }
        }
        lassign $best cost net a far driver
        set in [$buf findITerm A]
        if {[$in getNet] ne "NULL"} { $in disconnect }
        $in connect $net
        $buf setLocation {*}[[$driver getInst] getLocation]
        dict set tap $label [list $net $driver $far]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set mean [mean_register_arrival slow]
    # every macro again, since a tap moved for one loads the nets of others
    set still {}
    foreach label [dict keys $through] {
        set inst [dict get $labelled $label]
        set m [macro_arrival $inst slow]
        lassign [dict get $tap $label] net driver far
        set a [dfs_clock_arrival [sta_pin [$driver getInst] X] slow clk]
        set lead [expr {[lead_reference $inst slow $mean] - $m}]
        puts [format "try %d: %s tapped on %s at %.3f ns, %.0f um away, macro clock %.3f ns, lead %.3f ns (%.3f on the mean)" \
            $try $label [$net getName] $a $far $m $lead [expr {$mean - $m}]]
        dict set through $label [expr {$m - $a - [feed_delay $far]}]
        set miss [expr {abs($lead - $::CTS_MACRO_LEAD)}]
        if {![dict exists $kept $label] || $miss < [lindex [dict get $kept $label] 0]} {
            dict set kept $label [list $miss $net $driver $far]
        }
        if {$lead < $::CTS_MACRO_LEAD_MIN + $::CTS_MACRO_LEAD_ROOM || $lead > $::CTS_MACRO_LEAD_MAX - $::CTS_MACRO_LEAD_ROOM} {
            lappend still $label
        }
    }
    set open $still
}
# a macro still outside the inner range goes back to the best tap it had
foreach label $open {
    lassign [dict get $kept $label] miss net driver far
    set buf [lindex [dict get $drivers $label] 0]
    set in [$buf findITerm A]
    $in disconnect
    $in connect $net
    $buf setLocation {*}[[$driver getInst] getLocation]
    puts [format "%s back on %s, %.3f ns from the aim" $label [$net getName] $miss]
}
dfs_set_rc

# CLOCK BUFFERS APART ON THE RAILS
# Clock buffers switch on every edge, and a Metal1 rail carries what its cells draw to the
# nearest strap. Three buf_16 delay buffers and the macro feed buffers tapped on them stood
# abutted above the upper log macro and took a VSS rail to 1.07 of its EM limit (run
# fifth-pass). Each rail takes at most CTS_RAIL_LOAD drive units of clock buffers (a buf_2
# counts one, a buf_4 two, a buf_8 four, a buf_16 eight) in a window of half the strap
# pitch. A buffer beyond that moves two rows or more up or down, where neither of its rails
# is shared with the crowded ones.
set core [$block getCoreArea]
set rows [expr {([$core yMax] - [$core yMin]) / $row}]
set window [dfs_um [expr {$::PDN_PITCH / 2.0}]]
set rail_row $row
# {weight instance rail window} of every clock buffer, heaviest first
proc rail_buffers {} {
    set found {}
    foreach port [list $::CORE_CLOCK_PORT $::ADC_CLOCK_PORT] {
        foreach {net driver} [dfs_clock_nets $port] {
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {![dict exists $::CTS_RAIL_WEIGHT [$master getName]]} continue
            lassign [$inst getLocation] x y
            lappend found [list [dict get $::CTS_RAIL_WEIGHT [$master getName]] $inst \
                [expr {($y - [$::core yMin]) / $::rail_row}] [expr {($x + [$master getWidth] / 2) / $::window}]]
        }
    }
    return [lsort -integer -decreasing -index 0 $found]
}
proc rail_load {rail span} {
    if {[dict exists $::rail_load $rail,$span]} { return [dict get $::rail_load $rail,$span] }
    return 0
}
# Returns the number of buffers moved.
proc spread_rails {} {
    set ::rail_load {}
    set moved 0
    foreach entry [rail_buffers] {
        lassign $entry weight inst r span
        set target $r
        foreach step {0 2 -2 4 -4 6 -6 8 -8} {
            set rr [expr {$r + $step}]
            if {$rr < 0 || $rr >= $::rows} continue
            if {[rail_load $rr $span] + $weight <= $::CTS_RAIL_LOAD
                && [rail_load [expr {$rr + 1}] $span] + $weight <= $::CTS_RAIL_LOAD} {
                set target $rr
                break
            }
        }
        if {$target != $r} {
            $inst setLocation [lindex [$inst getLocation] 0] [expr {[$::core yMin] + $target * $::rail_row}]
            incr moved
        }
        foreach rail [list $target [expr {$target + 1}]] { dict incr ::rail_load $rail,$span $weight }
    }
    return $moved
}
set spread [spread_rails]
puts "$spread clock buffers moved off crowded rails"
estimate_parasitics -placement

# NON-DEFAULT RULE ABOVE THE LEAVES
# A clock net whose loads are all clock buffers or gates (root, trunk, gate outputs, drive
# nets and macro taps) gets double width and double spacing; leaf nets keep the default rule.
set widths {}
set spaces {}
foreach name $::CLOCK_NDR_LAYERS {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spaces $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name $::CLOCK_NDR -width $widths -spacing $spaces
set ndr [$block findNonDefaultRule $::CLOCK_NDR]
set ndr_count 0
foreach port [list $::CORE_CLOCK_PORT $::ADC_CLOCK_PORT] {
    foreach {net driver} [dfs_clock_nets $port] {
        $net setSigType CLOCK
        set upper 1
        foreach it [$net getITerms] {
            if {![$it isInputSignal]} continue
            set master [[[$it getInst] getMaster] getName]
            if {![string match sg13g2_buf_* $master] && $master ni $::CLOCK_GATE_MASTERS} { set upper 0; break }
        }
        if {$upper} {
            $net setNonDefaultRule $ndr
            incr ndr_count
        }
    }
}
puts "non-default rule $::CLOCK_NDR on $ndr_count clock nets"

# TIMING REPAIR
# Port budgets follow the built tree: the SDC is read again with the tree marked built.
set ::clock_tree_built 1
dfs_read_sdc $::FLOW_MODE
estimate_parasitics -placement
repair_design -slew_margin $::RSZ_SLEW_MARGIN -cap_margin $::RSZ_CAP_MARGIN
# Setup slack on each gate's enable at the slow corner, with the pin that launches the worst
# path, for the gates that miss.
proc gating_checks {} {
    set count 0
    set worst 1e9
    set misses {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::CLOCK_GATE_MASTERS} continue
        incr count
        set pin [sta_pin $inst GATE]
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} continue
        set worst [expr {min($worst, $slack)}]
        if {$slack >= 0} continue
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        lappend misses [format "  %-56s %7.3f ns, enable from %s" [$inst getName] $slack \
            [get_full_name [get_property $path startpoint]]]
    }
    return [join [concat [list [format "gating checks: %d gates, worst setup slack %.3f ns, %d negative" \
        $count $worst [llength $misses]]] $misses] \n]
}
file mkdir [dfs_file reports]
set rpt [dfs_file reports/8_cts_timing.txt]
set f [open $rpt w]
puts $f "dfs_detector after the clock tree: mode $::FLOW_MODE, propagated clocks, placement parasitics"
puts $f "\n==== before repair (slacks above zero shown as 0)\n[dfs_slack_table]"
puts $f "\n[gating_checks]"
close $f
puts [dfs_slack_table]

repair_timing -setup -setup_margin $::RSZ_SETUP_MARGIN -repair_tns $::RSZ_TNS_PERCENT -skip_buffer_removal -verbose
dfs_remove_buffer_chains
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin $::RSZ_HOLD_MARGIN -skip_buffer_removal -verbose
set hold_cells [expr {[llength [$block getInsts]] - $cells}]
# the hold cells' loads back within their slew and capacitance limits
repair_design -slew_margin $::RSZ_SLEW_MARGIN -cap_margin $::RSZ_CAP_MARGIN
global_connect

detailed_placement
# the repairs and the legalizer move cells, so the rails are seen to once more
set respread [spread_rails]
incr spread $respread
puts "$respread clock buffers moved off crowded rails after the repairs"
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} msg]} { dfs_fail "check_placement: $msg" }

# REPORTS
estimate_parasitics -placement
set f [open $rpt a]
puts $f "\n==== after repair and detailed placement\n[dfs_slack_table]\n"
puts $f "hold cells $hold_cells\n[gating_checks]\n"
close $f
report_checks -path_delay max -scenes slow -format end -group_path_count 10 >> $rpt
report_checks -path_delay min -scenes slow -format end -group_path_count 10 >> $rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 10 >> $rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded >> $rpt
report_design_area >> $rpt

set crpt [dfs_file reports/8_cts_clock.txt]
set f [open $crpt w]
puts $f "dfs_detector clock tree, placement parasitics"
foreach scene {slow fast} {
    set values [dict values [dfs_register_arrivals $scene clk]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $f [format "%s: %d clk registers, arrival %.3f to %.3f ns, mean %.3f, spread %.3f ns" $scene [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    set means($scene) $mean
}
puts $f "\nlead: on the mean register arrival, and on the macro's launching registers"
puts $f [format "%-8s %-40s %10s %10s %12s %12s" macro tap "lead slow" "lead fast" "launch slow" "launch fast"]
foreach {label inst} $labelled {
    set net [[[lindex [dict get $drivers $label] 0] findITerm A] getNet]
    set row [list $label [$net getName]]
    foreach scene {slow fast} { lappend row [expr {$means($scene) - [macro_arrival $inst $scene]}] }
    foreach scene {slow fast} {
        set launch [launch_arrival $inst $scene]
        if {$launch eq ""} {
            lappend row none
        } else {
            lappend row [format %.3f [expr {$launch - [macro_arrival $inst $scene]}]]
        }
    }
    puts $f [format "%-8s %-40s %10.3f %10.3f %12s %12s" {*}$row]
}
set clock_bufs 0
foreach port [list $::CORE_CLOCK_PORT $::ADC_CLOCK_PORT] {
    set cells {}
    foreach {net driver} [dfs_clock_nets $port] {
        if {$driver eq "NULL"} continue
        dict incr cells [[[$driver getInst] getMaster] getName]
        if {[[[$driver getInst] getMaster] getName] ni $::CLOCK_GATE_MASTERS} { incr clock_bufs }
    }
    puts $f "\n$port stages by cell: [join [lmap {cell count} [lsort -stride 2 $cells] { list $cell $count }] {, }]"
}
# stages from the pin to each clk register
set depth [dict create [$clk_net getId] 0]
set stages {}
foreach {net driver} [dfs_clock_nets $::CORE_CLOCK_PORT] {
    if {$driver ne "NULL"} {
        set in [[$driver getInst] findITerm [expr {[[[$driver getInst] getMaster] getName] in $::CLOCK_GATE_MASTERS ? "CLK" : "A"}]]
        dict set depth [$net getId] [expr {[dict get $depth [[$in getNet] getId]] + 1}]
    }
    foreach it [$net getITerms] {
        if {[$it isInputSignal] && [[$it getMTerm] getName] eq "CLK" && [dfs_is_flop [$it getInst]]} {
            dict incr stages [dict get $depth [$net getId]]
        }
    }
}
puts $f "clk registers by stages from the pin: [join [lmap {count regs} [lsort -integer -stride 2 $stages] { list $count $regs }] {, }]"
puts $f "clock buffers $clock_bufs, $ndr_count nets under [$ndr getName]"
set rail_load {}
foreach entry [rail_buffers] {
    lassign $entry weight inst r span
    foreach rail [list $r [expr {$r + 1}]] { dict incr rail_load $rail,$span $weight }
}
set over [llength [lmap v [dict values $rail_load] { if {$v > $::CTS_RAIL_LOAD} { set v } else continue }]]
puts $f "clock buffers moved off crowded rails $spread; after legalizing, $over rail windows over $::CTS_RAIL_LOAD units, worst [tcl::mathfunc::max 0 {*}[dict values $rail_load]]"
puts $f "\nclock gates cloned: [dict size $clones] gates, [tcl::mathop::+ 0 {*}[dict values $clones]] clones"
foreach {name count} $clones { puts $f [format "  %-56s %2d clones" $name $count] }
close $f
sta::redirect_file_append_begin $crpt
report_clock_skew -setup
report_clock_skew -hold
sta::redirect_file_end
puts [exec cat $crpt]
puts [dfs_slack_table]
report_design_area

dfs_write $::F_CTS 0
dfs_end
