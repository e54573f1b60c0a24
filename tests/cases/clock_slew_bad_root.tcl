set widest {}
foreach {net driver} [dfs_clock_nets $::CORE_CLOCK_PORT] {
    if {$driver eq "NULL"} continue
    set xs {}
    set ys {}
    foreach it [$net getITerms] {
        set b [$it getBBox]
        lappend xs [$b xMin] [$b xMax]
        lappend ys [$b yMin] [$b yMax]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$widest eq "" || $span > [lindex $widest 0]} { set widest [list $span [$driver getInst] [$net getName]] }
}
lassign $widest span buffer net
set was [[$buffer getMaster] getName]
$buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "bad case: [$buffer getName] driving $net ([expr {$span / 1000}] um half perimeter) resized from $was to sg13g2_buf_1"
