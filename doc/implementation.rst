Implementation flow
===================

ORFS does the synthesis only. Every later stage is an OpenROAD Tcl script in
``flow/`` that reads the previous database, finds its objects by query (masters,
name patterns, ports) and writes a new one. The numbers and names that the
stages share are kept in ``flow/settings.tcl``.

========================= ================================ ==========================
Make target               Script                           Database
========================= ================================ ==========================
``flow-synth``            ORFS ``make synth``              ``synth.v``
``flow-floorplan``        ``floorplan.tcl``                ``2_floorplan.odb``
``flow-scan``             ``scan_replace.tcl``             ``3_scan.odb``
``flow-pdn``              ``pdn.tcl``                      ``4_pdn.odb``
``flow-place``            ``global_place.tcl``             ``5_gplace.odb``
``flow-stitch``           ``scan_stitch.tcl``              ``6_stitch.odb``
``flow-detail``           ``detail_place.tcl``             ``7_placed.odb``
``flow-cts``              ``clock_tree.tcl``               ``8_cts.odb``
``flow-groute``           ``global_route.tcl``             ``9_groute.odb``
``flow-route``            ``detail_route.tcl``             ``10_route.odb``
``flow-extract``          ``extract.tcl``                  SPEF of the first route
``flow-eco``              ``eco.tcl``                      ``11_eco.odb``
``flow-antenna``          ``antenna.tcl``                  ``12_antenna.odb``
``flow-final``            ``finish.tcl``                   ``final.odb``, ``final.v``
``flow-gds``              ``stream.tcl``                   ``final.gds``
``flow-report``           ``report.tcl``                   SPEF, reports
``flow-power``            ``power.tcl``                    reports only
``handoff``               ``handoff.tcl``                  hand-off views
``flow-check``            ``check.tcl`` in each mode       reports only
``flow-fpcheck``          ``check_floorplan.tcl``          reports only
========================= ================================ ==========================

Results go to ``build/dfs_detector``. A stage is skipped when the content of its
inputs (scripts, upstream database, constraints, RTL and the flow settings given
in the environment) hashes as at its last success. Dates play no part, so a
fresh checkout with a kept build folder reruns nothing. ``FLOW_THREADS``
(default 8) pins the thread count of every tool, so runs repeat.

Every timing stage, the final report and the hand-off views read mode
``mbist`` (``FLOW_MODE``). It holds ``scan_en`` and ``test_mode`` at 0 and
leaves ``mbist_en`` free, so it times every functional path and also the paths
from ``mbist_en``, which ``func`` holds at 0. The power stage reads ``func``.
The ``shift`` paths from ``scan_en`` are not repaired by the flow and are met
without it (run test-mode-trial).

Stages
------

* The die and the core are six-corner polygons. OpenROAD takes them in
  ``initialize_floorplan``, cuts the rows to the L and blocks the notch on every
  layer. Macro halos are hard placement blockages with the rows cut under them.
* Scan replacement is an odb script that swaps every flop for its scan twin
  before the grid is built, because ``scan_replace`` fails on IHP once the grid
  exists. Stitching follows a Hilbert curve over the placement, one curve per
  chain, chain 7 for the ``adc_clk`` registers. A synchronizer's first stage is
  found by tracing its D input, since synthesis renames the flop bits.
* pdngen's ring does not follow the notch, so the TopMetal1 and TopMetal2 ring,
  the straps and the tap trunks are drawn by ``pdn.tcl``, and a second pdngen
  pass over the existing shapes places the vias. pdngen draws the followpins and
  the Metal5 grids over the macros.
* Global placement is timing driven, at a target density of at least 0.50. It
  is not routability driven, because the placer reads the notch as congestion.
  At the plan's lower density the placer spread part of ``u_power``'s
  multiplier into the free east end of the south leg, 1.6 mm from its
  registers (run grade-place). After a first placement the
  ``sample_fifo`` cells are moved into a band 150 um deep along the notch's west
  face, where the sample pins are, keeping their order, and held there while the
  rest is placed again. The placer's own regions cannot be used in this OpenROAD
  version (GPL-0304, a region's utilization counted against every fixed cell of
  the core), and the legalizer pushed other cells out of an inclusive region to
  its edges.
* Detailed placement buffers every port that switches, the static test inputs
  included (their case analysis is lifted for it), repairs slew, capacitance,
  fanout and setup on placement parasitics with ideal clocks, and writes the
  placement timing report. No repair of the flow removes buffers, so the port
  buffers stay.
* The clock tree stage builds the ``clk`` tree itself, and only ``adc_clk``
  goes through OpenROAD's tree builder. Every ``clk`` register sits 13 stages
  from the pin: a buffer beside the pin, the root, four hops of at most 500 um
  to each quadrant, an H-tree in each of the three quadrants (cuts 2, 2, 4 and
  4, with a tap buffer on each box of about 183 x 114 um that drives at most
  eight heads), a clock gate or, for ungated registers, a ``buf_2`` head of
  about the gate's delay, a ``buf_8`` drive buffer beside it, and leaves of at
  most eight registers within 150 um. The leaves of one gate go in groups of
  at most seven within 600 um, cut where they lie 100 um or more apart, so
  that registers on the two sides of a macro stay apart, and each further
  group takes a clone of the gate, which latches the same enable on the same
  edge. A leaf or group whose registers lie on both sides of the inner corner
  can have its centre in the notch, and that centre moves to the nearer edge
  of the notch, 10 um inside the L (run floor-area-trial). In release 1.1 the tree builder hung each gate below a leaf and
  balanced ungated registers against the gated subtrees with chains of
  balancing buffers, twelve in series behind the root wire, and gates sat up to
  1.6 ns before their registers (runs grade-baseline and tree-trials). The root
  stands where the paths to the northwest quadrant and to a buffer between the
  two south quadrants are equally long, nearest the pin, which saved about
  0.9 mm on every path against a root at the L's inner corner. The ``adc_clk``
  root moves beside its pin. The wire from each clock pin to its root is
  buffered with ``buf_16`` at most 500 um apart (the tool's own repeater length
  left 1,140 um and 0.210 ns at slow in run ninth-pass). Clock nets over the
  fanout limit, slow leaves and leaves whose sinks span more than 150 um are
  split by position, and every clock buffer but the heads is then sized for
  power, from the leaves up, to the smallest cell whose loads see at most
  0.12 ns at slow on placement parasitics, a net above the leaves longer than
  300 um keeping ``buf_16`` (run tree-sizing). Each macro gets its own clock
  net, driven by a buffer beside its pins and fed from the tap where it lands
  0.5 to 0.8 ns ahead of the earlier of the mean register arrival and its own
  launching registers' arrival at slow. The feed's delay is taken as 0.22 ns
  plus 0.23 ns a millimetre, and feeds over 1 mm are taken last. Clock buffers
  are kept apart on the Metal1 rails: a rail takes at most 16 drive units of
  clock buffers (``buf_2`` to ``buf_16`` count 1, 2, 4 and 8) in half a strap
  pitch, because abutted ``buf_16`` took a VSS rail over its EM limit (run
  fifth-pass). This is done again after the timing repairs. Nets above the
  leaves get a rule of double width and spacing. The constraints are then read
  again with ``clock_tree_built`` set, and slew, setup and hold are repaired at
  both corners, then slew and capacitance once more for the hold cells' loads.
  The stage reports the gating checks with their enables' sources before and
  after the repair, the hold cells, and the registers by stage count.
* Every ``repair_timing -setup`` of the flow is followed by the removal of
  ``rebuffer*`` buffers that stand three or more in series with one load each,
  by name, and a repair of slew and capacitance. At 8.0 ns the repair strung
  such chains (138 buffers after placement, 40 on one path of about 0.12 ns
  each), each step helping some other endpoint a little (run grade-place).
  ``remove_buffers`` is always given names, since with none it strips every
  buffer, the clock tree's too.
* Global route first places antenna diodes (``sg13g2_antennanp``) at the
  SRAMs. The SRAMs' own wiring takes up to about 40% of the antenna ratio, and
  their gates and that wiring are not in the abstract that ``check_antennas``
  reads, which gives only Metal2 figures. ``repair_antennas`` therefore leaves
  such nets over the ratio on the GDS, and a new route moves the faults to
  other nets. Every SRAM input gets a diode in the first row outside its halo,
  facing its pin, unless its driver already stands within 60 um of the pin
  (halo plus 20 um), since a driver's diffusion that Metal1 joins protects the
  gate as well as a diode would. The tie cells of the bit masks and delay pins
  and most macro clock buffers stand there (1,326 of 2,096 inputs on the tree
  database), and a diode on every input would add about 11,400 um2 and take
  the routed utilization out of its band. Every gate that an SRAM output drives
  gets a diode beside it. The diodes are legalized with the rest of the cells,
  and ``reports/9_sram_diodes.txt`` gives their count and their distance from
  the pins they protect.
* Global route then uses layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and
  0.15 above, repairs antennas with diodes, and repairs timing on global-route
  parasitics only where it is short of its margin. It then places decap cells
  (``sg13g2_decap_8`` and ``sg13g2_decap_4``, 35.5 and 17.9 fF from the kit's
  SPICE netlist) in the free rows, so that both detailed routes see them: the
  largest cells that fit in each gap, two sites kept free beside every cell,
  and every second row left without decap for the ECO's cells and the antenna
  diodes. With decap in every row an ECO trial on release 1.1's database found
  no gap for an upsized flop (DPL-0036). ``reports/9_decap.txt`` gives the
  cells, the capacitance and the sites left free in each region of the L.
* The power stage (``make flow-power``, a side target after global route)
  writes the global-routed netlist, runs the locked testbench's workload on it
  in Verilator with cell models generated from the kit's Liberty, and counts
  the toggles of every net over the bench's power window. OpenROAD then reports
  power at typical with that activity and the global-route parasitics, so that
  clock gates count as they switch, and times setup at slow, hold at slow and
  fast, the clock-gating checks and the clock-path slew at slow on the same
  database (``reports/9_power.txt``). The global-route wire capacitance reads
  about 19% above the extracted one (41% on clock nets), so the stage's power
  reads 4% above sign-off's on the same layout (74.6 against 71.7 mW on release
  1.0).
* Detailed routing is followed by up to three rounds of antenna repair.
* The extraction stage extracts the routed wires of the first detailed route
  with the kit's rules and cut resistances, as sign-off does, and scales the
  capacitance by 1.12 for the slow corner and 0.88 for the fast one. It runs in
  a session that writes no database, since extraction drops the router's
  patches.
* The ECO stage reads those parasitics onto the global-routed database that the
  first detailed route started from. That database has none of the first
  route's antenna diodes, and the timer drops every wire of a net whose
  parasitics name a missing cell, so the diodes' pins are read as nodes of
  their nets' wires in a copy of each SPEF: without that, the ``clk`` root net
  read 0.062 ns of slew at slow in the ECO against 0.207 ns on the routed
  database (run ninth-pass), and escaped the repair. A clock net driven by a
  buffer whose loads read over 0.15 ns at slow gets a sibling buffer on the
  same input net, which takes the farther half of the loads, because the tree
  stage's estimate of the nets above the leaves does not tell which of them
  will miss the SDC's 0.2 ns (run upper-nets-trial). The sibling stands halfway
  between the buffer that it relieves and its loads, and a parent smaller than
  ``buf_16`` takes that cell. The margin of 0.05 ns is what the ECO's own route
  moved one untouched net (0.166 to 0.201 ns at slow, run ninth-pass and its
  ECO trial). Each net of a failing setup path at slow that weighs over
  30 fF and whose loads see over 0.5 ns gets a ``buf_8`` beside its driver
  first. Global route read some long nets of the register read paths far
  below their extracted capacitance, and the first route then missed by
  2.057 ns on ``u_regs.reg_rdata`` where global route had met setup, while
  the repair could only resize there (run fourteenth-pass). The stage then
  repairs slew, capacitance, setup and hold against them, then slew and capacitance again behind the new hold cells. A
  driver whose net is still over the capacitance margin, or whose loads on a
  net over 50 fF are still over the slew margin, then takes the next stronger
  cell of its function, or a buffer beside it where there is none, because the
  repair failed to buffer some long nets (RSZ-0075). The stage legalizes only the new and resized cells, and routes
  the block again in full. The repairs at placement work on estimated wires, and a few
  long nets only show once the wires are extracted. A detailed route on top of
  the first one is not used, because it left 275 nets with a non-default rule
  open (run third-pass).
* The antenna stage reads the ECO's routed database. Where a net still breaks
  an antenna ratio, it adds diodes and routes again, up to three rounds. The
  router then works only on the nets that the diodes touched, and the wires of
  every other net stay in place. The ECO's own antenna rounds left one net at a
  ratio of 303 against 200 (run fifth-pass).
* The finish stage adds fill cells, renames
  any cell that shares its name with a net, and writes the database and the
  netlist. ``stream.tcl`` writes the GDS with KLayout from the kit's layouts.
  ``report.tcl`` extracts parasitics as the ECO stage does, writes
  ``final_slow.spef`` and ``final_fast.spef`` and the summary of
  timing, clock arrival, macro clock lead, area and utilization.

Flow report against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the layout of run seventh-pass the final report reads the worst hold at fast
as +0.052 ns and sign-off as +0.065 ns. Both name the same endpoint,
``u_fft.g_fill[1].g_entry[4].entry_re_q[2]`` launched by
``u_filter.branch_im[2]``. The difference lies in the fast SPEF. ``adjust_rc``
scales the extracted capacitance by the ratio of its new factor to the factor it
last applied in the session, and the report stage extracts the fast corner again
in the session that has just scaled the slow one by 1.12. Its fast SPEF thus
holds 0.88 / 1.12 = 0.786 of the extracted capacitance, where sign-off uses
0.88 (585.8 pF against 656.1 pF over all nets). The slow SPEFs of the two sides
are equal. The extraction and ECO stages run the same loop, so their fast SPEFs
carry the same factor, and so do the hand-off model and the clock tree report
at fast, which read ``final_fast.spef``.

We timed the endpoint in one OpenROAD session per variant:

================================================================= ============
Variant                                                           Hold at fast
================================================================= ============
Report stage as it runs (two corners, own SPEF)                   +0.052 ns
One corner                                                        +0.052 ns
Sign-off SPEF                                                     +0.065 ns
Sign-off analysis settings (OCV, removal and gated-clock checks)  +0.052 ns
Liberty read as sign-off does (no named corner)                   +0.052 ns
SPEF read both before and after the SDC                           +0.052 ns
One extraction, scaled by 1.12 and then by 0.88                   +0.065 ns
================================================================= ============

Both sides read the same Liberty files (cells at ``fast_1p32V_m40C``, SRAMs at
``fast_1p32V_m55C``) and the same ``func.sdc`` with its 5% derates, so the mode,
the derating and the number of corners play no part. The lighter wires
shorten every delay of the path:

======================== ============ ==========
Path                     Flow report  Sign-off
======================== ============ ==========
launch clock at CLK      0.975 ns     0.994 ns
clock to Q and wire      0.214 ns     0.221 ns
data arrival             1.189 ns     1.215 ns
capture clock at CLK     1.213 ns     1.228 ns
reconvergence pessimism  -0.008 ns    -0.008 ns
library hold time        0.118 ns     0.120 ns
slack                    +0.052 ns    +0.065 ns
======================== ============ ==========

The data arrives 0.026 ns earlier and the required time falls by only 0.013 ns
(0.015 ns of capture clock, less 0.002 ns of hold time), so the flow's figure
for hold at fast is 0.013 ns low. Sign-off's figure is the one that counts.

The extraction, ECO and report stages now extract once and scale that one
result for each corner, which gave +0.065 ns on the same layout, sign-off's
figure. Releases up to 1.0 were built with the light fast parasitics, so their
ECO repaired hold at fast against wires about 11% lighter than sign-off's, and
their fast timing model came from the same SPEF.

The port delays count from the register that ``at_mean_arrival`` finds nearest
the mean clock arrival when the SDC is read. Up to release 1.1 the report stage
read the SDC before any parasitics, so at fast it chose a register
(``u_fft.g_fill[0].g_entry[7].entry_im_q[12]``) whose clock arrives 0.021 ns
later than that of sign-off's choice (``g_bank[4].u_bank.stage_address_q[6]``).
On run tenth-pass's layout it read setup at fast at ``mbist_done`` as
+3.298 ns against sign-off's +3.278 ns, and other output ports up to 0.05 ns
off at slow. Register endpoints agreed, so the worst slacks did too. The report
and hand-off stages now read the SPEF, then the SDC, then the SPEF again (the
SDC's ``set_load`` only reaches reduced nets on a new read). On the same layout
the report then gives +3.278 ns, and every output port within 0.001 ns of
sign-off at both corners. The hand-off SDC of release 1.1 names
``u_search.search_count[12]`` as its ``clk`` reference, where sign-off at slow
uses ``u_regs.reg_rdata[27]``.

Reproducible GDS
~~~~~~~~~~~~~~~~

Two clean builds of the same flow inputs (runs tenth-pass and eleventh-pass)
gave byte-identical DEF, netlist and abstract, but GDS files that differ in 338
records: the library's and each of the 337 cells' modification and access
dates, written by KLayout with the time of the run. Shapes, cell order, names
and units are the same. The stream stage now runs the platform's merge through
``scripts/flow/stream_gds.py``, which writes the GDS without dates and fails
the stage if the library record carries one, so the same DEF gives the same
bytes (two streams of tenth-pass's DEF compared equal).

The databases (``.odb``) of the two builds are equal through the tree stage
and first differ after global route, in the pin access data of 96 antenna
diodes, which the router's multi-threaded pin access pass orders freely. The
DEF does not carry that data and stays equal, and the SPEF files differ only in
their ``*DATE`` line. The database is not a hand-off view, so this is left as
it is.

Checks
------

``check.tcl`` reads each mode's constraints with an unmatched object as an
error, and fails on anything ``check_setup`` reports, on a path from one clock
to the other (the reset inputs' included) with no maximum delay, on an illegal macro and on an
unconnected supply pin. ``check_floorplan.tcl`` holds the placed design to the
floorplan and scan targets: utilization at placement against its pre-tree
figure, keep-outs, pin sides, macro orientation and position, eight chains with
chain 7 on ``adc_clk``, and the routing layers. ``make flow-fpcheck-bad`` runs it
on the bad inputs in ``tests/cases/fp_bad_*.tcl`` and passes only when each of
them fails the check.
