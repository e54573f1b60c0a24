source [file join [file dirname [info script]] settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
dfs_begin global_place
dfs_read_db $::F_PDN
dfs_set_rc
set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_SIGNAL_LAYER
set_global_routing_layer_adjustment $::MIN_ROUTING_LAYER-$::MAX_SIGNAL_LAYER $::GRT_ADJUST
# timing-driven placement reads the functional mode
dfs_read_sdc $::FLOW_MODE

set block [ord::get_db_block]
set g [dfs_geometry]

# TARGET DENSITY
# Free area: the rows (cut around the macros and their halos, and out of the notch).
set free 0.0
foreach row [$block getRows] {
    set bb [$row getBBox]
    set free [expr {$free + [$bb dx] / 1000.0 * [$bb dy] / 1000.0}]
}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    set a [expr {[$m getWidth] / 1000.0 * [$m getHeight] / 1000.0}]
    if {[$m isBlock]} { set macro_area [expr {$macro_area + $a}] } else { set cell_area [expr {$cell_area + $a}] }
}
set core_area [dfs_core_area_um2 $g]
# At the routed plan the cells fill this share of the rows; placing them at that density now
# leaves the room that the tree, repair and growth will take.
set plan_cells [expr {$::UTIL_ROUTED_PLAN * $core_area - $macro_area}]
set density [expr {$plan_cells / $free}]
set actual  [expr {$cell_area / $free}]
if {$density < $actual + $::GPL_DENSITY_MARGIN} {
    puts "WARNING: cells already fill [format %.1f [expr {100 * $actual}]]% of the rows, above the plan; density raised"
    set density [expr {$actual + $::GPL_DENSITY_MARGIN}]
}
# Not below GPL_DENSITY_MIN: at the plan's density (0.43 for release 1.2's netlist) the placer
# spread u_power's multiplier cone into the free east end of the south leg, 1.6 mm from its
# registers (-3.76 ns at global route), where 0.50 kept every unit together (run grade-place).
set density [expr {max($density, $::GPL_DENSITY_MIN)}]
set density [expr {min(0.95, $density)}]
puts [format "core %.0f um2, macros %.0f um2, rows %.0f um2, cells %.0f um2 (%.1f%% of rows); target density %.3f" \
    $core_area $macro_area $free $cell_area [expr {100 * $actual}] $density]

set args [list -density $density -pad_left 0 -pad_right 0]
if {$::GPL_ROUTABILITY} { lappend args -routability_driven }
if {$::GPL_TIMING_DRIVEN} { lappend args -timing_driven }
global_placement {*}$args

# SAMPLE FIFO AT THE NOTCH
# sample_fifo holds every adc_clk register and takes the sample bus, so its cells are kept
# in a band along the notch's west face, where the sample pins stand, clear of the inner
# corner that the FFT and bin power logic need. The placer's regions count every fixed cell of
# the core against the region in this version (GPL-0304 on a negative utilization), and the
# legaliser pushed other cells out of an inclusive region to its edges (-2.7 ns on the bin
# power paths), so no region is used: the cells are moved into the band keeping their order
# and held there while the rest is placed again, and later legalisation moves them only a
# little.
set fifo {}
foreach inst [$block getInsts] {
    if {[string match $::FIFO_CELLS [$inst getName]]} { lappend fifo $inst }
}
if {![llength $fifo]} { dfs_fail "no cell matches $::FIFO_CELLS" }
set xs {}
set ys {}
foreach inst $fifo {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set fx0 [tcl::mathfunc::min {*}$xs]
set fx1 [expr {max([tcl::mathfunc::max {*}$xs], $fx0 + 1)}]
set fy0 [tcl::mathfunc::min {*}$ys]
set fy1 [expr {max([tcl::mathfunc::max {*}$ys], $fy0 + 1)}]
dict with g {
    set bx0 [expr {$x1 - [dfs_um $::FP_FIFO_BAND]}]
    set bx1 [expr {$x1 - [dfs_um 10.0]}]
    set by0 [expr {$ym + [dfs_um $::FP_FIFO_BAND]}]
    set by1 [expr {$y2 - [dfs_um $::ROW_H]}]
}
puts [format "sample_fifo: %d cells placed over %.0f x %.0f um, moved into the band" [llength $fifo] \
    [expr {($fx1 - $fx0) / 1000.0}] [expr {($fy1 - $fy0) / 1000.0}]]
foreach inst $fifo {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$bx0 + int(double($x - $fx0) / ($fx1 - $fx0) * ($bx1 - $bx0))}] \
        [expr {$by0 + int(double($y - $fy0) / ($fy1 - $fy0) * ($by1 - $by0))}]
    $inst setPlacementStatus FIRM
}
global_placement {*}$args -skip_initial_place
foreach inst $fifo { $inst setPlacementStatus PLACED }

if {$::GPL_TIMING_DRIVEN} {
    estimate_parasitics -placement
    report_wns -max
    report_tns -max
}

dfs_write $::F_GPLACE 0
dfs_end
