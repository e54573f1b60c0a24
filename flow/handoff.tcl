source [file join [file dirname [info script]] settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
dfs_setting DFS_HANDOFF_VIEW ""
dfs_setting FLOW_HANDOFF [file join [file dirname $::FLOW_BUILD] handoff]
set view $::DFS_HANDOFF_VIEW
if {$view ni {abstract slow fast}} { dfs_fail "DFS_HANDOFF_VIEW is '$view', not abstract, slow or fast" }
dfs_begin handoff_$view
file mkdir $::FLOW_HANDOFF
read_db [dfs_file $::F_FINAL]
set block [ord::get_db_block]

if {$view eq "abstract"} {
    # OUTLINE
    # The die must be the L with its notch in the northeast, six corners with one of them
    # inside the bounding box.
    set outline [$block getDieAreaPolygon]
    set points [$outline getPoints]
    set corners {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        set corner [list [$point getX] [$point getY]]
        if {$corner ni $corners} { lappend corners $corner }
    }
    set die [$block getDieArea]
    set xl [$die xMin]; set yl [$die yMin]; set xh [$die xMax]; set yh [$die yMax]
    set inner {}
    foreach corner $corners {
        lassign $corner x y
        if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} { lappend inner $corner }
    }
    if {[llength $corners] != 6 || [llength $inner] != 1 || [list $xh $yh] in $corners} {
        dfs_fail "die is not an L with a northeast notch: $corners"
    }
    lassign [lindex $inner 0] ix iy
    set l_boxes [list [list $xl $yl $xh $iy] [list $xl $iy $ix $yh]]
    puts "die L: box $xl $yl $xh $yh less the notch from $ix $iy"

    # ABSTRACT
    # The tool's own abstract stays in the build folder as the bad input of handoff-lef-bad.
    set raw [dfs_file handoff_abstract_raw.lef]
    write_abstract_lef -bloat_occupied_layers $raw
    set f [open $raw]
    set text [read $f]
    close $f

    # L OBSTRUCTIONS
    # write_abstract_lef gives each occupied layer the die's bounding box, and counts the
    # obstructions that OpenROAD puts in the notch of a polygon die on every layer. Obstructions
    # are kept on routing layers only, clipped to the L, and the L itself goes on the OVERLAP
    # layer, so that the chip sees the notch free.
    set tech [[ord::get_db] getTech]
    set start [string first "\n  OBS\n" $text]
    set stop [string first "\n  END\n" $text $start]
    if {$start < 0 || $stop < 0} { dfs_fail "$raw: no OBS section" }
    proc um {dbu} { return [string trimright [string trimright [format %.3f [expr {$dbu / 1000.0}]] 0] .] }
    proc rect_line {box} {
        lassign $box x0 y0 x1 y1
        return "     RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;"
    }
    set obs [list "  OBS" "    LAYER OVERLAP ;"]
    foreach box $l_boxes { lappend obs [rect_line $box] }
    foreach line [split [string range $text $start+1 $stop] \n] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            set routing [expr {[[$tech findLayer $layer] getType] eq "ROUTING"}]
            if {$routing} { lappend obs "    LAYER $layer ;" }
        } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            if {!$routing} continue
            lassign [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * 1000)} }] x0 y0 x1 y1
            foreach box $l_boxes {
                lassign $box bx0 by0 bx1 by1
                set clip [list [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
                lassign $clip cx0 cy0 cx1 cy1
                if {$cx0 < $cx1 && $cy0 < $cy1} { lappend obs [rect_line $clip] }
            }
        } elseif {[string trim $line] ni {OBS END ""}} {
            dfs_fail "$raw: unread OBS line '$line'"
        }
    }
    lappend obs "  END"
    set out [file join $::FLOW_HANDOFF $::DESIGN_NAME.lef]
    set f [open $out w]
    puts -nonewline $f "[string range $text 0 $start][join $obs \n][string range $text $stop+6 end]"
    close $f
    puts "wrote $out"
} else {
    # LIBERTY
    # Only this corner is loaded, since with both the fast model takes the slow clock arrivals.
    set corner $view
    define_corners $corner
    read_liberty -corner $corner $::SC_LIB($corner)
    foreach m $::SRAM_MASTERS {
        read_liberty -corner $corner [file join $::SRAM_DIR lib ${m}_$::SRAM_CORNER($corner).lib]
    }

    # CONSTRAINTS AND PARASITICS
    # The SPEF is read before the SDC, as in the final report and in sign-off, because
    # at_mean_arrival picks the reference pin of the port delays from the clock arrivals it
    # finds. It is read again after the SDC, since a set_load after read_spef is timed wrongly
    # until then.
    dfs_set_rc
    read_spef -corner $corner [dfs_file final_$corner.spef]
    set ::clock_tree_built 1
    set ::dfs_model_view 1
    dfs_read_sdc $::FLOW_MODE
    read_spef -corner $corner [dfs_file final_$corner.spef]
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        puts [format "%s %s worst slack %.3f ns at %s" $corner $side [expr {[$path slack] * 1e9}] [get_full_name [[$path vertex] pin]]]
    }

    # SDC
    if {$corner eq "slow"} {
        set sdc [file join $::FLOW_HANDOFF $::DESIGN_NAME.sdc]
        write_sdc -no_timestamp $sdc
        puts "wrote $sdc"
    }

    # INPUT FIGURES
    # write_timing_model sets the derates aside, so its setup and hold values are optimistic.
    # Each input is timed here as the model defines those values, but with the derates in
    # force: from a zero input delay, setup is the data arrival less the capture clock latency
    # plus the library setup, and hold is the latency less the arrival plus the library hold,
    # each the worst over the endpoints of a clock, by data edge.
    # The SDC's port delays count from a reference pin, and only a delay on the same clock can
    # replace one, so the launch clock is read from the tag of the port's worst path.
    suppress_message STA 1010   ;# clk and adc_clk are asynchronous
    set limit 100000
    set figures {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        set worst [lindex [find_timing_paths -from $port -path_delay min_max -group_path_count 1] 0]
        if {$worst eq ""} continue
        set tag [[[$worst path] start_path] tag]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] } $tag -> launch]} {
            dfs_fail "$name: no launch clock in the path tag '$tag'"
        }
        set_input_delay 0 -clock [get_clocks $launch] $port
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_from $port -rise_to [all_clocks] -path_delay $side \
                    -group_path_count $limit -endpoint_path_count 1]
                if {[llength $ends] >= $limit} { dfs_fail "$name: $limit or more $check endpoints" }
                foreach end $ends {
                    set clock [$end target_clk]
                    if {$clock eq "NULL"} continue
                    set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
                    set arrival [$end data_arrival_time]
                    set latency [$end target_clk_delay]
                    set value [expr {(($side eq "max" ? $arrival - $latency : $latency - $arrival) + [$end margin]) * 1e9}]
                    set key [list $name $clock_port $check $edge]
                    if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
                        dict set figures $key $value
                    }
                }
            }
        }
    }
    unsuppress_message STA 1010
    puts "[dict size $figures] setup and hold figures timed at the inputs"

    # LOADS
    # write_timing_model counts the output loads of the SDC again in its load tables, so they
    # are cleared here, and the SPEF is read again to take the change.
    set_load 0 [all_outputs]
    read_spef -corner $corner [dfs_file final_$corner.spef]

    # TIMING MODEL
    # The tool's own model stays in the build folder, and the hand-off model is written only
    # once every table is adjusted.
    set raw [dfs_file handoff_model_raw_$corner.lib]
    write_timing_model -scene $corner -library_name ${::DESIGN_NAME}_$corner -cell_name $::DESIGN_NAME $raw
    puts "wrote $raw"

    # DERATED CONSTRAINTS
    # Each setup and hold table of the model is raised by as much as the figure timed above for
    # its input, clock and data edge exceeds it, and never lowered. The tables are scalar, so
    # a constant offset moves the model onto the block's figure.
    set f [open $raw]
    set lines [split [read $f] \n]
    close $f
    set tables {}
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
        if {[regexp {^\s+timing\(\) \{$} $line]} {
            set related ""
            set type ""
        }
        regexp {^\s+related_pin : "([^"]+)";$} $line -> related
        regexp {^\s+timing_type : (\w+);$} $line -> type
        if {![regexp {^\s+(rise|fall)_constraint\((\w+)\) \{$} $line -> edge template]} continue
        if {$type ni {setup_rising hold_rising}} { dfs_fail "$raw: $pin has a $edge constraint of type '$type'" }
        if {$template ne "scalar"} { dfs_fail "$raw: the $edge $type table of $pin is $template, not scalar" }
        set key [list $pin $related [lindex [split $type _] 0] $edge]
        if {[dict exists $tables $key]} { dfs_fail "$raw: two $edge $type tables of $pin to $related" }
        dict set tables $key [expr {$i + 1}]
    }

    set table_lines [list [format "%-16s %-8s %-5s %-4s %10s %10s %10s" input clock check data "model ns" "block ns" "offset ns"]]
    dict for {key value} $figures {
        lassign $key pin related check edge
        if {![dict exists $tables $key]} { dfs_fail "$raw: no $edge $check table of $pin to $related to adjust" }
        set index [dict get $tables $key]
        if {![regexp {^(\s*values\(")([^"]+)("\);)$} [lindex $lines $index] -> head model tail] || ![string is double -strict $model]} {
            dfs_fail "$raw: unread values line '[lindex $lines $index]' in the $edge $check table of $pin"
        }
        set offset [expr {max(0.0, $value - $model)}]
        if {$offset > 0} {
            lset lines $index "$head[format %.5f [expr {ceil(($model + $offset) * 1e5) / 1e5}]]$tail"
        }
        lappend table_lines [format "%-16s %-8s %-5s %-4s %10.5f %10.5f %10.5f" {*}$key $model $value $offset]
    }
    dict for {key index} $tables {
        lassign $key pin related check edge
        if {![dict exists $figures $key]} { dfs_fail "$raw: the $edge $check table of $pin to $related was not timed in the block" }
    }
    set out [file join $::FLOW_HANDOFF ${::DESIGN_NAME}_$corner.lib]
    set f [open $out w]
    puts -nonewline $f [join $lines \n]
    close $f
    puts "wrote $out"
    puts "$corner setup and hold offsets, [dict size $figures] tables"
    foreach line $table_lines { puts $line }
}
dfs_end
