source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
set_thread_count $::FLOW_THREADS
dfs_setting FLOW_HANDOFF [file join [file dirname $::FLOW_BUILD] handoff]
dfs_setting MODEL_CORNER ""
dfs_setting MODEL_SIDE   ""
set corner $::MODEL_CORNER
if {$corner ni {slow fast}} { dfs_fail "MODEL_CORNER is '$corner', not slow or fast" }
if {$::MODEL_SIDE ni {block model}} { dfs_fail "MODEL_SIDE is '$::MODEL_SIDE', not block or model" }
dfs_setting MODEL_LIB     [file join $::FLOW_HANDOFF ${::DESIGN_NAME}_$corner.lib]
dfs_setting MODEL_FIGURES [dfs_file reports/model_block_$corner.txt]
dfs_setting MODEL_REPORT  [dfs_file reports/check_models_$corner.txt]
dfs_setting MODEL_WORK    [dfs_file handoff_check]

# GROUPS
# name, clock, ports, figures
set groups {
    sample    adc_clk {adc_valid adc_i* adc_q*}                {setup hold}
    reg_in    clk     {reg_req reg_write reg_addr* reg_wdata*} {setup hold}
    tx_active clk     {tx_active}                              {setup hold}
    reg_out   clk     {reg_ack reg_rdata*}                     {max min}
    irq       clk     {irq}                                    {max min}
}
set tolerance_ns  0.020
set tolerance_rel 0.02   ;# of the block's figure, where that is larger

# Figures in ns as write_timing_model defines them: setup and hold of an input against the
# clock edge at its clock port, and the arrival at an output from that edge. Empty when no
# path of the group's clock is found.
proc port_figure {port clock kind} {
    if {$kind in {setup hold}} {
        set side [expr {$kind eq "setup" ? "max" : "min"}]
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side -path_group $clock -group_path_count 1]
    } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $kind -path_group $clock -group_path_count 1]
    }
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    if {[$end is_unconstrained] || [get_name [$end target_clk]] ne $clock} { return {} }
    set arrival [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set margin  [$end margin]
    switch $kind {
        setup   { set value [expr {$arrival - $latency + $margin}] }
        hold    { set value [expr {$latency - $arrival + $margin}] }
        default { set value $arrival }
    }
    return [format %.4f [expr {$value * 1e9}]]
}

proc port_names {patterns} {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} { dfs_fail "no port matches $patterns" }
    return [lsort -command dfs_port_cmp [lmap port $ports { get_full_name $port }]]
}

# The port delays of the SDC count from a register clock pin, which the model does not
# have. Inputs and outputs of the groups are timed from their clock port instead.
proc time_from_clock_ports {} {
    foreach {group clock patterns kinds} $::groups {
        set ports [get_ports [port_names $patterns]]
        if {"setup" in $kinds} {
            set_input_delay 0 -clock [get_clocks $clock] $ports
        } else {
            set_output_delay 0 -clock [get_clocks $clock] $ports
        }
    }
}

if {$::MODEL_SIDE eq "block"} {
    # BLOCK
    # As the view was written: this corner alone, clocks propagated, clock ports undriven.
    read_db [dfs_file $::F_FINAL]
    define_corners $corner
    read_liberty -corner $corner $::SC_LIB($corner)
    foreach m $::SRAM_MASTERS {
        read_liberty -corner $corner [file join $::SRAM_DIR lib ${m}_$::SRAM_CORNER($corner).lib]
    }
    dfs_set_rc
    set ::clock_tree_built 1
    set ::dfs_model_view 1
    dfs_read_sdc $::FLOW_MODE
    read_spef -corner $corner [dfs_file final_$corner.spef]
    time_from_clock_ports

    # FIGURES
    file mkdir [file dirname $::MODEL_FIGURES]
    set f [open $::MODEL_FIGURES w]
    foreach {group clock patterns kinds} $groups {
        foreach port [port_names $patterns] {
            foreach kind $kinds {
                set value [port_figure $port $clock $kind]
                if {$value eq ""} { dfs_fail "block: no $kind path of $clock at $port" }
                puts $f "$kind $port $value"
            }
        }
    }
    close $f
    puts "check_models $corner: block figures in $::MODEL_FIGURES"
    exit 0
}

# BLOCK FIGURES
if {![file exists $::MODEL_FIGURES]} { dfs_fail "no block figures $::MODEL_FIGURES" }
set f [open $::MODEL_FIGURES]
set block {}
foreach line [split [string trim [read $f]] \n] {
    if {![regexp {^(setup|hold|max|min) (\S+) (\S+)$} $line -> kind port value] || ![string is double -strict $value]} {
        dfs_fail "$::MODEL_FIGURES: unparsed line '$line'"
    }
    dict set block $kind $port $value
}
close $f

# WRAPPER
# The model instantiated under the ports of the hand-off netlist.
set netlist [file join $::FLOW_HANDOFF $::DESIGN_NAME.v]
set f [open $netlist]
set text [read $f]
close $f
set end [string first "\n wire " $text]
if {$end > 0} { set text [string range $text 0 $end] }
set names {}
set declarations {}
set connections {}
foreach {line direction bus name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
    lappend names $name
    lappend declarations "  $direction $bus$name;"
    lappend connections ".$name\($name\)"
}
if {![llength $names]} { dfs_fail "no ports read from $netlist" }
file mkdir $::MODEL_WORK
set wrapper [file join $::MODEL_WORK model_$corner.v]
set f [open $wrapper w]
puts $f "module ${::DESIGN_NAME}_model ([join $names {, }]);"
puts $f [join $declarations \n]
puts $f "  $::DESIGN_NAME u_model ([join $connections {, }]);"
puts $f "endmodule"
close $f

# MODEL
read_lef $::TECH_LEF
read_lef [file join $::FLOW_HANDOFF $::DESIGN_NAME.lef]
define_corners $corner
read_liberty -corner $corner $::MODEL_LIB
read_verilog $wrapper
link_design ${::DESIGN_NAME}_model

# CONSTRAINTS
# From the hand-off SDC, what applies at the ports: clocks, uncertainty, derates, loads.
# Its port delays name pins inside the block, and its input drivers are already in the
# model's arcs. As at the chip, the derates reach the model's delay arcs but not its setup
# and hold values.
set sdc [file join $::FLOW_HANDOFF $::DESIGN_NAME.sdc]
set f [open $sdc]
set text [string map [list "\\\n" " "] [read $f]]
close $f
set kept 0
foreach line [split $text \n] {
    if {[regexp {^(\S+)} $line -> command] && $command in {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_load}} {
        eval $line
        incr kept
    }
}
puts "$kept constraints kept from $sdc"
time_from_clock_ports

# COMPARE
set misses {}
set lines {}
proc miss {line} { lappend ::misses $line; lappend ::lines $line; puts $line }
foreach {group clock patterns kinds} $groups {
    foreach kind $kinds {
        set worst {}
        set over 0
        set count 0
        foreach port [port_names $patterns] {
            if {![dict exists $block $kind $port]} {
                miss "MISS $corner missing figure: $port $kind not in $::MODEL_FIGURES"
                continue
            }
            set reference [dict get $block $kind $port]
            set value [port_figure $port $clock $kind]
            if {$value eq ""} {
                miss "MISS $corner missing arc: $port $kind ($clock) not in the model"
                continue
            }
            set difference [expr {$value - $reference}]
            set tolerance [expr {max($tolerance_ns, $tolerance_rel * abs($reference))}]
            incr count
            if {abs($difference) > $tolerance} { incr over }
            if {$worst eq "" || abs($difference) > abs([lindex $worst 3])} {
                set worst [list $port $reference $value $difference $tolerance]
            }
        }
        if {$worst eq ""} {
            miss "MISS $corner $group $kind: no port compared"
            continue
        }
        lassign $worst port reference value difference tolerance
        set line [format "%s %s %s %s: worst %s block %.3f ns, model %.3f ns, difference %+.3f ns (tolerance %.3f ns), %d of %d ports over" \
            [expr {$over ? "MISS" : "PASS"}] $corner $group $kind $port $reference $value $difference $tolerance $over $count]
        if {$over} { miss $line } else { lappend lines $line; puts $line }
    }
}

# VERDICT
file mkdir [file dirname $::MODEL_REPORT]
set f [open $::MODEL_REPORT w]
puts $f "check_models $corner: $::MODEL_LIB against $::MODEL_FIGURES"
puts $f [join $lines \n]
if {[llength $misses]} {
    puts $f "FAIL: [llength $misses] misses"
    close $f
    puts "check_models $corner: FAIL, [llength $misses] misses (report $::MODEL_REPORT)"
    exit 1
}
puts $f "PASS"
close $f
puts "check_models $corner: PASS (report $::MODEL_REPORT)"
