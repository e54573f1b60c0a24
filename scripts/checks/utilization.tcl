source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join $::FLOW_ROOT scripts flow lib.tcl]
set_thread_count $::FLOW_THREADS

read_db $::env(CHECKS_DB)
if {[info exists ::env(CHECKS_PRELOAD)] && $::env(CHECKS_PRELOAD) ne ""} {
    puts "preload: $::env(CHECKS_PRELOAD)"
    source $::env(CHECKS_PRELOAD)
}

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set low_pct  [expr {100.0 * ($::UTIL_ROUTED_PLAN - $::UTIL_ROUTED_BAND)}]
set high_pct [expr {100.0 * ($::UTIL_ROUTED_PLAN + $::UTIL_ROUTED_BAND)}]

# L CORE
set points [[$block getCoreAreaPolygon] getPoints]
set count [$points size]
if {$count < 4} { error "the database has no core polygon" }
set twice 0.0
for {set i 0} {$i < $count} {incr i} {
    set p [$points get $i]
    set q [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$p x]) * [$q y] - double([$q x]) * [$p y]}]
}
set core_um2 [expr {abs($twice) / 2.0 / $dbu / $dbu}]

# The core polygon must be the planned L, or the floorplan settings do not describe this layout.
set g [dfs_geometry]
set box [$block getCoreArea]
dict with g {
    if {[$box xMin] != $x0 || [$box yMin] != $y0 || [$box xMax] != $x2 || [$box yMax] != $y2} {
        error "core box [$box xMin] [$box yMin] [$box xMax] [$box yMax] is not the planned $x0 $y0 $x2 $y2"
    }
}
set planned_um2 [dfs_core_area_um2 $g]
if {abs($core_um2 - $planned_um2) > 1.0} {
    error [format "core polygon %.0f um2 is not the planned L of %.0f um2" $core_um2 $planned_um2]
}

# CELLS AND MACROS
# Fill and decap are both CORE SPACER in the kit's LEF.
set cells 0
set cell_um2 0.0
set macros 0
set macro_um2 0.0
set left_out {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
        incr macros
        set macro_um2 [expr {$macro_um2 + $area}]
    } elseif {[$master isFiller] || $type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr left_out $type
    } elseif {[string match CORE* $type]} {
        incr cells
        set cell_um2 [expr {$cell_um2 + $area}]
    } else {
        error "[$inst getName]: master [$master getName] of type $type is neither a cell nor a macro"
    }
}
if {!$cells || !$macros} { error "found $cells standard cells and $macros macros" }

# RESULT
set util_pct [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]
puts [format "standard cells %d, %.0f um2" $cells $cell_um2]
puts [format "macros %d, %.0f um2" $macros $macro_um2]
puts [format "L core %.0f um2" $core_um2]
puts "left out: $left_out"
puts [format "utilization %.2f%% (held to %.1f%% to %.1f%%)" $util_pct $low_pct $high_pct]
if {$util_pct > $high_pct} {
    puts [format "UTILIZATION FAIL: %.2f%% above %.1f%%" $util_pct $high_pct]
    exit 1
}
if {$util_pct < $low_pct} {
    puts [format "UTILIZATION FAIL: %.2f%% below %.1f%%, the outline is too large for the logic" $util_pct $low_pct]
    exit 1
}
puts "UTILIZATION PASS"
