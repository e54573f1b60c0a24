source [file join [file dirname [info script]] settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
dfs_begin antenna
dfs_read_db $::F_ECO
set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_SIGNAL_LAYER -clock $::MIN_ROUTING_LAYER-$::MAX_SIGNAL_LAYER

# ANTENNAS LEFT BY THE ECO
# The ECO's own rounds can end with a net still over its ratio (u_search.prefix_q[62] at
# 303 against 200 in run fifth-pass). Each round adds diodes on the nets still over and
# routes only those again, so the wires of every other net stay as they are.
file mkdir [dfs_file reports]
set report [dfs_file reports/12_antenna.txt]
set drc [dfs_file reports/12_antenna_drc.rpt]
set args [list -output_drc $drc -droute_end_iter $::DRT_END_ITERATION -drc_report_iter_step 5 -verbose 1]
set before [expr {[check_antennas -report_file $report] ? [ant::antenna_violation_count] : 0}]
dfs_setting ANTENNA_ECO_ROUNDS 3
set round 0
while {[check_antennas -report_file $report] && $round < $::ANTENNA_ECO_ROUNDS} {
    incr round
    puts "antenna round $round: [ant::antenna_violation_count] violations"
    repair_antennas $::ANTENNA_DIODE -iterations 1
    global_connect
    detailed_route {*}$args
}

# RESULT
# The router's count exists only once it has run here.
set violations [expr {$round ? [drt::detailed_route_num_drvs] : "not routed again"}]
set antennas [expr {[check_antennas -report_file $report] ? [ant::antenna_violation_count] : 0}]
set f [open $report a]
puts $f "antenna violations $before before, $antennas after $round rounds; router violations $violations"
close $f
puts "antenna violations $before before, $antennas after $round rounds; router violations $violations"
if {![design_is_routed]} { dfs_fail "nets left unrouted" }
dfs_write 12_antenna.odb 0
dfs_end
