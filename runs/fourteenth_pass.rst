fourteenth-pass: release 1.2
============================

``make signoff`` from a clean clone of commit 0467535, eight threads, in two
parts. The first part ran through the extraction of the first detailed route,
where setup read -2.057 ns on the register read paths and the ECO could only
resize. The ECO stage was changed (commit cc7a3d5), the clone moved to that
commit, and ``make signoff`` went on in the same build folder: every stage up
to the extraction found its inputs unchanged by content and was kept, and the
ECO stage and everything after it ran from cc7a3d5. The sign-off command, the
own checks, the hand-off views and the gating proofs were then run from the
release commit on this build folder (its ``build/`` a link to it). That commit
differs from cc7a3d5 in ``shift.sdc`` (``scan_en`` held at 1 again, which no
flow stage reads), the own check ``check-scan-enable``, documents and the
pending list. A clean build of the release commit would rerun every stage,
because the synthesis stage hashes every SDC, and it was not run.

Stages
------

==================== ====================================================================
Stage                Result
==================== ====================================================================
synthesis            129,807 cells before buffer removal, 7,711 registers; 1,921,996 um2
                     at the floorplan
floorplan            245 row pairs, H 1852.2 um (release 1.0's outline), L core
                     4,116,774 um2
detailed placement   setup -0.41 ns with ideal clocks; no repair chains
clock tree           356 heads, 161 gate clones, 2 centres moved out of the notch;
                     -0.342 ns before repair, met after; 341 hold cells; 312 gating
                     checks, worst +0.685 ns
global route         setup -0.971 ns before repair, met after (+0.10 ns); 49 hold
                     cells; overflow 0; utilization 52.91%
detailed route       0 router and 0 antenna violations, 2,351 s beside other runs
first route timed    setup -2.057 ns at slow, 93 endpoints, all ``u_regs.reg_rdata``
ECO (first, 0467535) resized 18 cells, -0.619 ns and stalled (RSZ-0075 on every
                     buffering attempt); stopped
ECO (cc7a3d5)        108 ``buf_8`` beside drivers of long, slow nets on failing paths,
                     70 drivers upsized and 17 buffers added for capacitance and slew
                     left over, 383 cells added or resized; after the route setup
                     +0.17 ns, hold +0.09 ns, 0 router and 0 antenna violations
final                77,181 cells (1,173,873 um2, 304 diodes), 49,186 decap cells
                     (1,633 pF), 275,612 fill; utilization 53.0%
==================== ====================================================================

The worst read path on the first route::

     6    0.160    0.821    0.958    3.121 v u_regs.select_type_q[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1    0.207    1.305    1.057    5.132 ^ _208342_/Y (sg13g2_nand2_1)
     1    0.075    1.485    1.482    7.701 ^ _208361_/Y (sg13g2_nor3_1)
     1    0.123    1.861    1.789   10.564 ^ _208472_/Y (sg13g2_o21ai_1)
                                    -2.057   slack (VIOLATED)

Global route had read +0.10 ns after its repair, so the repairs never saw these
nets. Drive-1 cells drove 75 to 207 fF at up to 1.86 ns of slew. The ECO's
repair resized 18 cells and stalled at -0.619 ns, since every attempt to buffer
failed (RSZ-0075). The ECO now puts a ``buf_8`` beside the driver of every net of
a failing path over 30 fF whose loads see over 0.5 ns (108 nets here) before its
repair. The parasitics of the split nets are only right once routed again, so the
repair works on stale figures there, but the route that follows gave +0.17 ns.

Sign-off
--------

``signoff run`` from the release commit on this layout, with ``record`` open
on the pending list: ``SIGNOFF OPEN dfs_detector: 29 passed; open: record``.
Every mode and corner passes setup and hold:

====== ============ ============ ============
Mode   slow setup   fast hold    typ hold
====== ============ ============ ============
func   +0.170 ns    +0.093 ns    +0.154 ns
shift  +4.988 ns    +0.093 ns    +0.154 ns
mbist  +0.170 ns    +0.093 ns    +0.154 ns
====== ============ ============ ============

================================ =====================================
Figure                           Value
================================ =====================================
power at the workload            46.31 mW, 10.42 mW of it clock
static IR drop                   0.2705% (3.25 mV)
mean ``clk`` insertion, spread   2.059 ns, 0.302 ns at slow; 0.894 ns at fast
port skew                        0.133 ns
clock-pin slew at typical        80.6 ps
mutants                          100% of the drawn (10 and 11 set aside by rule)
coverage                         lines 99.0%, branches 97.1%
DRC, LVS, antennas, routing      pass, 0 violations
================================ =====================================

With the pending list emptied, ``signoff run --record`` gave ``SIGNOFF PASS
dfs_detector: 29 passed`` and wrote ``runs/signoff.csv``, and ``signoff run
--release`` gave ``SIGNOFF PASS dfs_detector: 30 passed``.

Own checks
----------

Own checks, from the release commit on this build folder (``checks``,
``checks-bad``, ``check-own``, ``check-own-bad``, ``handoff`` with its two bad
cases, ``prove-gating`` with its bad case): all pass, each with its bad inputs
caught.

* Scan shift: chains of 1,070 (0, 1, 3, 5), 1,071 (2, 4, 6) and 218 shift
  exactly on the final netlist. MBIST done after 18,438 cycles with no fail.
  The four-state reset passes.
* EM: worst 0.421 of the derated limit, a VDD Metal1 rail at (1977.80,
  797.58); worst strap Metal5 0.253 at (1280.72, 44.70); worst via arrays
  TopVia2 0.150 at (2457.04, 2.77).
* Clock-net width: 902 nets above the leaves, 97 of them into clock gates, all
  with the rule and no narrow segment away from the pins. The new bad case
  narrowed ``clock_tap_buffer_85_net``, which feeds gates, and was caught.
* Utilization of the routed L: 53.03%.
* Clock-path slew: 0.140 ns worst at slow (``clock_drive_buffer_215/A``).
* Clock tree: mean ``clk`` insertion 2.059 ns and spread 0.302 ns at slow, no
  balancing buffer, no ECO sibling.
* ``scan_en`` in shift: 7,805 ``clk`` and 218 ``adc_clk`` endpoints, setup
  +17.471 and +18.833 ns at slow, hold +0.538 and +0.582 ns at fast. Its first
  version stopped on the final layout, since OpenSTA refuses to unset an input
  delay with a reference pin; it adds the ``adc_clk`` budget beside the
  constraints' one since commit 62e45fe.
* ``mbist_en`` in ``mbist``, on the flow's final parasitics: 37 endpoints,
  setup +1.493 ns at slow, hold +0.196 ns at fast.
* Gating proofs: nine proved, the broken bank enable caught.

What was not run
----------------

* The kit's extra DRC rules (``make drc-extra``, about three hours) and the
  density checks.
* The flow's power stage at global route (``make flow-power``).
* A second clean build of the release commit.
