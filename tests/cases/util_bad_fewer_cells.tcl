set block [ord::get_db_block]

# ONE IN TEN STANDARD CELLS REMOVED
set removed 0
set area 0.0
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[incr index] % 10} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    odb::dbInst_destroy $inst
    incr removed
}
puts [format "bad case: %d standard cells removed, %.0f um2" $removed $area]
