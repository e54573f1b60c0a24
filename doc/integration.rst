Integration notes
=================

``dfs_detector`` is handed to the chip team as one flat hard block in an L
outline, placed beside the ADC with the ADC in the notch. These notes give what
the chip needs to place, connect, time and test it. Ports, registers and their
function are in the interface specification (*DFS pulse detector interface*),
and limits in the specification (*DFS radar pulse detector*).

The notes describe release 1.1. Its layout is run tenth-pass, built by
``make signoff`` from a clean checkout of commit 9b496e0. Layout figures are
taken from the final layout by ``make report-integration``, one report for each
corner, and each table below names the run it comes from. The slack, power and
IR drop are the sign-off command's, the macro clock lead comes from that run's
final summary, and the scan, BIST, four-state and EM results from the checks
that ``make signoff`` runs on its final netlist and grid.

Release 1.1 is signed off on that layout: ``signoff run --record`` and
``signoff run --release`` both gave SIGNOFF PASS, and every own check passed
(record of run tenth-pass).

Changes from release 1.0
------------------------

Release 1.1 keeps the function, the ports and the port budgets of release 1.0.
Its smaller clock buffers and added clock gates (specification, Power recovery
changes) leave 1,118,750 um2 of standard cells in run tenth-pass, against
1,188,697 um2 in run seventh-pass, so the L is drawn smaller to stay at 53%
utilization (specification, Floorplan). The notch shrinks with it, and every
pin and tap moves with the edges of its face.

=============================== ======================== ========================
Figure                          Release 1.0              Release 1.1
                                (run seventh-pass)       (run tenth-pass)
=============================== ======================== ========================
die bounding box                3033.60 x 1927.80 um     2997.12 x 1905.12 um
die L                           4,475,916 um2            4,371,104 um2
inner corner of the die         1551.84, 1001.70 um      1533.60, 990.36 um
notch                           1481.76 x 926.10 um      1463.52 x 914.76 um
power at the workload           71.7 mW (clock 27.8)     47.6 mW (clock 13.1)
mean ``clk`` insertion, slow    2.285 ns                 3.019 ns
mean ``clk`` insertion, fast    1.031 ns                 1.316 ns
=============================== ======================== ========================

No pin changed its face, layer, direction or shape, and no port was added or
removed. The moves below compare the hand-off abstracts of the two releases,
pin centre against pin centre (131 signal ports and 10 taps, no mismatch). The
move is along the face, so it is in y on the west faces and in x on the south
face. A bus gives bit 0 and then its highest bit, and the bits between move in
proportion. The pitch falls from 25.62 to 25.20 um on the sample bus, from
5.28 to 4.80 um on the register port and from 46.20 to 45.36 um on the test
pins.

Sample bus, on the west face of the notch. The face moves west from
x = 1551.84 to x = 1533.60 um, so every pin also moves by -18.24 um in x:

============= ==== ======================= ======================= ==================
Port          Pins Old y (um)              New y (um)              Move (um)
============= ==== ======================= ======================= ==================
adc_clk       1    1131.90                 1120.14                 -11.76
adc_i[11:0]   12   1157.52 to 1439.34      1145.34 to 1422.54      -12.18 to -16.80
adc_q[11:0]   12   1464.96 to 1746.78      1447.74 to 1724.94      -17.22 to -21.84
adc_rst_n     1    1772.40                 1750.14                 -22.26
adc_valid     1    1798.02                 1775.34                 -22.68
============= ==== ======================= ======================= ==================

Register port, on the south face (y = 0):

=============== ==== ======================= ======================= ==================
Port            Pins Old x (um)              New x (um)              Move (um)
=============== ==== ======================= ======================= ==================
clk             1    777.12                  778.56                  +1.44
irq             1    782.40                  783.36                  +0.96
reg_ack         1    787.68                  788.16                  +0.48
reg_addr[11:0]  12   792.96 to 851.04        792.96 to 845.76        0.00 to -5.28
reg_rdata[31:0] 32   856.32 to 1020.00       850.56 to 999.36        -5.76 to -20.64
reg_req         1    1025.28                 1004.16                 -21.12
reg_wdata[31:0] 32   1030.56 to 1194.24      1008.96 to 1157.76      -21.60 to -36.48
reg_write       1    1199.52                 1162.56                 -36.96
rst_n           1    1204.80                 1167.36                 -37.44
tx_active       1    1210.08                 1172.16                 -37.92
=============== ==== ======================= ======================= ==================

Test, on the west face (x = 0):

============= ==== ======================= ======================= ==================
Port          Pins Old y (um)              New y (um)              Move (um)
============= ==== ======================= ======================= ==================
mbist_done    1    816.06                  813.12                  -2.94
mbist_en      1    862.26                  858.48                  -3.78
mbist_fail    1    908.46                  903.84                  -4.62
scan_en       1    954.66                  949.20                  -5.46
scan_in[7:0]  8    1000.86 to 1324.26      994.56 to 1312.08       -6.30 to -12.18
scan_out[7:0] 8    1370.46 to 1693.86      1357.44 to 1674.96      -13.02 to -18.90
test_mode     1    1740.06                 1720.32                 -19.74
============= ==== ======================= ======================= ==================

Supply taps keep their size of 20.00 x 5.54 um. The centres are 2.77 um in from
the edge on both releases:

==== ===== === ================= ================= =========
Net  Face  Tap Old centre (um)   New centre (um)   Move (um)
==== ===== === ================= ================= =========
VDD  west  1   y = 417.80        y = 413.80        -4.00
VDD  west  2   y = 862.80        y = 852.80        -10.00
VDD  west  3   y = 1529.80       y = 1511.80       -18.00
VDD  south 1   x = 1230.04       x = 1216.04       -14.00
VDD  south 2   x = 2416.04       x = 2387.04       -29.00
VSS  west  1   y = 458.80        y = 454.80        -4.00
VSS  west  2   y = 903.80        y = 893.80        -10.00
VSS  west  3   y = 1570.80       y = 1552.80       -18.00
VSS  south 1   x = 1271.04       x = 1257.04       -14.00
VSS  south 2   x = 2457.04       x = 2428.04       -29.00
==== ===== === ================= ================= =========

By face:

============ ==== ==== ========================= ==============
Face         Pins Taps Move along the face (um)  Move across
============ ==== ==== ========================= ==============
west         21   6    -19.74 to -2.94           none
south        83   4    -37.92 to +1.44           none
notch west   27   0    -22.68 to -11.76          -18.24 in x
============ ==== ==== ========================= ==============

The fast SPEF and the fast timing model of release 1.0 were written from a
second extraction that held 0.88 / 1.12 of the extracted capacitance instead of
0.88 (585.8 pF where sign-off used 656.1 pF), and so were its fast insertion
delays. Release 1.1 scales one extraction to each corner. Its hand-off SPEFs
hold 869.2 pF at slow and 682.9 pF at fast, exactly the wire capacitance that
sign-off reads.

Outline
-------

The core is a box of width W and height H with W = 1.6 H, less its northeast
quadrant, which is the notch for the ADC. H is 1829.52 um (242 row pairs) and W
is 2927.04 um on the site grid, so that the L holds the cells and macros at 53%
utilization (specification, Floorplan). The die is the same L grown by 37.80 um
(ten rows) on the north and south faces and 35.04 um (73 sites) on the east and
west faces, the notch faces included. The margin holds the power ring. The die
is the six-corner polygon, and its notch is the size of the core's.

Run tenth-pass:

======================== ======================= =======================
Corner                   Die (um)                Core (um)
======================== ======================= =======================
southwest                0.00, 0.00              35.04, 37.80
southeast                2997.12, 0.00           2962.08, 37.80
east, below the notch    2997.12, 990.36         2962.08, 952.56
inner corner             1533.60, 990.36         1498.56, 952.56
north, beside the notch  1533.60, 1905.12        1498.56, 1867.32
northwest                0.00, 1905.12           35.04, 1867.32
======================== ======================= =======================

========================= =======================================
Figure                    Run tenth-pass
========================= =======================================
die bounding box          2997.12 x 1905.12 um (5,709,873 um2)
die L                     4,371,104 um2
core box                  2927.04 x 1829.52 um
core L                    4,016,309 um2
notch                     1533.60, 990.36 to 2997.12, 1905.12
                          (1463.52 x 914.76 um)
utilization               53.0% (cells and macros over the core L)
========================= =======================================

The abstract has no ORIGIN statement and writes ``FOREIGN dfs_detector 0 0``
without an orientation, so the origin is the southwest corner of the die and
the block is drawn in orientation N. SYMMETRY is not written. Placed in N, the
notch lies to the northeast and the sample pins face east into it. Any other
orientation moves the notch and the pins with it.

Keep-outs and layers
--------------------

Nothing of the block is drawn in the notch on any layer. In run tenth-pass the
database holds no wire, grid shape or instance there. The ADC and the chip's own
routing can use the notch freely.

Over the L the block uses every routing layer, and the abstract obstructs all
of them.

============ ============================================== ===================
Layer        Inside the block                               Abstract
============ ============================================== ===================
Metal1       cell layout, macros, grid followpins           obstructed over L
Metal2       signals, macros, register port pins            obstructed over L
Metal3       signals, macros, sample and test pins          obstructed over L
Metal4       signals, macros                                obstructed over L
Metal5       signals, grid straps over the macros           obstructed over L
TopMetal1    grid ring and straps                           obstructed over L
TopMetal2    grid ring, straps and supply taps              obstructed over L
============ ============================================== ===================

Each layer's obstruction is the L as two rectangles, the full-width south part
up to y = 990.36 um and the west part above it up to x = 1533.60 um (run
tenth-pass). The OVERLAP layer carries the same two rectangles, so a tool that
reads the abstract sees the notch free. TopMetal1 and TopMetal2 hold only the
ring and straps, so a chip route over the block on them is possible, but it must
be checked against the GDS, since the abstract does not show where the straps
run.

Pins
----

Signal pins are on the die edge, 0.20 um wide along the face and 1.00 um deep,
on Metal3 on vertical faces and on Metal2 on the south face. The tables give
the span of each port along its face (y on the vertical faces, x on the south
face). Exact shapes are in the LEF abstract.

Sample bus, run tenth-pass. 27 pins on the west face of the notch
(x = 1533.60 um), Metal3, pitch 25.20 um:

============ ==== ==== =========== ===========
Port         Pins Dir  From (um)   To (um)
============ ==== ==== =========== ===========
adc_clk      1    in   1120.14     1120.14
adc_i        12   in   1145.34     1422.54
adc_q        12   in   1447.74     1724.94
adc_rst_n    1    in   1750.14     1750.14
adc_valid    1    in   1775.34     1775.34
============ ==== ==== =========== ===========

Register port, run tenth-pass. 83 pins on the south face (y = 0), Metal2,
pitch 4.80 um:

============ ==== ==== =========== ===========
Port         Pins Dir  From (um)   To (um)
============ ==== ==== =========== ===========
clk          1    in   778.56      778.56
irq          1    out  783.36      783.36
reg_ack      1    out  788.16      788.16
reg_addr     12   in   792.96      845.76
reg_rdata    32   out  850.56      999.36
reg_req      1    in   1004.16     1004.16
reg_wdata    32   in   1008.96     1157.76
reg_write    1    in   1162.56     1162.56
rst_n        1    in   1167.36     1167.36
tx_active    1    in   1172.16     1172.16
============ ==== ==== =========== ===========

Test, run tenth-pass. 21 pins on the west face (x = 0), Metal3, pitch
45.36 um:

============ ==== ==== =========== ===========
Port         Pins Dir  From (um)   To (um)
============ ==== ==== =========== ===========
mbist_done   1    out  813.12      813.12
mbist_en     1    in   858.48      858.48
mbist_fail   1    out  903.84      903.84
scan_en      1    in   949.20      949.20
scan_in      8    in   994.56      1312.08
scan_out     8    out  1357.44     1674.96
test_mode    1    in   1720.32     1720.32
============ ==== ==== =========== ===========

Bits run in index order from the lower coordinate, so ``adc_i[0]`` is at
y = 1145.34 um and ``reg_wdata[31]`` at x = 1157.76 um.

Supply taps
-----------

Supply enters at five TopMetal2 taps per rail, three on the west face and two
on the south face, none on the notch (specification, Supply grid). Each tap is
a pin of 20.00 x 5.54 um on the die edge. The currents are those of the
sign-off IR run, a static analysis at the power of the peak workload (47.6 mW
at 1.2 V, so 39.67 mA per rail). A tap's current is the sum of the currents
leaving its pin shape into the grid. The taps of each rail add up to the rail's
total within 0.02%. No transient analysis was run, so the peak current of a tap
within a cycle is not known.

Run tenth-pass:

==== ===== ================================= ============ =======
Net  Face  Pin box (um)                      Current (mA) Share
==== ===== ================================= ============ =======
VDD  south 2377.04, 0.00 to 2397.04, 5.54    8.68         21.9%
VDD  south 1206.04, 0.00 to 1226.04, 5.54    6.87         17.3%
VDD  west  0.00, 1501.80 to 5.54, 1521.80    9.18         23.1%
VDD  west  0.00, 842.80 to 5.54, 862.80      8.15         20.5%
VDD  west  0.00, 403.80 to 5.54, 423.80      6.80         17.1%
VSS  south 2418.04, 0.00 to 2438.04, 5.54    8.58         21.6%
VSS  south 1247.04, 0.00 to 1267.04, 5.54    7.50         18.9%
VSS  west  0.00, 1542.80 to 5.54, 1562.80    8.74         22.0%
VSS  west  0.00, 883.80 to 5.54, 903.80      7.95         20.0%
VSS  west  0.00, 444.80 to 5.54, 464.80      6.90         17.4%
==== ===== ================================= ============ =======

In run tenth-pass the static drop was 3.30 mV (0.275%) on VDD and 3.67 mV
(0.306%) on VSS, against the 1.6% of the specification (Budgets), with the taps
held at the ideal supply. The chip's own drop up to the taps adds to it.
Electromigration was checked on the same currents scaled by 1.25. The worst
segment is a VDD Metal1 rail at 0.544 of its limit, at (628.86, 457.38) um. No
tap trunk is above 0.103 of its limit and no tap via array above 0.155.

Clock insertion delay
---------------------

``clk`` enters at the south face and ``adc_clk`` at the west face of the notch,
and the two are asynchronous. The ``clk`` tree runs north from its pin to the
inner corner and splits there (specification, Clock tree). The delays below run
from the clock pin to the register clock pins in mode ``func``, with the port
undriven as in the timing models, at the middle of the early and late arrival
with the 5% derates. Clock gates and macros are left out. Every net of both
trees is timed with its extracted parasitics (3,023 nets of ``clk`` and 46 of
``adc_clk``).

Run tenth-pass, in ns:

======== ====== ========= ====== ====== ====== ======
Clock    Corner Registers Min    Mean   Max    Spread
======== ====== ========= ====== ====== ====== ======
clk      slow   7,050     2.484  3.019  3.405  0.922
adc_clk  slow   218       0.431  0.484  0.557  0.126
clk      fast   7,050     1.109  1.316  1.471  0.362
adc_clk  fast   218       0.197  0.214  0.250  0.053
======== ====== ========= ====== ====== ====== ======

With the clock ports driven by ``sg13g2_buf_2`` as in the constraints, the
sign-off command reads mean arrivals of 3.117 ns (``clk``) and 0.574 ns
(``adc_clk``) at slow, and 1.351 and 0.248 ns at fast. The port registers of
``clk`` (97 in mode ``func``) lie within 0.318 ns of its mean at slow, and
those of ``adc_clk`` (209) within 0.073 ns.

The ten macros are clocked ahead of the mean ``clk`` register arrival, by 0.66
to 0.86 ns at the slow corner and 0.28 to 0.37 ns at the fast one (final
summary of run tenth-pass).

Port budgets
------------

The constraints give the budgets below, and the block is timed to them in modes
``func`` and ``mbist``, setup at the slow corner and hold at both. They count
from the clock edge at the mean register arrival of the port's clock, not from
the clock pin, so the chip adds the mean insertion delay above when it budgets
from its own clock at the pin. An input delay is the latest time after that
edge at which the input reaches the pin. An output delay is the time the chip
needs after the output leaves the pin, before the next edge. Every minimum
delay is 0.

============================================= ======== ========= ==========
Ports                                         Clock    Input ns  Output ns
============================================= ======== ========= ==========
adc_valid, adc_i, adc_q                       adc_clk  9.0
reg_req, reg_write, reg_addr, reg_wdata       clk      4.3
reg_ack, reg_rdata                            clk                4.3
tx_active                                     clk      3.9
irq                                           clk                4.3
test_mode, scan_en, mbist_en, scan_in[0..6]   clk      4.3
mbist_done, mbist_fail, scan_out[0..6]        clk                4.3
scan_in[7], scan_out[7]                       adc_clk  4.3       4.3
============================================= ======== ========= ==========

* In ``shift`` every port has 16 ns in and out.
* ``rst_n`` and ``adc_rst_n`` take no budget. They assert asynchronously and
  are released through the reset synchronizers, and every path from them is
  bounded by 8.0 ns from the pin without clock latency. Neither has a removal
  check.
* Every input is driven by an ``sg13g2_buf_2`` and every output loads 20 fF.
* Clock uncertainty is 0.26 ns for setup and 0.05 ns for hold, and the derates
  are 5% early and late on cells and nets.

In run tenth-pass the block meets these budgets in mode ``func`` with a worst
setup slack of +0.0973 ns at the slow corner and a worst hold slack of
+0.0746 ns at the fast corner, as the sign-off command times it. The flow's own
final report now agrees. It reads +0.097 ns and +0.075 ns at the same two
endpoints, to the picosecond it prints, where release 1.0 showed a gap of 13 ps
in hold.

Resets
------

Both resets are asynchronous and active low (specification, Resets).

* Each reset must be held low for at least 8 ``adc_clk`` periods (200 ns),
  alone or together, at any time. The 200 ns covers the synchronizers in both
  directions and the FIFO flush, so both clocks must run while a reset is held.
* No order is needed between them. ``rst_n`` alone resets the whole block,
  since the FIFO write side's synchronizer is fed by both ports. ``adc_rst_n``
  resets only the FIFO write side and flushes the read side. It is meant for an
  ADC restart and drops samples only.
* After ``rst_n`` rises the core leaves reset on the second ``clk`` edge, then
  clears the histogram (512 cycles). The register port gives no acknowledge
  while the core is in reset.
* Samples are taken from the third ``adc_clk`` edge after either reset rises.
* With ``test_mode`` at 1 the reset synchronizers pass the port directly.

Test
----

================ ========= ========= ============ ========= ========== ==========
Mode             clk       adc_clk   test_mode    scan_en   mbist_en   resets
================ ========= ========= ============ ========= ========== ==========
func             115 MHz   40 MHz    0            0         0          in use
shift            25 MHz    25 MHz    1            1                    held high
mbist            115 MHz   40 MHz    0            0         timed      in use
================ ========= ========= ============ ========= ========== ==========

``mbist_en`` is left free in ``mbist``, so its rise and fall are timed at the
core clock against its 4.3 ns budget. The timing models and the hand-off SDC
are those of ``mbist``, which also times every functional path. ``scan_en``'s
rise and fall are timed by an own check (``check-scan-enable``) into each scan
chain from that chain's own shift clock, with 16 ns in.

* Every flop is a scan flop, on eight chains from ``scan_in[c]`` to
  ``scan_out[c]``. Chain 7 holds the ``adc_clk`` registers and chains 0 to 6
  share the ``clk`` registers. Each chain holds registers of one clock only, so
  there are no lockup latches, and each clock shifts from its own port.
* In run tenth-pass the chains are 1,007 flops long (0 to 5), 1,008 (6) and
  218 (7). On the final netlist every chain shifted 2,152 cycles at 25 MHz
  with no mismatch and no unknown bit.
* Clock gates take ``scan_en`` on SCE, so they are open during shift.
* In functional operation the chip must hold ``test_mode``, ``scan_en`` and
  ``mbist_en`` low. The timing models hold ``test_mode`` and ``scan_en`` at 0
  and carry the arcs of ``mbist_en``.
* In functional mode each ``scan_out`` follows the last flop of its chain, a
  data register that can be unknown in a four-state simulation. The four-state
  check of run tenth-pass watched only ``reg_ack``, ``irq``, ``mbist_done``
  and ``mbist_fail``, and none was unknown after reset. Which ``scan_out`` bits
  are unknown with this layout's chains was not measured. A chip-level gate
  simulation should therefore leave every ``scan_out`` out in functional mode.

Memory BIST
-----------

``mbist_ctrl`` runs a March test over all ten macros while ``mbist_en`` is high
(specification, Memory BIST). The groups run one after another, banks 0 to 3,
then banks 4 to 7, then the log pair, so that the test current stays below the
functional peak. Each group runs the elements below over all 512 addresses.

===== ========= ==========================================
Step  Order     Operations
===== ========= ==========================================
M0    up        write 0
M1    up        read 0, write 1
M2    up        read 1, write 0
M3    down      read 0, write 1
M4    down      read 1, write 0
M5    up        read 0, write checkerboard
M6    up        read checkerboard
===== ========= ==========================================

The checkerboard word is 0x5555... at even addresses and 0xAAAA... at odd ones.

* ``clk`` runs at 115 MHz, with ``scan_en`` and ``test_mode`` low and
  ``rst_n`` released.
* In run tenth-pass ``mbist_done`` rose 18,438 ``clk`` cycles after
  ``mbist_en`` (about 160 us), with ``mbist_fail`` low and no fail bit set, in
  the MBIST check on the final netlist. The March takes 3 x 512 x 12 = 18,432
  of them.
* ``mbist_done`` falls at the first ``clk`` edge at which ``mbist_en`` is low.
  ``mbist_fail`` and the per-macro bits of ``MBIST_STATUS`` are sticky until
  the next run starts.
* Registers stay accessible during the test, but pulses are not logged, log
  and histogram reads return 0 and no search runs.
* When ``mbist_en`` falls, early or not, the block restarts its log, histogram
  and window as after reset, since the March may have overwritten any macro.
  The configuration is kept.

Hand-off views
--------------

``make handoff`` builds the views from the final database once
``make flow-layout`` has run, and writes them to ``build/handoff``. They are
not committed.

=========================== ===================================== =========================================
File                        View                                  Use
=========================== ===================================== =========================================
``dfs_detector.gds``        layout, cells and SRAMs merged        chip stream-out, DRC and LVS
``dfs_detector.lef``        abstract of the L with OVERLAP        chip floorplan, placement and routing
``dfs_detector_slow.lib``   timing model, 1.08 V, 125 C           chip timing with the block as one cell
``dfs_detector_fast.lib``   timing model, 1.32 V, -40 C           chip timing with the block as one cell
``dfs_detector.v``          netlist without fill cells            chip LVS, gate simulation, flat timing
``dfs_detector_slow.spef``  parasitics, maximum RC                flat timing with the netlist, slow
``dfs_detector_fast.spef``  parasitics, minimum RC                flat timing with the netlist, fast
``dfs_detector.sdc``        constraints of mode func              flat timing, the block's own constraints
=========================== ===================================== =========================================

The abstract of run tenth-pass was read back against the final database. Its
L, its obstructions (OVERLAP and the seven routing layers, none in the notch),
its 131 signal pins and its ten TopMetal2 taps all match.

Timing models
~~~~~~~~~~~~~

* Each model is written by an OpenROAD run that loads only its own corner, for
  the standard cells and the SRAMs, in mode ``func`` with clocks propagated.
* ``test_mode``, ``scan_en`` and ``mbist_en`` are held low, so there are no
  shift, capture or BIST arcs.
* The clock ports are undriven in the models. The clock arcs count from the
  clock pin through the block's own tree, and each clock port has min and max
  clock-tree-path arcs. The chip adds its own driver and tree.
* The setup and hold values of the models include the block's own 5% on-chip
  variation. The chip applies its own derates to the delay arcs only.
* Output arcs are tables over the load, and the SDC's loads are not in them.
* The Liberty area is not the area of the L. The outline is taken from the
  abstract.

In run tenth-pass each model was timed against the block at its own corner,
port group by port group (sample bus, register inputs, ``tx_active``, register
outputs and ``irq``, both checks of each). Every group agreed within 0.001 ns,
against tolerances of 0.020 to 0.087 ns.

Parasitics
~~~~~~~~~~

The final report extracts the routed wires once with the kit's OpenRCX rules
and cut resistances, as sign-off does, and scales the capacitance of that one
extraction by 1.12 for the slow corner and 0.88 for the fast one, since the
rules hold a single nominal model. Each model is timed with its own set, and
both sets are handed off. In run tenth-pass the two sets hold 869.2 pF and
682.9 pF of wire capacitance, the figures of the sign-off command's own
extraction.

Constraints
~~~~~~~~~~~

``dfs_detector.sdc`` is mode ``func`` as the flow reads it for the timing
models (clock ports undriven), written back by OpenSTA with every name resolved
and with no procedures. It holds the clocks, their uncertainty, the case
analysis, the drivers and loads, the derates, the port budgets and the crossing
exceptions. The port budgets count from a register clock pin near the mean
clock arrival (``-reference_pin``), and the exceptions name pins inside the
block, so the file applies to the block's netlist with its SPEF. The shift and
BIST modes are not handed off, since no model covers them.

Refreshing the figures
----------------------

The layout figures come from the final database, its SPEF of each corner, the
hand-off abstract and the sign-off command's IR output::

  make report-integration REPORT_RUN=<run>

It writes ``reports/integration_slow.txt`` and ``reports/integration_fast.txt``
beside the final database and stops on a missing input. Where the IR output
does not let the current be attributed to the taps, the report says so and gives
no tap current.

The moves against an earlier release compare the hand-off abstract with that
release's abstract, which is not committed and must be taken from its build::

  make report-pin-moves PIN_MOVES_OLD=<abstract of the earlier release>

It writes ``pin_moves.txt`` beside the own checks' results, and fails on a
missing pin or a change of port count, face or layer.
