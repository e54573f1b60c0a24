set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set core   [$block getCoreArea]

# 4,000 BUFFERS IN ROWS OF 100
set count 4000
for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $master bad_case_extra_$i]
    set x [expr {[$core xMin] + ($i % 100) * [$master getWidth]}]
    set y [expr {[$core yMin] + ($i / 100) * [$master getHeight]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts [format "bad case: %d extra sg13g2_buf_16 placed, %.0f um2" $count [expr {$count * [$master getWidth] * [$master getHeight] / 1.0e6}]]
