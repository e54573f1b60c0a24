source [file join [file dirname [info script]] settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
dfs_begin report
dfs_read_db $::F_FINAL
dfs_set_rc

set block [ord::get_db_block]
set g [dfs_geometry]
proc read_text {name} {
    set path [dfs_file $name]
    if {![file exists $path]} { return "" }
    set f [open $path]
    set text [read $f]
    close $f
    return $text
}

# PARASITICS
# Extracted as at sign-off: the kit's rules and cut resistances, capacitance scaled to each
# corner.
foreach {layer ohms} $::ECO_CUT_OHMS { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
# One extraction: adjust_rc scales by its new factor over the last one it applied, even
# across a new extraction, so extracting again for fast left 0.88 / 1.12 of the capacitance.
extract_parasitics -ext_model_file $::ECO_RCX_RULES
foreach {corner scale} [list slow $::ECO_CAP_SLOW fast $::ECO_CAP_FAST] {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef [dfs_file final_$corner.spef]
    read_spef -corner $corner [dfs_file final_$corner.spef]
}

# CONSTRAINTS
# Read after the parasitics, because at_mean_arrival picks the reference pin of the port
# delays from the clock arrivals it finds. Without wire delay it picked a register 0.02 ns
# late at fast. The SPEF is read again so that the SDC's set_load reaches the reduced nets.
set ::clock_tree_built 1
dfs_read_sdc $::FLOW_MODE
foreach corner {slow fast} { read_spef -corner $corner [dfs_file final_$corner.spef] }

# AREA
set cells 0
set cell_area 0.0
set fill 0
set decaps 0
set decap_pf 0.0
set macro_area 0.0
set diodes 0
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    set a [expr {[$m getWidth] / 1000.0 * [$m getHeight] / 1000.0}]
    if {[$m isBlock]} {
        set macro_area [expr {$macro_area + $a}]
    } elseif {[$m getName] in $::FILL_MASTERS} {
        incr fill
    } elseif {[$m getName] in $::DECAP_MASTERS} {
        incr decaps
        set decap_pf [expr {$decap_pf + [dict get $::DECAP_FF [$m getName]] / 1000.0}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $a}]
        if {[$m getName] eq $::ANTENNA_DIODE} { incr diodes }
    }
}
set core_area [dfs_core_area_um2 $g]

# CLOCKS
foreach scene {slow fast} {
    set values [dict values [dfs_register_arrivals $scene clk]]
    set mean($scene) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low($scene) [tcl::mathfunc::min {*}$values]
    set high($scene) [tcl::mathfunc::max {*}$values]
}
set macros [dfs_macros]
set labelled {}
set index 0
foreach inst [dict get $macros banks] { lappend labelled bank_$index $inst; incr index }
lappend labelled log_lo [dict get $macros log_lo] log_hi [dict get $macros log_hi]
proc macro_arrival {inst scene} {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    set values {}
    foreach pin $::MACRO_CLOCK_PINS { lappend values [dfs_clock_arrival [sta::find_pin $name/$pin] $scene clk] }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
sta::redirect_string_begin
report_clock_skew -setup
set skew_text [sta::redirect_string_end]
regexp {([-0-9.]+) setup skew} [string range $skew_text [string first "Clock clk\n" $skew_text] end] -> tool_skew

# ROUTING
set overflow "not read"
regexp {overflow (\d+)} [read_text reports/9_groute.txt] -> overflow
set route [read_text reports/10_route.txt]
set violations "not read"
regexp {router violations (\d+)} $route -> violations
set antennas [check_antennas]

# TIMING
set worst {}
foreach scene {slow fast} {
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
        set pe [lindex $ends 0]
        lappend worst [format "%-4s %-5s %7.3f  %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
            [expr {[$pe slack] * 1e9}] [get_full_name [[$pe vertex] pin]]]
    }
}

# STAGE TIMES
set times {}
foreach stage {clock_tree global_route detail_route finish stream} {
    set t [string trim [read_text $stage.time]]
    lappend times [format "%s %s s" $stage [expr {$t eq "" ? "?" : $t}]]
}

# SUMMARY
set gds [dfs_file $::F_GDS]
set lines {}
lappend lines "dfs_detector routed layout, mode $::FLOW_MODE, parasitics extracted and scaled to each corner"
lappend lines ""
lappend lines [dfs_slack_table]
lappend lines "worst endpoints:"
foreach w $worst { lappend lines "  $w" }
lappend lines ""
lappend lines [format "clk register arrival  slow %.3f to %.3f ns (mean %.3f, spread %.3f)" \
    $low(slow) $high(slow) $mean(slow) [expr {$high(slow) - $low(slow)}]]
lappend lines [format "                      fast %.3f to %.3f ns (mean %.3f, spread %.3f)" \
    $low(fast) $high(fast) $mean(fast) [expr {$high(fast) - $low(fast)}]]
lappend lines "report_clock_skew clk setup skew [expr {[info exists tool_skew] ? "$tool_skew ns (clock gates included)" : "not read"}]"
set row "macro clock lead, ns (slow/fast):"
set i 0
foreach {label inst} $labelled {
    if {$i % 5 == 0} { lappend lines $row; set row "" }
    append row [format "  %-6s %.2f/%.2f" $label [expr {$mean(slow) - [macro_arrival $inst slow]}] [expr {$mean(fast) - [macro_arrival $inst fast]}]]
    incr i
}
lappend lines $row
lappend lines ""
lappend lines [format "cells %d (%.0f um2, %d antenna diodes), fill %d, decap %d (%.0f pF), macros %.0f um2" \
    $cells $cell_area $diodes $fill $decaps $decap_pf $macro_area]
lappend lines [format "L core %.0f um2, utilization (cells + macros) / core %.1f%%" $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
lappend lines "global route overflow $overflow, router violations $violations, antenna violations $antennas"
lappend lines [expr {[file exists $gds] ? [format "GDS %s (%.1f MB)" $gds [expr {[file size $gds] / 1.0e6}]] : "GDS missing"}]
lappend lines "run time: [join $times {, }]"
set text [join $lines \n]
set f [open [dfs_file reports/final_summary.txt] w]
puts $f $text
close $f
puts $text

report_checks -path_delay max -scenes slow -group_path_count 5 -format end > [dfs_file reports/final_timing.txt]
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> [dfs_file reports/final_timing.txt]
report_checks -path_delay max -scenes slow -format full_clock_expanded >> [dfs_file reports/final_timing.txt]
report_checks -path_delay min -scenes fast -format full_clock_expanded >> [dfs_file reports/final_timing.txt]
dfs_end
