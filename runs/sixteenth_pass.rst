sixteenth-pass: release 1.4
===========================

Release 1.3's GDS breaks the antenna rule on SRAM input nets, which neither
``check_antennas`` nor the kit's antenna deck shows. The SRAMs' own wiring and
gates are not in the abstract that ``check_antennas`` reads, which carries only
Metal2 figures, and the kit's deck counts a diode or a driver that only a higher
metal joins as protecting the gate from the first metal on. A new route moves
such faults to other nets.

Global route now places an ``sg13g2_antennanp`` in the first row outside the
halo for every SRAM input whose driver stands more than 60 um from the pin, and
one beside every gate that an SRAM output drives (commit 9782945,
implementation notes, Stages). ``make check-antenna-gds`` runs the kit's deck,
edited to count a diode from the metal that joins it, on the final GDS with the
macros' own layout. The RTL is release 1.3's.

``make flow-layout`` ran in the working tree at commit 9782945, eight threads,
on a new build folder. Synthesis, placement and the tree found release 1.3's
inputs and gave its databases. ``make signoff`` then ran in the same working
tree from commit 3a438d9. Its own checks ran with the antenna check of commit
8cd9685, which reads the DEF's components line by line. The antenna deck had
already run on this GDS in the same build folder, and the check reused that
run, since GDS and deck were byte-identical. The check as committed at the
release reads the same report again (0 markers), and its bad case is caught.

Stages
------

==================== ====================================================================
Stage                Result
==================== ====================================================================
synthesis to tree    as in run fifteenth-pass, inputs unchanged
global route         2,096 SRAM inputs: 1,326 with a driver within 60 um (tie cells of
                     the bit masks and delay pins, macro clock buffers), 770 diodes at
                     most 64.5 um from their pins; 192 diodes beside gates on SRAM
                     outputs, at most 25.6 um away. Legalisation moved one cell by
                     22.4 um, 0.1 um on average. Setup -0.436 ns before repair,
                     -0.040 ns after (TNS -0.316 ns); 94 hold cells; 154 repair
                     diodes; overflow 0
detailed route       0 router and 0 antenna violations, 2,385 s
first route timed    setup -0.770 ns, TNS -28.293 ns at slow; hold met
ECO                  71 ``buf_8`` beside drivers of long, slow nets on failing paths,
                     46 drivers upsized and 6 buffers for slew and capacitance, 248
                     cells added or resized; routed again with 0 router and 0
                     antenna violations
final                78,741 cells (1,190,705 um2, 1,177 diodes), 48,249 decap cells
                     (1,599 pF), 274,386 fill; utilization 53.4%
==================== ====================================================================

The flow's final report read setup +0.052 ns at ``u_search.prefix_q[122]`` and
hold +0.092 ns at the log's ``A_ADDR[0]``, both as the sign-off command read
them.

Sign-off
--------

``signoff run`` on this layout, with the pending list empty: ``SIGNOFF PASS
dfs_detector: 30 passed``. The record still held release 1.3 and every figure
stayed within its tolerance. Every mode and corner passes setup and hold:

====== ============ ============ ============
Mode   slow setup   fast hold    typ hold
====== ============ ============ ============
func   +0.052 ns    +0.092 ns    +0.165 ns
shift  +3.578 ns    +0.092 ns    +0.165 ns
mbist  +0.052 ns    +0.092 ns    +0.165 ns
====== ============ ============ ============

================================ =====================================
Figure                           Value
================================ =====================================
power at the workload            46.61 mW, 10.47 mW of it clock
static IR drop                   0.2508% (3.01 mV VDD at (2634.0,
                                 449.3), VSS 2.94 mV)
mean ``clk`` insertion, spread   2.083 ns, 0.383 ns at slow; 0.916 ns at fast
port skew                        0.166 ns
clock-pin slew at typical        79.8 ps
mutants                          100% of the drawn (10 and 12 set aside by rule)
coverage                         lines 99.0%, branches 97.2%
DRC, LVS, antennas, routing      pass, 0 violations
================================ =====================================

With the pending list empty, ``signoff run --record`` (in an output folder of
its own) gave ``SIGNOFF PASS dfs_detector: 29 passed`` and wrote
``runs/signoff.csv``, and ``signoff run --release`` gave ``SIGNOFF PASS
dfs_detector: 30 passed``. Both ran in the same working tree on this build
folder.

Own checks
----------

Own checks, in ``make signoff`` (``checks``, ``checks-bad``, ``check-own``,
``check-own-bad``, ``handoff`` with its two bad cases, ``prove-gating`` with its
bad case, ``bench-taps6``, ``bench-fourstate`` with its bad case): all 12 pass,
each with its bad inputs caught.

* Antennas on the GDS: 0 markers. The strict deck took 26 minutes at six
  threads. The check's bad case, a gate under a Metal1 plate whose diode only
  Metal2 joins, reads 769 against 200.
* Scan shift: chains of 1,077 (0, 3), 1,078 (1, 2, 4, 5, 6) and 218 shift
  exactly on the final netlist. MBIST done after 18,438 cycles with no fail.
  The four-state reset passes.
* EM: worst 0.438 of the derated limit, a VSS Metal1 rail at (496.53,
  1542.24); worst strap Metal5 0.250 at (1280.72, 44.70); worst via arrays
  TopVia2 0.150 at (2457.04, 2.77).
* Clock-net width: 849 nets above the leaves, 98 of them into clock gates, all
  with the rule and no narrow segment away from the pins.
* Utilization of the routed L: 53.44%, inside the band of 52.5 to 53.5%. A
  diode at every SRAM input would have added about 11,400 um2, 0.28 points.
* Clock-path slew: 0.150 ns worst at slow (``clock_drive_buffer_268/A``). The
  32 diodes on macro clock nets are loads of the tree.
* Clock tree: mean ``clk`` insertion 2.083 ns and spread 0.383 ns at slow, no
  balancing buffer, no ECO sibling.
* ``scan_en`` in shift: 7,823 ``clk`` and 218 ``adc_clk`` endpoints, setup
  +17.636 and +19.127 ns at slow, hold +0.557 and +0.593 ns at fast.
* ``mbist_en`` in ``mbist``, on the flow's final parasitics: 37 endpoints,
  setup +1.496 ns at slow, hold +0.200 ns at fast.
* Hand-off views: the abstract reads back, and both timing models agree with
  the block within 1 ps in every port group.

Release 1.3's layout with the new check
---------------------------------------

Release 1.3's layout was built again from commit 97f731f at eight threads, in
a build folder of its own that took this run's databases up to the tree, whose
inputs are the same. The first route and the ECO read as in run fifteenth-pass
(-0.805 ns, 251 cells, 298 diodes), so the GDS is release 1.3's. On it
``check-antenna-gds`` fails:

.. code-block:: text

   FAIL: Ant.b_Metal3 262 against 200, gate at (1466.49, 208.19) in g_bank\[0\].u_bank.u_sram.u_macro
   FAIL: Ant.b_Metal3 258 against 200, gate at (2355.64, 208.19) in g_bank\[2\].u_bank.u_sram.u_macro
   FAIL: Ant.b_Metal3 257 against 200, gate at (1442.53, 208.19) in g_bank\[0\].u_bank.u_sram.u_macro
   FAIL: Ant.b_Metal2 245 against 200, gate at (2324.53, 203.74) in g_bank\[2\].u_bank.u_sram.u_macro
   FAIL: Ant.b_Metal3 240 against 200, gate at (2811.43, 218.40) in g_bank\[3\].u_bank.u_sram.u_macro
   FAIL: Ant.b_Metal4 226 against 200, gate at (1940.64, 205.55) in g_bank\[1\].u_bank.u_sram.u_macro
   FAIL: Ant.b_Metal3 224 against 200, gate at (2798.68, 210.00) in g_bank\[3\].u_bank.u_sram.u_macro
   ANTENNA FAIL: 145 markers on 29 gates, deck 1672 s

Each SRAM input shows as two gates. Beside these seven inputs, six more read
201 to 218 (banks 2, 5 and 7 and the log's upper word), and one clock leaf
buffer (``clock_leaf_buffer_272_1``) exactly 200. Sixteenth-pass has none.

Before and after
----------------

========================= ===================== =====================
Figure                    fifteenth-pass (1.3)  sixteenth-pass (1.4)
========================= ===================== =====================
antenna markers on the    not run               0
GDS (own check)
setup at slow             +0.082 ns             +0.052 ns
hold at fast              +0.073 ns             +0.092 ns
power, clock              46.6 mW, 10.4 mW      46.6 mW, 10.5 mW
cells, routed             1,184,990 um2         1,190,705 um2
antenna diodes            298                   1,177
utilization of the L      53.30%                53.44%
hold cells                515                   522
first route, setup        -0.805 ns             -0.770 ns
========================= ===================== =====================

Not run or not checked
----------------------

* No clean build of the release commit was run. Its flow inputs are those of
  commit 9782945, and the run was made in a working tree, not a clean clone.
* The kit's extra DRC rules ran on this GDS with ``make drc-extra`` after the
  release commit (862 rules, 0 markers, 74 minutes at seven jobs).
* Density was not checked.
* The ECO stage reads every diode pin of the first route's parasitics as a wire
  node, the SRAM diodes too, which stand in its database. Their loads are left
  out of the ECO's timing, not of the final extraction or of sign-off.
* The 125 MHz speed grade was not run.
