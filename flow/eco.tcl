source [file join [file dirname [info script]] settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
dfs_begin eco
dfs_read_db $::F_GROUTE
dfs_set_rc
set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_SIGNAL_LAYER -clock $::MIN_ROUTING_LAYER-$::MAX_SIGNAL_LAYER
set ::clock_tree_built 1
dfs_read_sdc $::FLOW_MODE
set block [ord::get_db_block]

# PARASITICS
# Extracted from the first detailed route and scaled to the sign-off corners by the extraction
# stage. They are read onto the database that route started from, which has the same nets:
# a detailed route of an already routed block broke nets with a non-default rule (275 opens
# in the third pass), so the repairs go in before the one detailed route that is kept.
# The antenna diodes of the first route are not in this database. The timer dropped the wires
# of every net whose parasitics name one, so the root clock net read 0.062 ns of slew at slow
# here against 0.207 ns on the routed database, and escaped the slew repair below (run
# ninth-pass). The diodes' pins are read as nodes of their nets' wires instead.
foreach corner {slow fast} {
    lassign [dfs_spef_without [dfs_file 10_route_$corner.spef] [list $::ANTENNA_DIODE] \
        [dfs_file 10_route_${corner}_eco.spef]] spef count
    puts "$corner parasitics: $count diode pins read as wire nodes"
    read_spef -corner $corner $spef
}

file mkdir [dfs_file reports]
set rpt [dfs_file reports/11_eco.txt]
set f [open $rpt w]
puts $f "dfs_detector ECO: repairs on the parasitics of the first detailed route, mode $::FLOW_MODE"
puts $f "\n==== before the ECO (slacks above zero shown as 0)\n[dfs_slack_table]"
close $f
puts [dfs_slack_table]

# CLOCK NETS OVER THE SLEW LIMIT
# The tree stage judges its nets on estimated wires, and in run fifth-pass eleven buffers
# above the leaves read 0.20 to 0.25 ns at slow once routed, against the SDC's 0.2 ns on
# clock paths. The estimate of those nets reads high and does not tell which will miss
# (run upper-nets-trial), so they are judged here on the first route's parasitics. A
# buffer-driven clock net whose worst load is over ECO_CLOCK_SLEW at slow gets a sibling: a
# second buffer of the same cell on the same input net takes the half of the loads farther
# from the driver. No level is added. The sibling lengthens its parent's net: at the centre
# of its loads it read 0.267 ns at its own input behind a buf_16 parent (run eighth-pass), and
# 0.235 ns behind a buf_8 parent whose net it took from 182 to 1,256 um (run ninth-pass). So
# the sibling stands halfway between the buffer it relieves and the centre of its loads, and
# a parent smaller than ECO_CLOCK_PARENT takes that cell. The ECO's own route moved such a net
# from 0.166 to 0.201 ns at slow, with no change to it (run ninth-pass and its ECO trial),
# while the others moved by 0.03 ns at most: the margin is 0.05 ns.
dfs_setting ECO_CLOCK_SLEW 0.15   ;# ns at slow, against the SDC's 0.2
set ::ECO_CLOCK_PARENT sg13g2_buf_16
set parent_master [[ord::get_db] findMaster $::ECO_CLOCK_PARENT]
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set ndr [$block findNonDefaultRule $::CLOCK_NDR]
set clock_rows {}
set clock_left {}
set index 0
foreach port [list $::CORE_CLOCK_PORT $::ADC_CLOCK_PORT] {
    foreach {net driver} [dfs_clock_nets $port] {
        if {$driver eq "NULL"} continue
        set loads {}
        set worst 0.0
        foreach it [$net getITerms] {
            if {![$it isInputSignal]} continue
            set master [[$it getInst] getMaster]
            if {[$master getName] eq $::ANTENNA_DIODE} continue
            set pin [sta::find_pin "[string map {\\[ [ \\] ]} [[$it getInst] getName]]/[[$it getMTerm] getName]"]
            if {$pin ne "NULL"} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
            lappend loads [list {*}[lrange [$it getAvgXY] 1 2] $it]
        }
        if {$worst <= $::ECO_CLOCK_SLEW || [llength $loads] < 2} continue
        set inst [$driver getInst]
        set in [$inst findITerm A]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $in eq "NULL" || [$in getNet] eq "NULL"} {
            lappend clock_left [format "%-48s %.3f ns, driven by %s" [$net getName] $worst [[$inst getMaster] getName]]
            continue
        }
        # the loads in order of distance from the driver; the farther half moves
        lassign [$inst getLocation] dx dy
        set loads [lsort -integer -index 3 [lmap l $loads { list {*}$l [expr {abs([lindex $l 0] - $dx) + abs([lindex $l 1] - $dy)}] }]]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        set buf [odb::dbInst_create $block [$inst getMaster] eco_clock_sibling_$index]
        set out [odb::dbNet_create $block eco_clock_sibling_net_$index]
        incr index
        $out setSigType CLOCK
        set sx 0
        set sy 0
        set upper 1
        foreach load $far {
            lassign $load x y it
            if {![string match sg13g2_buf_* [[[$it getInst] getMaster] getName]]} { set upper 0 }
            $it disconnect
            $it connect $out
            incr sx $x
            incr sy $y
        }
        if {$upper && $ndr ne "NULL"} { $out setNonDefaultRule $ndr }
        [$buf findITerm A] connect [$in getNet]
        [$buf findITerm X] connect $out
        $buf setLocation [expr {($dx + $sx / [llength $far]) / 2}] [expr {($dy + $sy / [llength $far]) / 2}]
        $buf setPlacementStatus PLACED
        set parent ""
        foreach it [[$in getNet] getITerms] {
            if {![$it isOutputSignal]} continue
            set feed [$it getInst]
            if {[string match sg13g2_buf_* [[$feed getMaster] getName]] && [[$feed getMaster] getName] ne $::ECO_CLOCK_PARENT
                && [[$feed getMaster] getWidth] < [$parent_master getWidth]} {
                set parent ", [$feed getName] [[$feed getMaster] getName] -> $::ECO_CLOCK_PARENT"
                $feed swapMaster $parent_master
            }
        }
        lappend clock_rows [format "%-48s %.3f ns: %d of %d loads to %s%s" [$net getName] $worst [llength $far] [llength $loads] [$buf getName] $parent]
    }
}
puts "clock nets over [format %.3f $::ECO_CLOCK_SLEW] ns at slow: [llength $clock_rows] split by a sibling, [llength $clock_left] left"
foreach row $clock_rows { puts "  $row" }
foreach row $clock_left { puts "  left: $row" }

# LONG NETS ON FAILING PATHS
# Global route reads some long nets of the register read paths far below their extracted
# capacitance. In run fourteenth-pass a nand2_1 drove 207 fF at 1.3 ns of slew, and
# reg_rdata read -2.06 ns on the first route where global route read +0.10 ns. The repair
# cannot buffer here (RSZ-0075 on every attempt) and only resizes, which left -0.62 ns. So
# before the repair, every net of a failing path at slow whose driver is a cell, which weighs
# over ECO_PATH_CAP and whose loads see over ECO_PATH_SLEW gets a buffer beside its driver,
# so that the weak driver sees only the buffer's input.
dfs_setting ECO_PATH_CAP  0.03   ;# pF; lighter nets of failing paths keep their driver alone
dfs_setting ECO_PATH_SLEW 0.5    ;# ns at slow
set ::ECO_PATH_BUFFER sg13g2_buf_8
set path_nets {}
set path_scene [sta::find_scene slow]
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max 0.0] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set pins [lreverse [$path pins]]
    foreach pin [lrange $pins [lsearch -exact $pins $start] end] {
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
        set sta_net [$pin net]
        if {$sta_net eq "NULL" || [dict exists $path_nets [get_full_name $sta_net]]} continue
        if {[$sta_net capacitance $path_scene max] * 1e12 <= $::ECO_PATH_CAP} continue
        set slew 0.0
        foreach load [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
            set slew [expr {max($slew, [get_property $load slew_max])}]
        }
        if {$slew > $::ECO_PATH_SLEW} {
            dict set path_nets [get_full_name $sta_net] [list $sta_net [sta::sta_to_db_inst [$pin instance]]]
        }
    }
}
set path_buffers 0
dict for {name entry} $path_nets {
    lassign $entry sta_net inst
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] ix iy
    insert_buffer -net $sta_net -buffer_cell $::ECO_PATH_BUFFER \
        -location [list [expr {$ix / 1000.0}] [expr {$iy / 1000.0}]] \
        -buffer_name eco_path_buffer_$path_buffers -net_name eco_path_net_$path_buffers
    incr path_buffers
}
puts "long nets on failing paths: $path_buffers buffers added"

# REPAIR
# Slew and capacitance first, then setup and hold, then slew and capacitance again. Nets that a repair changes are timed
# without wires from here on, hence the setup margin. Port buffers stay. Only the cells that
# the repair adds or resizes may move: every other cell is locked around legalisation.
repair_design -slew_margin $::ECO_SLEW_MARGIN -cap_margin $::ECO_CAP_MARGIN
if {[sta::worst_slack_cmd max] < $::ECO_SETUP_MARGIN * 1e-9} {
    repair_timing -setup -setup_margin $::ECO_SETUP_MARGIN -repair_tns $::RSZ_TNS_PERCENT \
        -skip_pin_swap -skip_buffer_removal -verbose
}
if {[sta::worst_slack_cmd min] < $::ECO_HOLD_MARGIN * 1e-9} {
    repair_timing -hold -hold_margin $::ECO_HOLD_MARGIN -skip_buffer_removal -verbose
}
# Hold cells and setup resizing came after the slew and capacitance repair, and in the third
# pass left drive-1 delay cells on long nets into the log's DIN pins (0.90 ns) and two search
# registers over their capacitance limit (319 fF). Slew and capacitance are repaired again.
repair_design -slew_margin $::ECO_SLEW_MARGIN -cap_margin $::ECO_CAP_MARGIN

# CAPACITANCE AND SLEW LEFT OVER
# repair_design leaves some long nets over its margins (34 in run clock-leaves, where
# makeBufferedNet failed). Once routed again, a drive-1 inverter's 900 um net read 320 fF
# against its 300 fF limit (clock-leaves), and a drive-1 o21ai's net round the upper log
# macro 2.84 ns against 2.51 (fifth-pass). The driver of each net still over a margin on
# the first route's parasitics takes the smallest stronger cell of its function that clears
# it; a driver with none gets a buffer beside it.
proc lib_cap_limits {file} {
    set limits {}
    set cell ""
    set f [open $file]
    while {[gets $f line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} { set cell $name }
        if {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            if {![dict exists $limits $cell] || $value < [dict get $limits $cell]} { dict set limits $cell $value }
        }
    }
    close $f
    return $limits
}
set cap_limits [lib_cap_limits $::SC_LIB(slow)]
set cap_scene [sta::find_scene slow]
set cap_keep [expr {1.0 - $::ECO_CAP_MARGIN / 100.0}]
set slew_keep [expr {1.0 - $::ECO_SLEW_MARGIN / 100.0}]
set dont_use [lmap c [get_lib_cells $::RSZ_DONT_USE] { get_name $c }]
set upsized 0
set cap_buffers 0
set cap_rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set drv NULL
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it; break } }
    if {$drv eq "NULL"} continue
    set inst [$drv getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $cap_limits $master]} continue
    set sta_net [sta::find_net [string map {\\[ [ \\] ]} [$net getName]]]
    if {$sta_net eq "NULL"} continue
    set cap [expr {[$sta_net capacitance $cap_scene max] * 1e12}]  ;# pF, as the Liberty limits
    set limit [dict get $cap_limits $master]
    # An SRAM's control inputs allow a quarter of a cell's slew: a nor2_1 gave B_MEN and B_WEN
    # of a bank 0.651 ns at sign-off (run ninth-pass), so nets into a macro are searched too.
    set slew 0.0
    set slew_limit $::ECO_SLEW_LIMIT
    set macro_load 0
    foreach it [$net getITerms] {
        if {[$it isInputSignal] && [[[$it getInst] getMaster] isBlock]} {
            set macro_load 1
            set slew_limit [expr {min($slew_limit, $::ECO_MACRO_SLEW_LIMIT)}]
        }
    }
    if {$cap > $::ECO_SLEW_CHECK_CAP || $macro_load} {
        foreach it [$net getITerms] {
            if {![$it isInputSignal]} continue
            set pin [sta::find_pin "[string map {\\[ [ \\] ]} [[$it getInst] getName]]/[[$it getMTerm] getName]"]
            if {$pin ne "NULL"} { set slew [expr {max($slew, [get_property $pin slew_max])}] }
        }
    }
    set over_slew [expr {$slew > $slew_keep * $slew_limit}]
    if {$cap <= $cap_keep * $limit && !$over_slew} continue
    set choice ""
    if {[regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
        set best 1e9
        dict for {cell value} $cap_limits {
            if {![regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" $cell -> d] || $d <= $drive || $cell in $dont_use} continue
            if {$cap <= $cap_keep * $value && $d < $best} { set best $d; set choice $cell }
        }
    }
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {$choice ne ""} {
        replace_cell [get_cells $name] $choice
        incr upsized
        lappend cap_rows [format "%-48s %-18s %6.1f fF, limit %4.0f fF, slew %.3f ns: now %s" $name $master [expr {$cap * 1e3}] [expr {$limit * 1e3}] $slew $choice]
    } else {
        lassign [$inst getLocation] ix iy
        # without its names insert_buffer crashes in this OpenROAD (signal 11 in makeNewInstName)
        insert_buffer -net [get_nets [string map {\\[ [ \\] ]} [$net getName]]] -buffer_cell $::ECO_CAP_BUFFER \
            -location [list [expr {$ix / 1000.0}] [expr {$iy / 1000.0}]] \
            -buffer_name eco_cap_buffer_$cap_buffers -net_name eco_cap_net_$cap_buffers
        incr cap_buffers
        lappend cap_rows [format "%-48s %-18s %6.1f fF, limit %4.0f fF, slew %.3f ns: %s after it" $name $master [expr {$cap * 1e3}] [expr {$limit * 1e3}] $slew $::ECO_CAP_BUFFER]
    }
}
puts "capacitance and slew left over: $upsized drivers upsized, $cap_buffers buffers added"
foreach row $cap_rows { puts "  $row" }
global_connect

set locked {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr moved
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
if {[catch {check_placement -verbose} msg]} { dfs_fail "check_placement: $msg" }
global_route -end_incremental -congestion_report_file [dfs_file reports/11_eco_overflow.rpt]
puts "ECO: $moved cells added or resized"

# ROUTE
set drc [dfs_file reports/11_eco_drc.rpt]
set args [list -output_drc $drc -droute_end_iter $::DRT_END_ITERATION -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$args
set round 0
while {[check_antennas -report_file [dfs_file reports/11_eco_antennas.txt]] && $round < $::DRT_ANTENNA_ROUNDS} {
    incr round
    repair_antennas $::ANTENNA_DIODE -iterations 1
    global_connect
    detailed_route {*}$args
}
set violations [drt::detailed_route_num_drvs]
set antennas [ant::antenna_violation_count]
puts "router violations $violations, antenna violations $antennas, antenna rounds $round"
if {![design_is_routed]} { dfs_fail "nets left unrouted" }

# TIMING AFTER THE ECO
# Written before the extraction, which drops the router's patches.
dfs_write $::F_ECO 0
foreach {layer ohms} $::ECO_CUT_OHMS { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
# One extraction: adjust_rc scales by its new factor over the last one it applied, even
# across a new extraction, so extracting again for fast left 0.88 / 1.12 of the capacitance.
extract_parasitics -ext_model_file $::ECO_RCX_RULES
foreach {corner scale} [list slow $::ECO_CAP_SLOW fast $::ECO_CAP_FAST] {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef [dfs_file 11_eco_$corner.spef]
    read_spef -corner $corner [dfs_file 11_eco_$corner.spef]
}
set f [open $rpt a]
puts $f "\n==== after the ECO, $moved cells added or resized, routed again\n[dfs_slack_table]\n"
puts $f "router violations $violations, antenna violations $antennas"
close $f
report_checks -path_delay max -scenes slow -format end -group_path_count 10 >> $rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 10 >> $rpt
report_checks -path_delay max -scenes slow -group_path_count 2 -format full_clock_expanded >> $rpt
report_design_area >> $rpt
puts [dfs_slack_table]
dfs_end
