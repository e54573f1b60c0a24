source [file join [file dirname [info script]] settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
dfs_begin detail_place
dfs_read_db $::F_STITCH
dfs_set_rc
set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_SIGNAL_LAYER
dfs_read_sdc $::FLOW_MODE

# PORT BUFFERS AND STATIC INPUTS
# A buffer at each port that switches (sign-off's electrical check), then slew, cap, fanout.
# Case analysis holds the static inputs in the functional mode, so buffer_ports and repair
# would leave their nets alone, yet their slew, capacitance and fanout are still checked
# (scan_en alone has over 7,000 loads). Both run with the case analysis lifted.
unset_case_analysis [get_ports $::STATIC_INPUTS]
buffer_ports
repair_design
dfs_read_sdc $::FLOW_MODE


# setup repair on placement parasitics, ideal clocks
estimate_parasitics -placement
# buffer removal is left out of every repair, so that the port buffers stay
repair_timing -setup -repair_tns 50 -skip_buffer_removal
dfs_remove_buffer_chains
# new buffers take their supply pins from the global connections of the grid stage
global_connect

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} msg]} { dfs_fail "check_placement: $msg" }

estimate_parasitics -placement
file mkdir [dfs_file reports]
set rpt [dfs_file reports/7_timing_slow.txt]
set f [open $rpt w]
puts $f "dfs_detector after detailed placement: mode $::FLOW_MODE, corner slow, ideal clocks, placement parasitics"
close $f
report_tns -max >> $rpt
report_wns -max >> $rpt
report_worst_slack -max >> $rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 10 >> $rpt
# the ten worst setup paths over all groups, in full
set ends [lrange [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -sort_by_slack] 0 9]
set f [open $rpt a]; puts $f "\n==== ten worst setup paths (slow)"; close $f
sta::redirect_file_append_begin $rpt
sta::set_report_path_format full_clock_expanded
sta::report_path_ends $ends
sta::redirect_file_end
report_checks -path_delay min -format end -group_path_count 10 >> $rpt
report_worst_slack -min >> $rpt
report_design_area >> $rpt
puts "timing report: $rpt"
report_wns -max
report_tns -max
report_worst_slack -min
report_design_area

dfs_write $::F_PLACED
dfs_end
