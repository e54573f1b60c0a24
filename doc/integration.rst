Integration notes
=================

``dfs_detector`` is handed to the chip team as one flat hard block in an L
outline, placed beside the ADC with the ADC in the notch. These notes give what
the chip needs to place, connect, time and test it. Ports, registers and their
function are in the interface specification (*DFS pulse detector interface*),
and limits in the specification (*DFS radar pulse detector*).

The notes describe release 1.4. Its layout is run sixteenth-pass, built by
``make flow-layout`` in the working tree at commit 9782945 on a new build
folder. ``make signoff`` then ran in the same tree, and the sign-off command,
the own checks, the hand-off views and the gating proofs ran in that build
folder. Layout figures are taken from the final layout by ``make
report-integration``, one report for each corner, and each table below names
the run it comes from. The slack, power and IR drop are the sign-off command's,
the macro clock lead comes from that run's final summary, and the scan, BIST,
four-state, EM and antenna results from the own checks on its final netlist,
grid and GDS.

Release 1.4 is signed off on that layout: ``signoff run --record`` and
``signoff run --release`` both gave SIGNOFF PASS, and every own check passed
(record of run sixteenth-pass).

Changes from release 1.3
------------------------

Release 1.4 changes only the layout. Release 1.3's GDS broke the antenna ratio
on SRAM input nets, where the SRAMs' own wiring and gates are not in the
abstract that the router's antenna check reads. Global route now places a diode
beside every SRAM input whose driver stands more than 60 um from the pin, and
beside every gate that an SRAM output drives. The final GDS, with the SRAMs'
layout in it, passes the kit's antenna deck edited to count a diode only from
the metal that joins it (0 markers). The RTL, the ports, the register map, the
port budgets and the outline are release 1.3's:

=============================== ======================== ========================
Figure                          Release 1.3              Release 1.4
                                (run fifteenth-pass)     (run sixteenth-pass)
=============================== ======================== ========================
standard cells                  1,184,990 um2            1,190,705 um2
antenna diodes                  298                      1,177
utilization of the L core       53.3%                    53.4%
power at the workload           46.6 mW (clock 10.4)     46.6 mW (clock 10.5)
mean ``clk`` insertion, slow    1.972 ns                 1.987 ns
mean ``clk`` insertion, fast    0.864 ns                 0.881 ns
worst setup slack, slow         +0.0825 ns               +0.0523 ns
worst hold slack, fast          +0.0730 ns               +0.0921 ns
=============================== ======================== ========================

The power is the sign-off command's at the peak workload with ``clk`` at
115 MHz, in both releases.

``make report-pin-moves`` compared the hand-off abstract of run sixteenth-pass
with that of release 1.3's layout, built again from commit 97f731f at eight
threads, pin centre against pin centre. The size, the inner corner and the
notch are the same, and none of the 131 signal ports and 10 supply taps moved
(0.000 um on every face, 0 errors). A chip floorplan made for release 1.3 takes
release 1.4 unchanged.

Outline
-------

The core is a box of width W and height H with W = 1.6 H, less its northeast
quadrant, which is the notch for the ADC. H is 1852.20 um (245 row pairs) and W
is 2963.52 um on the site grid, so that the L holds the cells and macros at 53%
utilization (specification, Floorplan). The die is the same L grown by 37.80 um
(ten rows) on the north and south faces and 35.04 um (73 sites) on the east and
west faces, the notch faces included. The margin holds the power ring. The die
is the six-corner polygon, and its notch is the size of the core's.

Run sixteenth-pass:

======================== ======================= =======================
Corner                   Die (um)                Core (um)
======================== ======================= =======================
southwest                0.00, 0.00              35.04, 37.80
southeast                3033.60, 0.00           2998.56, 37.80
east, below the notch    3033.60, 1001.70        2998.56, 963.90
inner corner             1551.84, 1001.70        1516.80, 963.90
north, beside the notch  1551.84, 1927.80        1516.80, 1890.00
northwest                0.00, 1927.80           35.04, 1890.00
======================== ======================= =======================

========================= =======================================
Figure                    Run sixteenth-pass
========================= =======================================
die bounding box          3033.60 x 1927.80 um (5,848,174 um2)
die L                     4,475,916 um2
core box                  2963.52 x 1852.20 um
core L                    4,116,774 um2
notch                     1551.84, 1001.70 to 3033.60, 1927.80
                          (1481.76 x 926.10 um)
utilization               53.4% (cells and macros over the core L)
========================= =======================================

The abstract has no ORIGIN statement and writes ``FOREIGN dfs_detector 0 0``
without an orientation, so the origin is the southwest corner of the die and
the block is drawn in orientation N. SYMMETRY is not written. Placed in N, the
notch lies to the northeast and the sample pins face east into it. Any other
orientation moves the notch and the pins with it.

Keep-outs and layers
--------------------

Nothing of the block is drawn in the notch on any layer. In run sixteenth-pass
the database holds no wire, grid shape or instance there. The ADC and the chip's
own routing can use the notch freely.

Over the L the block uses every routing layer, and the abstract obstructs all
of them (run sixteenth-pass):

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
up to y = 1001.70 um and the west part above it up to x = 1551.84 um (run
sixteenth-pass). The OVERLAP layer carries the same two rectangles, so a tool
that reads the abstract sees the notch free. TopMetal1 and TopMetal2 hold only
the ring and straps, so a chip route over the block on them is possible, but it
must be checked against the GDS, since the abstract does not show where the
straps run.

Pins
----

Signal pins are on the die edge, 0.20 um wide along the face and 1.00 um deep,
on Metal3 on vertical faces and on Metal2 on the south face. The tables give
the span of each port along its face (y on the vertical faces, x on the south
face). Exact shapes are in the LEF abstract.

Sample bus, run sixteenth-pass. 27 pins on the west face of the notch
(x = 1551.84 um), Metal3, pitch 25.62 um:

============ ==== ==== =========== ===========
Port         Pins Dir  From (um)   To (um)
============ ==== ==== =========== ===========
adc_clk      1    in   1131.90     1131.90
adc_i        12   in   1157.52     1439.34
adc_q        12   in   1464.96     1746.78
adc_rst_n    1    in   1772.40     1772.40
adc_valid    1    in   1798.02     1798.02
============ ==== ==== =========== ===========

Register port, run sixteenth-pass. 83 pins on the south face (y = 0), Metal2,
pitch 5.28 um:

============ ==== ==== =========== ===========
Port         Pins Dir  From (um)   To (um)
============ ==== ==== =========== ===========
clk          1    in   777.12      777.12
irq          1    out  782.40      782.40
reg_ack      1    out  787.68      787.68
reg_addr     12   in   792.96      851.04
reg_rdata    32   out  856.32      1020.00
reg_req      1    in   1025.28     1025.28
reg_wdata    32   in   1030.56     1194.24
reg_write    1    in   1199.52     1199.52
rst_n        1    in   1204.80     1204.80
tx_active    1    in   1210.08     1210.08
============ ==== ==== =========== ===========

Test, run sixteenth-pass. 21 pins on the west face (x = 0), Metal3, pitch
46.20 um:

============ ==== ==== =========== ===========
Port         Pins Dir  From (um)   To (um)
============ ==== ==== =========== ===========
mbist_done   1    out  816.06      816.06
mbist_en     1    in   862.26      862.26
mbist_fail   1    out  908.46      908.46
scan_en      1    in   954.66      954.66
scan_in      8    in   1000.86     1324.26
scan_out     8    out  1370.46     1693.86
test_mode    1    in   1740.06     1740.06
============ ==== ==== =========== ===========

Bits run in index order from the lower coordinate, so ``adc_i[0]`` is at
y = 1157.52 um and ``reg_wdata[31]`` at x = 1194.24 um.

Supply taps
-----------

Supply enters at five TopMetal2 taps per rail, three on the west face and two
on the south face, none on the notch (specification, Supply grid). Each tap is
a pin of 20.00 x 5.54 um on the die edge, its centre 2.77 um in from the edge.
The currents are those of the sign-off IR run, a static analysis at the power
of the peak workload, which its log gives as 46.6 mW at 1.2 V, so 38.83 mA per
rail. A tap's current is the sum of the currents leaving its pin shape into the
grid. The taps of each rail add up to the log's total within 0.06%. No
transient analysis was run, so the peak current of a tap within a cycle is not
known.

Run sixteenth-pass:

==== ===== ================================= ============ =======
Net  Face  Pin box (um)                      Current (mA) Share
==== ===== ================================= ============ =======
VDD  south 2406.04, 0.00 to 2426.04, 5.54    8.33         21.5%
VDD  south 1220.04, 0.00 to 1240.04, 5.54    6.51         16.8%
VDD  west  0.00, 1519.80 to 5.54, 1539.80    9.34         24.1%
VDD  west  0.00, 852.80 to 5.54, 872.80      8.04         20.7%
VDD  west  0.00, 407.80 to 5.54, 427.80      6.61         17.0%
VSS  south 2447.04, 0.00 to 2467.04, 5.54    8.40         21.6%
VSS  south 1261.04, 0.00 to 1281.04, 5.54    6.84         17.6%
VSS  west  0.00, 1560.80 to 5.54, 1580.80    8.98         23.1%
VSS  west  0.00, 893.80 to 5.54, 913.80      7.81         20.1%
VSS  west  0.00, 448.80 to 5.54, 468.80      6.79         17.5%
==== ===== ================================= ============ =======

In run sixteenth-pass the static drop was 3.01 mV (0.251%) on VDD and 2.94 mV
(0.245%) on VSS, against the 1.6% of the specification (Budgets), with the taps
held at the ideal supply. The chip's own drop up to the taps adds to it.
Electromigration was checked on the same currents scaled by 1.25. The worst
segment is a VSS Metal1 rail at 0.438 of its limit, at (496.53, 1542.24) um. No
tap trunk is above 0.104 of its limit and no tap via array above 0.150.

Clock insertion delay
---------------------

``clk`` enters at the south face and ``adc_clk`` at the west face of the notch,
and the two are asynchronous. The ``clk`` tree is built by the flow's own tree
stage (specification, Clock tree). Every ``clk`` register sits 13 stages from
the pin, behind a root near the pin, an H-tree in each of the three quadrants
of the L and a clock gate or a head buffer of about the gate's delay
(implementation notes, Stages). The delays below run from the clock pin to the
register clock pins in mode ``mbist``, whose clocks are those of ``func``, with
the port undriven as in the timing models, at the middle of the early and late
arrival with the 5% derates. Clock gates and macros are left out. Every net of
both trees is timed with its extracted parasitics (2,448 nets of ``clk`` and 52
of ``adc_clk``).

Run sixteenth-pass, in ns:

======== ====== ========= ====== ====== ====== ======
Clock    Corner Registers Min    Mean   Max    Spread
======== ====== ========= ====== ====== ====== ======
clk      slow   7,544     1.762  1.987  2.144  0.383
adc_clk  slow   218       0.422  0.517  0.616  0.194
clk      fast   7,544     0.793  0.881  0.950  0.157
adc_clk  fast   218       0.186  0.232  0.275  0.089
======== ====== ========= ====== ====== ====== ======

With the clock ports driven by ``sg13g2_buf_2`` as in the constraints, the
sign-off command reads mean arrivals of 2.083 ns (``clk``) and 0.608 ns
(``adc_clk``) at slow, and 0.916 and 0.265 ns at fast. The port registers of
``clk`` (141 in mode ``func``, 175 in ``mbist``) lie within 0.166 ns of its
mean at slow, and those of ``adc_clk`` (209) within 0.099 ns.

The ten macros are clocked ahead of the mean ``clk`` register arrival, by 0.58
to 0.80 ns at the slow corner and 0.25 to 0.34 ns at the fast one (final
summary of run sixteenth-pass).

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

* ``mbist_en`` is left free in mode ``mbist``, so its rise and fall are timed
  against ``clk`` with its 4.3 ns. The timing models hold ``test_mode`` and
  ``scan_en`` at 0.
* In ``shift`` every port has 16 ns in and out. The rise and fall of
  ``scan_en`` are timed with its 16 ns into each scan chain from that chain's
  own shift clock, by an own check (``check-scan-enable``).
* ``rst_n`` and ``adc_rst_n`` take no budget. They assert asynchronously and
  are released through the reset synchronizers, and every path from them is
  bounded by 8.0 ns from the pin without clock latency. Neither has a removal
  check.
* Every input is driven by an ``sg13g2_buf_2`` and every output loads 20 fF.
* Clock uncertainty is 0.26 ns for setup and 0.05 ns for hold, and the derates
  are 5% early and late on cells and nets.

In run sixteenth-pass the block meets these budgets in every mode, as the
sign-off command times it. The worst setup path ends at
``u_search.prefix_q[122]`` and the worst hold path at an address pin of the
log macro ``u_log.u_sram_lo``. The worst outputs are ``mbist_done`` for setup
and ``reg_rdata[6]`` for hold. The flow's own final report reads +0.052 ns and
+0.092 ns at the same two internal endpoints.

Run sixteenth-pass, worst slack in ns:

======== ============ ============ ============== ==============
Mode     Setup, slow  Hold, fast   Output setup,  Output hold,
                                   slow           fast
======== ============ ============ ============== ==============
func     +0.0523      +0.0921      +2.234         +0.120
mbist    +0.0523      +0.0921      +2.234         +0.120
shift    +3.578       +0.0921      +21.839        +0.119
======== ============ ============ ============== ==============

Sample bus
----------

A frame whose samples arrive with a pause of ``adc_valid`` is processed like
any other, and its earlier samples reach the decision later by the length of
the pause (specification, Decision timing and the transmit mask). The ADC side
may pause ``adc_valid`` at any time, also right after a transmission. The
transmit mask tags the samples themselves, so frames holding samples of the
radio's own transmission are blanked however long the pause, as long as the
ADC holds at most 16 samples and ``tx_active`` covers every sample of the
transmission to within one ``clk`` cycle (interface, Ports). ``GUARD`` needs
no allowance for pauses.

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
* ``tx_active`` is not seen during a core reset, so the first 25 FIFO reads
  after ``rst_n`` rises are tagged as the radio's own samples, and the frames
  that hold them are blanked (specification, Resets).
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
core clock against its budget. The timing models and the hand-off SDC are those
of ``mbist``, which also times every functional path. ``scan_en``'s rise and
fall are timed by an own check (``check-scan-enable``) into each scan chain from
that chain's own shift clock (Port budgets).

* Every flop is a scan flop, on eight chains from ``scan_in[c]`` to
  ``scan_out[c]``. Chain 7 holds the ``adc_clk`` registers and chains 0 to 6
  share the ``clk`` registers. Each chain holds registers of one clock only, so
  there are no lockup latches, and each clock shifts from its own port.
* In run sixteenth-pass the chains are 1,077 flops long (chains 0 and 3),
  1,078 (1, 2, 4, 5 and 6) and 218 (7). On the final netlist every chain
  shifted 2,292 cycles at 25 MHz with no mismatch and no unknown bit.
* Clock gates take ``scan_en`` on SCE, so they are open during shift.
* In functional operation the chip must hold ``test_mode``, ``scan_en`` and
  ``mbist_en`` low.
* In functional mode each ``scan_out`` follows the last flop of its chain, a
  data register that can be unknown in a four-state simulation. The four-state
  check of run sixteenth-pass watched only ``reg_ack``, ``irq``, ``mbist_done``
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
* In run sixteenth-pass ``mbist_done`` rose 18,438 ``clk`` cycles after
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
``dfs_detector.sdc``        constraints of mode mbist             flat timing, the block's own constraints
=========================== ===================================== =========================================

The abstract of run sixteenth-pass was read back against the final database.
Its L, its obstructions (OVERLAP and the seven routing layers, none in the
notch), its 131 signal pins and its ten TopMetal2 taps all match.

Timing models
~~~~~~~~~~~~~

* Each model is written by an OpenROAD run that loads only its own corner, for
  the standard cells and the SRAMs, in mode ``mbist`` with clocks propagated.
* ``test_mode`` and ``scan_en`` are held low, so there are no shift or capture
  arcs. ``mbist_en`` is free, and its setup and hold arcs against ``clk`` are
  in the models.
* The clock ports are undriven in the models. The clock arcs count from the
  clock pin through the block's own tree, and each clock port has min and max
  clock-tree-path arcs. The chip adds its own driver and tree.
* The setup and hold values of the models include the block's own 5% on-chip
  variation. The chip applies its own derates to the delay arcs only.
* Output arcs are tables over the load, and the SDC's loads are not in them.
* The Liberty area is not the area of the L. The outline is taken from the
  abstract.

In run sixteenth-pass each model was timed against the block at its own
corner, port group by port group (sample bus, register inputs, ``tx_active``,
register outputs and ``irq``, both checks of each). Every group agreed within
0.001 ns, against tolerances of 0.020 to 0.060 ns.

Parasitics
~~~~~~~~~~

The final report extracts the routed wires once with the kit's OpenRCX rules
and cut resistances, as sign-off does, and scales the capacitance of that one
extraction by 1.12 for the slow corner and 0.88 for the fast one, since the
rules hold a single nominal model. Each model is timed with its own set, and
both sets are handed off. In run sixteenth-pass the two sets hold 915.8 pF
and 719.5 pF of wire capacitance, the figures of the sign-off command's own
extraction at the two corners.

Constraints
~~~~~~~~~~~

``dfs_detector.sdc`` is mode ``mbist`` as the flow reads it for the timing
models (clock ports undriven), written back by OpenSTA with every name resolved
and with no procedures. It holds the clocks, their uncertainty, the case
analysis (``scan_en`` and ``test_mode`` at 0), the drivers and loads, the
derates, the port budgets and the crossing exceptions. The port budgets count
from a register clock pin near the mean clock arrival (``-reference_pin``), and
the exceptions name pins inside the block, so the file applies to the block's
netlist with its SPEF. It times every path of mode ``func`` and the paths from
``mbist_en`` besides. The shift mode is not handed off, since no model covers
it.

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
