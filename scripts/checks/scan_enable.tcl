source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
set_thread_count $::FLOW_THREADS

set corner $::env(CHECKS_CORNER)
if {$corner ni {slow fast}} { error "corner $corner is not slow or fast" }
if {![file exists $::env(CHECKS_SPEF)]} { error "no parasitics $::env(CHECKS_SPEF)" }
set side [expr {$corner eq "slow" ? "max" : "min"}]

# ONE CORNER
read_db $::env(CHECKS_DB)
read_liberty $::SC_LIB($corner)
foreach m $::SRAM_MASTERS { read_liberty [file join $::SRAM_DIR lib ${m}_$::SRAM_CORNER($corner).lib] }
dfs_set_rc
read_spef $::env(CHECKS_SPEF)
set ::clock_tree_built 1
dfs_read_sdc shift
read_spef $::env(CHECKS_SPEF)
if {[info exists ::env(CHECKS_PRELOAD)] && $::env(CHECKS_PRELOAD) ne ""} {
    puts "preload: $::env(CHECKS_PRELOAD)"
    source $::env(CHECKS_PRELOAD)
}

set fails {}
proc fail {msg} { lappend ::fails $msg; puts "FAIL: $msg" }

# SCAN ENABLE IN SHIFT
# Shift mode holds scan_en at 1. Here it is freed and timed into each chain's registers from
# that chain's own shift clock, with the port budget of the mode (16 ns in): the constraints
# count it from clk, and it gets the same budget from adc_clk beside that (OpenSTA cannot
# replace a delay with a reference pin). Setup at slow, hold at fast.
set scan_en [get_ports scan_en]
unset_case_analysis $scan_en
set_input_delay {*}[at_mean_arrival adc_clk] -max $::dfs_other_io -add_delay $scan_en
set_input_delay {*}[at_mean_arrival adc_clk] -min 0.0 -add_delay $scan_en
foreach clock {clk adc_clk} {
    set ends [find_timing_paths -from [get_clocks $clock] -through $scan_en -to [get_clocks $clock] \
        -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { fail "scan_en reaches no $clock register"; continue }
    set worst [lindex $ends 0]
    set slack [expr {[$worst slack] * 1e9}]
    puts [format "scan_en to %s, %s at %s: %d endpoints, worst slack %.3f ns at %s" $clock \
        [expr {$side eq "max" ? "setup" : "hold"}] $corner [llength $ends] $slack [get_full_name [$worst pin]]]
    if {$slack < 0.0} { fail [format "scan_en to %s misses %s by %.3f ns" $clock $side [expr {-$slack}]] }
}

# RESULT
if {[llength $fails]} {
    puts "SCAN ENABLE FAIL: [llength $fails] findings"
    exit 1
}
puts "SCAN ENABLE PASS"
