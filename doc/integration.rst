Integration notes
=================

``dfs_detector`` is handed to the chip team as one flat hard block in an L
outline, placed beside the ADC with the ADC in the notch. These notes give what
the chip needs to place, connect, time and test it. Ports, registers and their
function are in the interface specification (*DFS pulse detector interface*),
and limits in the specification (*DFS radar pulse detector*).

Layout figures are taken from a final layout by ``make report-integration``,
one report for each corner. Each table below names the run it comes from. For
now that is run third-pass, the layout of commit 0ae52ac and the last full run.
Note that in that layout 275 clock nets were left open by the ECO route, so
its clock figures are low (see Clock insertion delay).

Outline
-------

The block is a box of width W and height H with W = 1.6 H, less its northeast
quadrant, which is the notch for the ADC. The core is the same L inside the
die, 37.80 um (ten rows) from the north and south faces and 35.04 um (73 sites)
from the east and west faces, the notch faces included. The margin holds the
power ring. The die is the six-corner polygon.

Run third-pass:

======================== ======================= =======================
Corner                   Die (um)                Core (um)
======================== ======================= =======================
southwest                0.00, 0.00              35.04, 37.80
southeast                3081.60, 0.00           3046.56, 37.80
east, below the notch    3081.60, 1016.82        3046.56, 979.02
inner corner             1575.84, 1016.82        1540.80, 979.02
north, beside the notch  1575.84, 1958.04        1540.80, 1920.24
northwest                0.00, 1958.04           35.04, 1920.24
======================== ======================= =======================

========================= =======================================
Figure                    Run third-pass
========================= =======================================
die bounding box          3081.60 x 1958.04 um (6,033,896 um2)
die L                     4,616,645 um2
core box                  3011.52 x 1882.44 um
core L                    4,251,754 um2
notch                     1575.84, 1016.82 to 3081.60, 1958.04
                          (1505.76 x 941.22 um)
========================= =======================================

The specification (Floorplan) takes a smaller outline for the next full pass,
H = 1.853 mm and a die bounding box of 3033.6 x 1927.8 um, so every coordinate
in these notes changes with it.

The abstract has no ORIGIN statement and writes ``FOREIGN dfs_detector 0 0``
without an orientation, so the origin is the southwest corner of the die and
the block is drawn in orientation N. SYMMETRY is not written. Placed in N, the
notch lies to the northeast and the sample pins face east into it. Any other
orientation moves the notch and the pins with it.

Keep-outs and layers
--------------------

Nothing of the block is drawn in the notch on any layer. In run third-pass the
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
up to y = 1016.82 um and the west part above it up to x = 1575.84 um (run
third-pass). The OVERLAP layer carries the same two rectangles, so a tool that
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

Sample bus, run third-pass. 27 pins on the west face of the notch
(x = 1575.84 um), Metal3, pitch 26.46 um:

============ ==== ==== =========== ===========
Port         Pins Dir  From (um)   To (um)
============ ==== ==== =========== ===========
adc_clk      1    in   1143.66     1143.66
adc_i        12   in   1170.12     1461.18
adc_q        12   in   1487.64     1778.70
adc_rst_n    1    in   1805.16     1805.16
adc_valid    1    in   1831.62     1831.62
============ ==== ==== =========== ===========

Register port, run third-pass. 83 pins on the south face (y = 0), Metal2,
pitch 5.76 um:

============ ==== ==== =========== ===========
Port         Pins Dir  From (um)   To (um)
============ ==== ==== =========== ===========
clk          1    in   781.44      781.44
irq          1    out  787.20      787.20
reg_ack      1    out  792.96      792.96
reg_addr     12   in   798.72      862.08
reg_rdata    32   out  867.84      1046.40
reg_req      1    in   1052.16     1052.16
reg_wdata    32   in   1057.92     1236.48
reg_write    1    in   1242.24     1242.24
rst_n        1    in   1248.00     1248.00
tx_active    1    in   1253.76     1253.76
============ ==== ==== =========== ===========

Test, run third-pass. 21 pins on the west face (x = 0), Metal3, pitch
47.88 um:

============ ==== ==== =========== ===========
Port         Pins Dir  From (um)   To (um)
============ ==== ==== =========== ===========
mbist_done   1    out  814.38      814.38
mbist_en     1    in   862.26      862.26
mbist_fail   1    out  910.14      910.14
scan_en      1    in   958.02      958.02
scan_in      8    in   1005.90     1341.06
scan_out     8    out  1388.94     1724.10
test_mode    1    in   1771.98     1771.98
============ ==== ==== =========== ===========

Bits run in index order from the lower coordinate, so ``adc_i[0]`` is at
y = 1170.12 um and ``reg_wdata[31]`` at x = 1236.48 um.

Supply taps
-----------

Supply enters at five TopMetal2 taps per rail, three on the west face and two
on the south face, none on the notch (specification, Supply grid). Each tap is
a pin of 20.00 x 5.54 um on the die edge. The currents are those of the
sign-off IR run, a static analysis at the power of the peak workload (68.7 mW
at 1.2 V, so 57.25 mA per rail). A tap's current is the sum of the currents
leaving its pin shape into the grid. The taps of each rail add up to the rail's
total within 0.03%. No transient analysis was run, so the peak current of a tap
within a cycle is not known.

Run third-pass:

==== ===== ================================= ============ =======
Net  Face  Pin box (um)                      Current (mA) Share
==== ===== ================================= ============ =======
VDD  south 2444.04, 0.00 to 2464.04, 5.54    11.73        20.5%
VDD  south 1240.04, 0.00 to 1260.04, 5.54    9.50         16.6%
VDD  west  0.00, 1543.80 to 5.54, 1563.80    14.03        24.5%
VDD  west  0.00, 865.80 to 5.54, 885.80      12.54        21.9%
VDD  west  0.00, 413.80 to 5.54, 433.80      9.43         16.5%
VSS  south 2485.04, 0.00 to 2505.04, 5.54    12.12        21.2%
VSS  south 1281.04, 0.00 to 1301.04, 5.54    9.80         17.1%
VSS  west  0.00, 1584.80 to 5.54, 1604.80    13.79        24.1%
VSS  west  0.00, 906.80 to 5.54, 926.80      11.83        20.7%
VSS  west  0.00, 454.80 to 5.54, 474.80      9.70         16.9%
==== ===== ================================= ============ =======

The static drop in that run was 0.35% on VDD and 0.38% on VSS (4.6 mV worst),
against the 1.6% of the specification (Budgets), with the taps held at the
ideal supply. The chip's own drop up to the taps adds to it.

Clock insertion delay
---------------------

``clk`` enters at the south face and ``adc_clk`` at the west face of the notch,
and the two are asynchronous. The ``clk`` tree runs north from its pin to the
inner corner and splits there (specification, Clock tree). The delays below run
from the clock pin to the register clock pins in mode ``func``, with the port
undriven as in the timing models, at the middle of the early and late arrival
with the 5% derates. Clock gates and macros are left out. The macros are tapped
0.5 to 0.8 ns ahead of the mean register arrival at the slow corner.

Run third-pass, in ns:

======== ====== ========= ====== ====== ====== ======
Clock    Corner Registers Min    Mean   Max    Spread
======== ====== ========= ====== ====== ====== ======
clk      slow   7,036     1.659  2.118  2.467  0.808
adc_clk  slow   218       0.422  0.456  0.702  0.280
clk      fast   7,036     0.740  0.948  1.107  0.367
adc_clk  fast   218       0.181  0.202  0.302  0.121
======== ====== ========= ====== ====== ====== ======

In that layout 177 of the 2,113 nets of the ``clk`` tree and 11 of the 45 of
the ``adc_clk`` tree have no parasitics, because the ECO route left them open
(sign-off found 275 open clock nets in all). They are timed without their
wires, so the figures are low and are to be taken again from the next full run.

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
* After ``adc_rst_n`` rises samples are taken from the second ``adc_clk`` edge.
* With ``test_mode`` at 1 the reset synchronizers pass the port directly.

Test
----

================ ========= ========= ============ ========= ========== ==========
Mode             clk       adc_clk   test_mode    scan_en   mbist_en   resets
================ ========= ========= ============ ========= ========== ==========
func             115 MHz   40 MHz    0            0         0          in use
shift            25 MHz    25 MHz    1            1                    held high
mbist            115 MHz   40 MHz    0            0         1          in use
================ ========= ========= ============ ========= ========== ==========

* Every flop is a scan flop, on eight chains from ``scan_in[c]`` to
  ``scan_out[c]``. Chain 7 holds the ``adc_clk`` registers and chains 0 to 6
  share the ``clk`` registers. Each chain holds registers of one clock only, so
  there are no lockup latches, and each clock shifts from its own port.
* In run third-pass the chains are 1,005 flops long (0 to 5), 1,006 (6) and 218
  (7), and they shifted exactly on the final netlist.
* Clock gates take ``scan_en`` on SCE, so they are open during shift.
* In functional operation the chip must hold ``test_mode``, ``scan_en`` and
  ``mbist_en`` low. The timing models assume that.
* ``scan_out[0]``, ``scan_out[1]`` and ``scan_out[6]`` are unknown in a
  four-state simulation in functional mode, because those chains end on
  histogram data registers loaded from unwritten macros. A chip-level gate
  simulation should leave them out.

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
* In run third-pass ``mbist_done`` rose 18,438 ``clk`` cycles after
  ``mbist_en`` (about 160 us), in the MBIST check on the final netlist. The
  March takes 3 x 512 x 12 = 18,432 of them.
* ``mbist_done`` stays high while ``mbist_en`` is high. ``mbist_fail`` and the
  per-macro bits of ``MBIST_STATUS`` are sticky until the next run starts.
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

Parasitics
~~~~~~~~~~

The final report extracts the routed wires with the kit's OpenRCX rules and
cut resistances, as sign-off does, and scales the capacitance by 1.12 for the
slow corner and 0.88 for the fast one, since the rules hold a single nominal
model. Each model is timed with its own set, and both sets are handed off.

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
