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
    # The SDC is read before the SPEF, as in the final report, since a set_load after read_spef
    # is timed wrongly until the SPEF is read again.
    dfs_set_rc
    set ::clock_tree_built 1
    set ::dfs_model_view 1
    dfs_read_sdc func
    read_spef -corner $corner [dfs_file final_$corner.spef]
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        puts [format "%s %s worst slack %.3f ns at %s" $corner $side [expr {[$path slack] * 1e9}] [get_full_name [[$path vertex] pin]]]
    }

    # VIEWS
    set out [file join $::FLOW_HANDOFF ${::DESIGN_NAME}_$corner.lib]
    write_timing_model -scene $corner -library_name ${::DESIGN_NAME}_$corner -cell_name $::DESIGN_NAME $out
    puts "wrote $out"
    if {$corner eq "slow"} {
        set sdc [file join $::FLOW_HANDOFF $::DESIGN_NAME.sdc]
        write_sdc -no_timestamp $sdc
        puts "wrote $sdc"
    }
}
dfs_end
