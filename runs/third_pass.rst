third-pass: make signoff from a clean checkout
==============================================

The repository at commit 0ae52ac was cloned into an empty folder and
``make flow-layout`` built the layout from synthesis to GDS with eight threads
(about 80 minutes, 23 of them in detailed routing and 25 in the ECO stage). The
checkout was then brought to commit 2967b43, which changes only the Makefile,
the own checks and the pending list, and ``make signoff`` ran there: every flow
stage was skipped as unchanged, then the sign-off command ran with every check,
then the own checks.

Flow figures
------------

From the flow's final report, which extracts as sign-off does::

  scene   setup WNS  setup TNS   hold WNS   hold TNS
  slow        0.000      0.000      0.000      0.000
  fast        0.000      0.000     -0.059     -0.059
    slow setup   0.074  u_search.sum_q[156]$_DFF_PN0_/D
    fast hold   -0.059  u_regs.g_type[1].thresholds_q[4]$_DFF_PN0_/SCD
  clk register arrival  slow 1.737 to 2.545 ns (mean 2.196, spread 0.808)
  macro clock lead 0.56 to 0.67 ns at slow (all ten macros inside 0.5 to 0.8)
  cells 74198 (1179754 um2, 183 antenna diodes), macros 1009153 um2
  L core 4251754 um2, utilization (cells + macros) / core 51.5%
  global route overflow 0, router violations 0, antenna violations 0

Before the ECO the same extraction read -0.996 ns and -65.8 ns of TNS at the
slow corner, at the search sums. The ECO's repairs (9 buffers for slew and
capacitance, 48 cells resized for setup, 2 hold buffers) brought setup to
+0.074 ns.

Sign-off
--------

The verdict was ``SIGNOFF FAIL dfs_detector (not signed off): 22 passed;
failed: routing, drc, lvs, parasitics, slack, clocks, electrical, record``.
The pending list then held the second pass's rows, so the misses below were not
yet listed. The whole command took 3 hours 20 minutes, DRC alone 12,154 s.
Power at the workload was 68.7 mW (clock 24.7 mW, macros 13.8 mW), about twice
the plan's 35 mW estimate.

Passed: lock, design, size, structure, bench, coverage, mutants, gatesim (final
netlist too), rtl, equiv, crossings, placement, macros, grid, antenna, power,
ir, corners, constrained, exceptions, sdc. Static drop was 0.35% on VDD and
0.38% on VSS (4.6 mV worst) against 1.6%. The misses::

  FAIL  routing   opens: 275 of 74486 signal nets open: clk (wire24381/A ... does not reach port clk),
                  macro_clock_feed_log_lo, ...; Min_Area on Metal2 161, Metal3 266, Metal4 53, Metal5 23;
                  Metal_Spacing on Metal2 5, Metal3 4
  FAIL  lvs       opens: 275 opens: macro_clock_feed_log_lo is in 2 pieces, ...
  FAIL  parasitics 275 of 74293 loaded nets have no or partial parasitics (unrouted or open?): clknet_...
  FAIL  slack     hold/func/fast_1p32V_m40C: -0.06205 ns, u_fft.bin_im[14] to u_regs.g_type[1].thresholds_q[4]/SCD; 1 of 15444
  FAIL  electrical slew/func/slow: 6 pins over; worst u_log.u_sram_hi.u_macro/A_DIN[17] 0.8989 ns (at most 0.5952)
                  capacitance/func/slow: 2 pins over; worst u_search.prefix_q[121]/Q 319.3 fF (at most 300)
                  port_buffers: mbist_en meets logic with no buffer or pad between
  FAIL  clocks    slew/func/typ_1p20V_25C: 150.51 ps (at most 150), u_log.write_word1_q[14]/CLK; 1 of 7254 pins over
  FAIL  drc       M2.b 4, M3.b 3, M2.d 161, M3.d 266 and more (the same clock nets); density not checked
  ERROR record    runs/signoff.csv has no row for dfs_detector: run once with --record, and commit it

Diagnosis
---------

Every open net carries the clock rule of double width and spacing: 354 of the
648 such nets were rerouted by the ECO stage's detailed route on top of the
routed database (645 nets changed in all, against 142 whose pins the ECO
touched), and 275 of them came out open. The first detailed route had left them
whole. The Min_Area and spacing markers lie on the same nets. The setup figure
of sign-off (+0.075 ns) therefore times those nets without wires, and is not a
result.

The hold miss is a scan input whose hold buffer the ECO placed on an unwired
net. The SRAM DIN slews are on the log's port A inputs behind hold delay cells.
The mbist_en port lost its input buffer to the ECO's setup repair, which may
remove buffers. The one slow clock pin at typical (150.5 ps) and the own
clock-slew check's 0.233 ns at slow sit behind one register-block clock gate of
drive 1, whose subtree root the tree builder placed away from it.

Own checks
----------

================== ===========================================================
Check              Result
================== ===========================================================
check-scan         pass, chains of 1,005 (0 to 5), 1,006 and 218 shift exactly
check-mbist        pass, done after 18,438 cycles, no fail
check-xprop        pass, no control output unknown after reset
check-em           pass, worst 0.719 of the limit (VDD Metal1 rail), worst via
                   TopVia2 0.216, worst net VDD
check-clock-width  pass, 639 nets above the leaves, all at double width
check-utilization  pass, 51.48% against 53%
check-clock-slew   fail, 0.233 ns at slow against 0.2, and 274 open clock nets
                   without parasitics
================== ===========================================================

``make signoff`` gave ``own checks: 3 passed, 1 failed`` (checks, checks-bad
and check-own-bad passed, check-own failed on the clock slew), then built the
hand-off views.

Fix that followed
-----------------

The ECO stage now reads the extracted parasitics of the first detailed route
onto the global-routed database that route started from, repairs there (without
removing buffers), and routes the block once in full, so that no route is laid
over another. It was tried on this run's databases (run eco-preroute, ``eco_preroute.rst``).
