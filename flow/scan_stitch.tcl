source [file join [file dirname [info script]] settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
dfs_begin scan_stitch
dfs_read_db $::F_GPLACE

set block [ord::get_db_block]
set g [dfs_geometry]
set scan_masters [dfs_scan_masters]

# REGISTERS BY CLOCK
set regs(clk) {}
set regs(adc) {}
set unknown {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set src [dfs_flop_clock $inst]
    if {$src eq ""} { lappend unknown [$inst getName]; continue }
    lassign $src port inv
    set c [$inst getLocation]
    set rec [list $inst [lindex $c 0] [lindex $c 1] $inv]
    if {$port eq $::CORE_CLOCK_PORT} { lappend regs(clk) $rec } elseif {$port eq $::ADC_CLOCK_PORT} { lappend regs(adc) $rec } else { lappend unknown "[$inst getName] ($port)" }
}
if {[llength $unknown]} { dfs_fail "registers with no clock port of their own: [lrange $unknown 0 9]" }
puts "registers: [llength $regs(clk)] on $::CORE_CLOCK_PORT, [llength $regs(adc)] on $::ADC_CLOCK_PORT"

# ORDER ALONG A HILBERT CURVE
proc hilbert {n x y} {
    set d 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} { set x [expr {$n - 1 - $x}]; set y [expr {$n - 1 - $y}] }
            set t $x; set x $y; set y $t
        }
    }
    return $d
}
set N 1024
proc curve_key {x y} {
    dict with ::g {
        set hx [expr {min($::N - 1, max(0, int(double($x - $x0) / ($x2 - $x0) * $::N)))}]
        set hy [expr {min($::N - 1, max(0, int(double($y - $y0) / ($y2 - $y0) * $::N)))}]
    }
    return [hilbert $::N $hx $hy]
}
# The clock gate that drives a register, or {} for one on the ungated tree.
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach it [$net getITerms] {
        if {[$it isOutputSignal] && [[[$it getInst] getMaster] getName] in $::CLOCK_GATE_MASTERS} { return [[$it getInst] getName] }
    }
    return {}
}
# Registers of one clock gate stay together, the groups in the curve order of their centres
# and the registers of each in curve order: a chain that hops between gated branches meets
# their clock skew on every hop (1,762 of 2,209 hold cells were on scan inputs before).
proc curve_order {recs} {
    set groups {}
    foreach r $recs {
        lassign $r inst x y inv
        dict lappend groups [clock_gate $inst] [list [curve_key $x $y] [$inst getName] $r]
    }
    set keyed {}
    dict for {gate members} $groups {
        set sx 0
        set sy 0
        foreach m $members {
            incr sx [lindex $m 2 1]
            incr sy [lindex $m 2 2]
        }
        set n [llength $members]
        set key [curve_key [expr {$sx / $n}] [expr {$sy / $n}]]
        foreach m [lsort -integer -index 0 [lsort -index 1 $members]] { lappend keyed [list $key $gate $m] }
    }
    return [lmap k [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $k 2 2 }]
}

# SYNCHRONIZER TEST
# A register is kept off the end of a chain if its name marks a synchronizer stage, or if
# its D input is reached from a register of the other clock or from an asynchronous port.
proc sta_name {inst} { return [string map {\\[ [ \\] ]} [$inst getName]] }
set domain_of {}
foreach d {clk adc} { foreach r $regs($d) { dict set domain_of [sta_name [lindex $r 0]] $d } }
proc crosses {inst dom} {
    set pin [sta::find_pin "[sta_name $inst]/D"]
    if {$pin eq "NULL" || $pin eq ""} { return 0 }
    foreach sp [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $sp is_port]} {
            if {[get_full_name $sp] in {rst_n adc_rst_n}} { return 1 }
            continue
        }
        set other [get_full_name [get_cells -of_objects $sp]]
        if {[dict exists $::domain_of $other] && [dict get $::domain_of $other] ne $dom} { return 1 }
    }
    return 0
}
proc bad_tail {inst dom} {
    return [expr {[regexp $::SYNC_NAME_RE [$inst getName]] || [crosses $inst $dom]}]
}

# CHAINS
set nclk [expr {$::SCAN_CHAINS - 1}]
set ordered [curve_order $regs(clk)]
set total [llength $ordered]
set chains {}
for {set c 0} {$c < $nclk} {incr c} {
    set a [expr {$c * $total / $nclk}]
    set b [expr {($c + 1) * $total / $nclk - 1}]
    dict set chains $c [list clk [lrange $ordered $a $b]]
}
dict set chains $::SCAN_ADC_CHAIN [list adc [curve_order $regs(adc)]]

set report {}
set si_pins {}
dict for {c spec} $chains {
    lassign $spec dom recs
    if {[llength $recs] == 0} { dfs_fail "chain $c is empty" }
    # falling-edge registers first, then the curve order
    set fall [lsearch -all -inline -index 3 $recs 1]
    set rise [lsearch -all -inline -index 3 $recs 0]
    set recs [concat $fall $rise]
    # start at the end nearer the chain's scan_in pin
    set pin [[$block findBTerm "$::SCAN_IN_PORT\[$c\]"] getBBox]
    set px [$pin xCenter]; set py [$pin yCenter]
    proc dist {r px py} { expr {abs([lindex $r 1] - $px) + abs([lindex $r 2] - $py)} }
    if {[llength $fall] == 0 && [dist [lindex $recs end] $px $py] < [dist [lindex $recs 0] $px $py]} {
        set recs [lreverse $recs]
    }
    # keep synchronizers off the tail
    set last [expr {[llength $recs] - 1}]
    if {[bad_tail [lindex $recs $last 0] $dom]} {
        set k -1
        for {set i [expr {$last - 1}]} {$i >= [llength $fall]} {incr i -1} {
            if {![bad_tail [lindex $recs $i 0] $dom]} { set k $i; break }
        }
        if {$k < 0} { dfs_fail "chain $c has no register that may end it" }
        set t [lindex $recs $k]
        set recs [lreplace $recs $k $k]
        lappend recs $t
    }
    dict set chains $c [list $dom $recs]
}

# STITCH
proc port_net {name} {
    set bt [[ord::get_db_block] findBTerm $name]
    if {$bt eq "NULL"} { dfs_fail "no port $name" }
    set n [$bt getNet]
    if {$n eq "NULL"} {
        set n [odb::dbNet_create [ord::get_db_block] $name]
        $bt connect $n
    }
    return $n
}
set ties {sg13g2_tielo sg13g2_tiehi}
dict for {c spec} $chains {
    lassign $spec dom recs
    set prev [port_net "$::SCAN_IN_PORT\[$c\]"]
    foreach r $recs {
        set inst [lindex $r 0]
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $prev
        set prev [[$inst findITerm Q] getNet]
    }
    # scan_out[c]: drop whatever drives it (the RTL's tie), then hang it on the last Q
    set obt [$block findBTerm "$::SCAN_OUT_PORT\[$c\]"]
    set onet [$obt getNet]
    if {$onet ne "NULL"} {
        foreach it [$onet getITerms] {
            set inst [$it getInst]
            if {[$it isOutputSignal] && [[$inst getMaster] getName] in $ties} { odb::dbInst_destroy $inst }
        }
        $obt disconnect
        if {[llength [$onet getITerms]] == 0 && [llength [$onet getBTerms]] == 0} { odb::dbNet_destroy $onet }
    }
    $obt connect $prev
    set head [[lindex $recs 0 0] getName]
    set tail [[lindex $recs end 0] getName]
    lappend report [format "chain %d  %-3s %5d registers  head %s  tail %s" $c $dom [llength $recs] $head $tail]
}

# VERIFY BY TRACING
file mkdir [dfs_file reports]
set f [open [dfs_file reports/scan_chains.txt] w]
foreach line $report { puts $line; puts $f $line }
set stitched 0
for {set c 0} {$c < $::SCAN_CHAINS} {incr c} {
    set t [dfs_trace_chain $c]
    if {[llength $t] != 4} { dfs_fail "after stitching: $t" }
    set n [llength [dict get $t flops]]
    if {$n != [llength [lindex [dict get $chains $c] 1]]} { dfs_fail "chain $c traces $n registers" }
    incr stitched $n
}
if {$stitched != [llength $regs(clk)] + [llength $regs(adc)]} { dfs_fail "stitched $stitched of [expr {[llength $regs(clk)] + [llength $regs(adc)]}] registers" }
puts $f "total $stitched registers in $::SCAN_CHAINS chains"
close $f

dfs_write $::F_STITCH 0
dfs_end
