fifteenth-pass: release 1.3
===========================

Release 1.2 logged our own transmission as a pulse when ``adc_valid`` paused as
``tx_active`` fell: the transmit mask was timed in ``clk`` cycles from the port,
and the frames that held the samples the ADC still kept were decided after the
guard. The mask now tags the FIFO reads of our own samples, counted in reads, and
the count resets full (commits 64d68a6 and ead4ab3, specification, Decision
timing and the transmit mask; design review D3 and T1 to T4). The change adds
51 registers to ``band_detect``, a clock gate and an input, and nothing else in
the RTL.

``make flow-layout`` ran from a clean clone of commit ead4ab3, eight threads.
``make signoff`` then ran from a clean clone of commit 84cc112 on the same build
folder. That commit differs from ead4ab3 only in documents, so every flow stage
found its inputs unchanged and was kept, and the sign-off command, the own
checks, the hand-off views, the gating proofs and ``bench-taps6`` ran on the
layout. A first attempt from commit 64d68a6 was stopped in detailed routing
when the review's finding T2 changed the RTL again. Its tree stage had read
-0.718 ns after repair on ``u_regs.reg_rdata[12]``, a path through the
coefficient read select, where this run's tree stage was met. Both came from
the same RTL but for one reset value, which shows how far the synthesis moves
the placement.

Stages
------

==================== ====================================================================
Stage                Result
==================== ====================================================================
synthesis            131,275 cells before buffer removal, 7,762 registers; 1,935,448 um2
                     at the floorplan (release 1.2: 1,921,996 um2)
floorplan            245 row pairs, release 1.2's outline, L core 4,116,774 um2
detailed placement   setup -0.08 ns with ideal clocks; no repair chains
clock tree           325 heads, 127 gate clones, 1 centre moved out of the notch;
                     -0.231 ns before repair, met after; 428 hold cells; 279 gating
                     checks, worst +0.500 ns
global route         setup -0.359 ns before repair, met after (+0.10 ns); 87 hold
                     cells; overflow 0
power stage          48.37 mW at global route, 11.67 mW of it clock; worst gating
                     setup +0.470 ns at the new ``u_band.u_own_gate``
detailed route       0 router and 0 antenna violations, 2,161 s
first route timed    setup -0.805 ns, TNS -10.526 ns at slow; hold met
ECO                  56 ``buf_8`` beside drivers of long, slow nets on failing paths,
                     109 cells upsized, 24 buffers for slew and capacitance, 251
                     cells added or resized; routed again with 0 router and 0
                     antenna violations
final                77,785 cells (1,184,990 um2, 298 diodes), 48,454 decap cells
                     (1,606 pF), 275,285 fill; utilization 53.3%
==================== ====================================================================

The flow's final report read setup +0.082 ns at ``u_band.inband_floor_q[30]``
and hold +0.073 ns at the log's ``A_BIST_DIN[15]``, both as the sign-off command
read them.

Sign-off
--------

``signoff run`` on this layout, with the pending list empty: ``SIGNOFF FAIL
dfs_detector: 28 passed; failed: record``. The record still held release 1.2,
and only ``excepted_endpoints`` moved outside its tolerance (294 against 272,
the new registers' reset paths under the reset's maximum delay), so ``make
signoff`` ended with exit status 1 after running every own check. Every mode
and corner passes setup and hold:

====== ============ ============ ============
Mode   slow setup   fast hold    typ hold
====== ============ ============ ============
func   +0.082 ns    +0.073 ns    +0.144 ns
shift  +3.152 ns    +0.073 ns    +0.144 ns
mbist  +0.082 ns    +0.073 ns    +0.144 ns
====== ============ ============ ============

================================ =====================================
Figure                           Value
================================ =====================================
power at the workload            46.57 mW, 10.45 mW of it clock
static IR drop                   0.2648% (3.18 mV)
mean ``clk`` insertion, spread   2.068 ns, 0.391 ns at slow; 0.900 ns at fast
port skew                        0.170 ns
clock-pin slew at typical        78.3 ps
mutants                          100% of the drawn (10 and 12 set aside by rule)
coverage                         lines 99.0%, branches 97.2%
DRC, LVS, antennas, routing      pass, 0 violations
================================ =====================================

With the pending list empty, ``signoff run --record`` (in an output folder of
its own, so that the run's reports stayed) gave ``SIGNOFF PASS dfs_detector:
29 passed`` and wrote ``runs/signoff.csv``, and ``signoff run --release`` gave
``SIGNOFF PASS dfs_detector: 30 passed``. Both ran from the release commit's
working tree on this build folder.

Own checks
----------

Own checks, from commit 84cc112 on this build folder (``checks``,
``checks-bad``, ``check-own``, ``check-own-bad``, ``handoff`` with its two bad
cases, ``prove-gating`` with its bad case, ``bench-taps6``): all 10 pass, each
with its bad inputs caught.

* Scan shift: chains of 1,077 (0, 3), 1,078 (1, 2, 4, 5, 6) and 218 shift
  exactly on the final netlist. MBIST done after 18,438 cycles with no fail.
  The four-state reset passes.
* EM: worst 0.439 of the derated limit, a VSS Metal1 rail at (496.53,
  1542.24); worst strap Metal5 0.250 at (1280.72, 44.70); worst via arrays
  TopVia2 0.150 at (2457.04, 2.77).
* Clock-net width: 849 nets above the leaves, 98 of them into clock gates, all
  with the rule and no narrow segment away from the pins.
* Utilization of the routed L: 53.30%, inside the band of 52.5 to 53.5%. The
  first placement of commit 64d68a6 had 25,000 um2 more cells than release
  1.2's, about 53.7% if it had grown as release 1.2 did, and this run's came
  back to 15,000 um2.
* Clock-path slew: 0.158 ns worst at slow (``clock_drive_buffer_268/A``).
* Clock tree: mean ``clk`` insertion 2.068 ns and spread 0.391 ns at slow, no
  balancing buffer, no ECO sibling.
* ``scan_en`` in shift: 7,823 ``clk`` and 218 ``adc_clk`` endpoints, setup
  +17.535 and +19.064 ns at slow, hold +0.561 and +0.535 ns at fast.
* ``mbist_en`` in ``mbist``, on the flow's final parasitics: 37 endpoints,
  setup +1.435 ns at slow, hold +0.214 ns at fast.
* ``bench-taps6``: ``tx_pause_tb`` at ``TAPS`` 6, seeds 1 and 2, 24
  transmissions each, no record from a transmission, 24 control pulses logged.

Before and after
----------------

========================= ===================== =====================
Figure                    fourteenth-pass (1.2) fifteenth-pass (1.3)
========================= ===================== =====================
setup at slow             +0.170 ns             +0.082 ns
hold at fast              +0.093 ns             +0.073 ns
power, clock              46.3 mW, 10.4 mW      46.6 mW, 10.4 mW
cells, routed             1,173,873 um2         1,184,990 um2
utilization of the L      53.03%                53.3%
hold cells                390                   515
first route, setup        -2.057 ns             -0.805 ns
========================= ===================== =====================

Not run or not checked
----------------------

* No clean build of the release commit was run. It differs from 84cc112 only
  in documents and the record, which no stage reads.
* The kit's extra DRC rules ran on this GDS with ``make drc-extra`` (862 rules,
  0 markers, 73 minutes beside the sign-off runs). Density was not checked.
* The flow's power stage ran at global route (table above). Decap noise and
  coupling into the ADC were not analysed.
* The 125 MHz speed grade was not run. The review found that at 125 MHz the
  tags can outlast the reset ``GUARD`` by up to 7 cycles (design review T1).
* ``tx_pause_tb`` cannot tell a tag count a few reads short of 25 from the
  right one (verification notes). The model's mask check holds the count.
* The integration report's IR run applies 46.5 mW, the power check 46.57 mW;
  the difference was not traced.
