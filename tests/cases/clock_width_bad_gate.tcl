set block [ord::get_db_block]

# CLOCK NET INTO A GATE
# The first core clock net that feeds a clock gate and has a routed wire.
set victim ""
foreach {net driver} [dfs_clock_nets $::CORE_CLOCK_PORT] {
    if {[$net getWire] eq "NULL"} continue
    foreach it [$net getITerms] {
        if {[$it isInputSignal] && [[[$it getInst] getMaster] getName] in $::CLOCK_GATE_MASTERS} {
            set victim $net
            break
        }
    }
    if {$victim ne ""} break
}
if {$victim eq ""} { error "bad case: no routed clock net feeds a clock gate" }

# LONGEST SEGMENT
set longest {}
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
$paths begin [$victim getWire]
while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
        set s [$shape cget -shape]
        if {[$s isVia]} continue
        set length [expr {max([$s getDX], [$s getDY])}]
        if {$longest eq "" || $length > [lindex $longest 0]} {
            set longest [list $length [$s getTechLayer] [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
        }
    }
}
lassign $longest length layer x0 y0 x1 y1

# SAME RUN AT DEFAULT WIDTH
if {$x1 - $x0 > $y1 - $y0} {
    set y [expr {($y0 + $y1) / 2}]
    set from [list $x0 $y]
    set to   [list $x1 $y]
} else {
    set x [expr {($x0 + $x1) / 2}]
    set from [list $x $y0]
    set to   [list $x $y1]
}
set encoder [odb::dbWireEncoder]
$encoder append [$victim getWire]
$encoder newPath $layer ROUTED
$encoder addPoint {*}$from
$encoder addPoint {*}$to
$encoder end
puts "bad case: [$victim getName], which feeds a clock gate, gets a default-width [$layer getName] segment over its longest run ([expr {$length / 1000.0}] um)"
