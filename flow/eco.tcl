source [file join [file dirname [info script]] settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
dfs_begin eco
dfs_read_db $::F_ROUTE
dfs_set_rc
set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_SIGNAL_LAYER -clock $::MIN_ROUTING_LAYER-$::MAX_SIGNAL_LAYER
set ::clock_tree_built 1
dfs_read_sdc func
set block [ord::get_db_block]

# PARASITICS
# From the extraction stage, which scales them to the sign-off corners.
read_spef -corner slow [dfs_file 10_route_slow.spef]
read_spef -corner fast [dfs_file 10_route_fast.spef]

file mkdir [dfs_file reports]
set rpt [dfs_file reports/11_eco.txt]
set f [open $rpt w]
puts $f "dfs_detector ECO on the routed database: mode func, extracted parasitics"
puts $f "\n==== before the ECO (slacks above zero shown as 0)\n[dfs_slack_table]"
close $f
puts [dfs_slack_table]

# PIN SIGNATURE OF EVERY NET
# A net whose pins change or move loses its wires below and is routed again.
proc net_pins {net} {
    set pins {}
    foreach it [$net getITerms] {
        set inst [$it getInst]
        lappend pins "[$inst getName]/[[$it getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]"
    }
    foreach bt [$net getBTerms] { lappend pins [$bt getName] }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
}

# REPAIR
# Slew and capacitance first, then setup and hold, on the extracted parasitics. Only the cells that the repair adds or resizes
# may move: every other cell is locked around legalisation.
set changed {}
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_design -slew_margin $::ECO_SLEW_MARGIN -cap_margin $::ECO_CAP_MARGIN
if {[sta::worst_slack_cmd max] < $::ECO_SETUP_MARGIN * 1e-9} {
    repair_timing -setup -setup_margin $::ECO_SETUP_MARGIN -repair_tns $::RSZ_TNS_PERCENT -skip_pin_swap -verbose
}
if {[sta::worst_slack_cmd min] < $::ECO_HOLD_MARGIN * 1e-9} {
    repair_timing -hold -hold_margin $::ECO_HOLD_MARGIN -verbose
}
global_connect

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
if {[catch {check_placement -verbose} msg]} { dfs_fail "check_placement: $msg" }

foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        lappend changed $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental -congestion_report_file [dfs_file reports/11_eco_overflow.rpt]
puts "ECO: [llength $changed] nets with new or moved pins"

# ROUTE THE CHANGED NETS
if {[llength $changed]} {
    set drc [dfs_file reports/11_eco_drc.rpt]
    set args [list -output_drc $drc -droute_end_iter $::DRT_END_ITERATION -verbose 1]
    detailed_route {*}$args
    set round 0
    while {[check_antennas -report_file [dfs_file reports/11_eco_antennas.txt]] && $round < $::DRT_ANTENNA_ROUNDS} {
        incr round
        repair_antennas $::ANTENNA_DIODE -iterations 1
        global_connect
        detailed_route {*}$args
    }
    if {[drt::detailed_route_num_drvs] > 0} { dfs_fail "[drt::detailed_route_num_drvs] router violations after the ECO" }
    if {[ant::antenna_violation_count] > 0} { dfs_fail "[ant::antenna_violation_count] antenna violations after the ECO" }
}
if {![design_is_routed]} { dfs_fail "nets left unrouted" }

# TIMING AFTER THE ECO
# Written before the extraction, which drops the router's patches.
dfs_write $::F_ECO 0
foreach {layer ohms} $::ECO_CUT_OHMS { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
foreach {corner scale} [list slow $::ECO_CAP_SLOW fast $::ECO_CAP_FAST] {
    extract_parasitics -ext_model_file $::ECO_RCX_RULES
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef [dfs_file 11_eco_$corner.spef]
    read_spef -corner $corner [dfs_file 11_eco_$corner.spef]
}
set f [open $rpt a]
puts $f "\n==== after the ECO, [llength $changed] nets rerouted\n[dfs_slack_table]\n"
close $f
report_checks -path_delay max -scenes slow -format end -group_path_count 10 >> $rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 10 >> $rpt
report_checks -path_delay max -scenes slow -group_path_count 2 -format full_clock_expanded >> $rpt
report_design_area >> $rpt
puts [dfs_slack_table]
dfs_end
