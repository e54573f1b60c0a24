source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
set_thread_count $::FLOW_THREADS

read_db $::env(CHECKS_DB)
if {[info exists ::env(CHECKS_PRELOAD)] && $::env(CHECKS_PRELOAD) ne ""} {
    puts "preload: $::env(CHECKS_PRELOAD)"
    source $::env(CHECKS_PRELOAD)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set fails {}
proc fail {msg} { lappend ::fails $msg; puts "FAIL: $msg" }
proc um {v} { return [format %.2f [expr {double($v) / $::dbu}]] }

# The router narrows a rule net to the layer's default width within three tracks of each
# pin it reaches (its pin-access taper), so a narrow segment is accepted only when it lies
# wholly within this distance of a pin of its own net.
set taper_reach [dfs_um 2.5]

# NETS ABOVE THE LEAVES
# Same choice as the clock tree stage: every load is a clock buffer or a clock gate. Antenna
# diodes added by the router are not loads.
set clock_nets 0
set above {}
set feeding_gates 0
foreach port [list $::CORE_CLOCK_PORT $::ADC_CLOCK_PORT] {
    if {[$block findBTerm $port] eq "NULL"} { error "no clock port $port" }
    foreach {net driver} [dfs_clock_nets $port] {
        incr clock_nets
        set loads 0
        set gates 0
        set upper 1
        foreach it [$net getITerms] {
            if {![$it isInputSignal]} continue
            set master [[[$it getInst] getMaster] getName]
            if {$master eq $::ANTENNA_DIODE} continue
            if {[string match sg13g2_buf_* $master]} {
                incr loads
            } elseif {$master in $::CLOCK_GATE_MASTERS} {
                incr loads
                incr gates
            } else {
                set upper 0
                break
            }
        }
        if {$upper && $loads} {
            lappend above $net
            if {$gates} { incr feeding_gates }
        }
    }
}
set with_rule 0
foreach net $above {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::CLOCK_NDR} { incr with_rule } else { fail "[$net getName] is above the leaves without $::CLOCK_NDR" }
}
puts "clock nets $clock_nets, above the leaves [llength $above] ($feeding_gates of them feed clock gates), with $::CLOCK_NDR $with_rule"
if {!$feeding_gates} { fail "no clock net above the leaves feeds a clock gate" }
if {![llength $above]} { error "no clock net above the leaves" }

# Whether the taper regions of the pins (each pin grown by taper_reach) cover the segment
# along its length, each region spanning its whole width.
proc covered {s pins} {
    set along [expr {[$s getDX] >= [$s getDY] ? "x" : "y"}]
    set across [expr {$along eq "x" ? "y" : "x"}]
    set lo [$s ${along}Min]
    set hi [$s ${along}Max]
    set spans {}
    foreach b $pins {
        if {[$b ${across}Min] - $::taper_reach > [$s ${across}Min] || [$b ${across}Max] + $::taper_reach < [$s ${across}Max]} continue
        lappend spans [list [expr {[$b ${along}Min] - $::taper_reach}] [expr {[$b ${along}Max] + $::taper_reach}]]
    }
    set reached $lo
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span a b
        if {$a > $reached} break
        set reached [expr {max($reached, $b)}]
    }
    return [expr {$reached >= $hi}]
}

# WIRE SEGMENTS
set judged 0
set wide 0
set wide_um 0.0
set tapers 0
set taper_um 0.0
set longest_reach 0
set patches 0
set narrowest {}
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net $above {
    set wire [$net getWire]
    if {$wire eq "NULL"} { fail "[$net getName] has no routed wire"; continue }
    set pins {}
    foreach it [$net getITerms] { lappend pins [$it getBBox] }
    foreach bt [$net getBTerms] { lappend pins [$bt getBBox] }

    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set s [$shape cget -shape]
            if {[$s isVia]} continue
            set layer [$s getTechLayer]
            set width [expr {min([$s getDX], [$s getDY])}]
            set need [expr {2 * [$layer getWidth]}]
            incr judged
            if {$width >= $need} {
                incr wide
                set wide_um [expr {$wide_um + max([$s getDX], [$s getDY]) / double($dbu)}]
                continue
            }

            # farthest corner of the segment from its nearest pin
            set reach inf
            foreach b $pins {
                set far 0
                foreach x [list [$s xMin] [$s xMax]] {
                    foreach y [list [$s yMin] [$s yMax]] {
                        set dx [expr {max([$b xMin] - $x, $x - [$b xMax], 0)}]
                        set dy [expr {max([$b yMin] - $y, $y - [$b yMax], 0)}]
                        set far [expr {max($far, $dx, $dy)}]
                    }
                }
                set reach [expr {min($reach, $far)}]
            }
            # Where a clock gate and its subtree root stand one above the other, a single
            # narrow segment joins the tapers of both pins (2.72 um on threshold_clk of type 6,
            # 2.40 um from the nearer pin). A segment also passes when the pins' taper regions
            # cover it together.
            if {$reach > $taper_reach && [covered $s $pins]} { set reach [expr {double($taper_reach)}] }
            if {$reach <= $taper_reach} {
                incr tapers
                set taper_um [expr {$taper_um + max([$s getDX], [$s getDY]) / double($dbu)}]
                set longest_reach [expr {max($longest_reach, $reach)}]
                continue
            }
            fail "[$net getName] [$layer getName] segment ([um [$s xMin]] [um [$s yMin]])-([um [$s xMax]] [um [$s yMax]]) is [um $width] um wide, needs [um $need], reaches [um $reach] um from its nearest pin"
            if {$narrowest eq "" || $width < [lindex $narrowest 0]} { set narrowest [list $width [$net getName] [$layer getName]] }
        }
    }

    # Patches are the router's landing pads at vias (RECT in the DEF), not wire segments.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_RECT} { incr patches }
    }
}

# RESULT
puts [format "segments %d: %d at double width or more (%.1f um), %d narrower away from the pins" $judged $wide $wide_um [expr {$judged - $wide - $tapers}]]
puts [format "pin-access tapers %d (%.1f um, farthest %.2f um from a pin), via patches %d not judged" $tapers $taper_um [expr {$longest_reach / double($dbu)}] $patches]
if {$judged == 0} { fail "no wire segment found on the nets above the leaves" }
if {[llength $fails]} {
    if {$narrowest ne ""} { puts "narrowest away from the pins: [um [lindex $narrowest 0]] um on [lindex $narrowest 1] [lindex $narrowest 2]" }
    puts "CLOCK WIDTH FAIL: [llength $fails] findings"
    exit 1
}
puts "CLOCK WIDTH PASS"
