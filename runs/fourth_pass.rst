fourth-pass: the 53% outline
============================

The flow of commit 829e584 built the layout on the outline for 53% (core
H 1852.2 um, W 2963.5 um, die box 3033.6 x 1927.8 um) in the development build
folder, from synthesis to GDS with eight threads. The sign-off command then ran
on it with every check, from a configuration that includes the project's and
sets ``[decks] extra_rules = false`` so that the whole run took 20 minutes. The
kit's extra DRC rules were therefore not run on this layout (the command prints
this). The own checks and the hand-off views followed. This is not a clean
``make signoff``.

Flow figures
------------

From the flow's final report::

  scene   setup WNS  setup TNS   hold WNS   hold TNS
  slow        0.000      0.000      0.000      0.000
  fast        0.000      0.000      0.000      0.000
    slow setup   0.189  u_search.sum_q[171]$_DFF_PN0_/D
    fast hold    0.078  u_log.u_sram_lo.u_macro/A_BIST_DIN[19]
  clk register arrival  slow 1.884 to 3.324 ns (mean 2.270, spread 1.439)
  cells 72377 (1151886 um2, 205 antenna diodes), macros 1009153 um2
  L core 4116774 um2, utilization (cells + macros) / core 52.5%
  global route overflow 0, router violations 0, antenna violations 0

Before the ECO the extraction read -0.449 ns at slow. The ECO added or resized
36 cells and routed once (two antenna rounds).

Sign-off
--------

``SIGNOFF FAIL dfs_detector (not signed off): 22 passed; failed: routing, drc,
lvs, parasitics, slack; open: clocks, electrical, record``. Routing, DRC (590
rules of the main deck, no marker), LVS, parasitics and slack failed only
because their pending rows from the third pass no longer matched a miss. The
rows were removed. The misses that remain::

  OPEN  electrical  capacitance/func/slow: 2 pins over; worst u_search.prefix_q[93]/Q 313.1 fF (at most 300),
                    _158304_/Y 308.4 fF (at most 300)
  OPEN  clocks      slew/func/typ_1p20V_25C: 159.09 ps (at most 150), u_filter.sample_count[1]/CLK; 17 of 7254 pins over
  OPEN  record      runs/signoff.csv has no row for dfs_detector

Setup passes at +0.189 ns (slow) and hold at +0.088 ns (fast) in every mode and
corner, and no scan input misses hold. Static drop is 0.355% (VDD) and 0.399%
(VSS), 4.78 mV worst, against 1.6%. Power at the workload is 69.6 mW. The die
box is 5,848,200 um2 against the specification's 5,870,000 um2 (goal passes).

Own checks
----------

Scan shift, MBIST and four-state reset pass on the final netlist, and each is
caught on its bad input. EM passes at 0.907 of the limit on a VSS Metal1 rail in
the dense band at (1756.48, 461.16), beside the feed buffer of bank 3's macro
clock. Segments inside cell pins, which the check counts but does not judge,
reach 1.041 of the limit on a VDD cell pin at (474.94, 782.95). Clock-net width
passes. Utilization fails at 52.49% against 52.5%. The
clock-path slew check fails at 1.05 ns (slow) at the subtree root of
``u_fft.g_fill[0].u_stamp_gate`` and at 0.31 ns at three level-3 buffers of
``u_filter.frame_clk``. The abstract check and the timing-model check pass at
both corners (every group within 1 ps), and all their bad inputs are caught.

Classes of the earlier misses
-----------------------------

Routing, LVS, parasitics and DRC on the double-width clock nets
  The ECO repairs the global-routed database with the first route's
  parasitics and routes once. No net is open and the main DRC deck has no
  marker (third pass: 275 opens and 510 markers). The ECO form kept is this
  one: a second detailed route over the routed block broke the nets that carry
  the non-default rule, and no ECO on the routed database was needed.

Log DIN slew
  Slew and capacitance are repaired again after hold repair, and the log
  macros' lead is counted from their launching registers, which sit behind a
  clock gate (lead 0.67 and 0.70 ns at slow). No DIN pin is over its limit
  (worst macro input slew 0.51 ns at bank 1's B_ADDR[5], limit 0.595). Hold at
  the macros' inputs, worst of each corner: ADDR +0.155 ns at slow (bank 5),
  A_BIST_DIN +0.088 ns at fast (log word 0); third pass: DIN held by drive-1
  delay cells at 0.90 ns of slew.

Search prefix capacitance
  Still 313 fF (third pass 319 fF). The ECO's margin of 10% was measured on the
  first route, and the final route read 16% more on these nets. The margin is
  now 25%.

mbist_en
  Port buffers are inserted with the case analysis lifted, and no repair
  removes buffers. The port check passes.

Clock slew
  The buffers below each clock gate were moved beside the gate, and the early
  gates were delayed, but the slow-leaf step then moved one gate's subtree root
  back to its sinks (1.05 ns at slow), and leaves whose sinks lie on both sides
  of a macro were legalized to one side (159 ps at typical). Both are changed in
  the flow since (run clock-leaves).

Clock-tree quality
  From the clock-tree report, at slow: ``clk`` spread 1.439 ns, all of the top
  0.77 ns from the 33 registers of the one misplaced gate above (without them
  about 0.69 ns; third pass 0.825 ns); ``adc_clk`` spread 0.040 ns (0.339 ns,
  from the reset synchronizers that the tree stage had moved to the south
  edge). Hold cells fell from 2,421 to 960, since scan chains now keep the
  registers of one clock gate together (before, 1,762 of 2,209 hold cells at the
  tree stage were on scan inputs).

Reset constraints
  The reset inputs are stated as asynchronous (delay at the pin, every path
  bounded by 8.0 ns from the pin). The early run and ``constrained`` read them
  as timed by the maximum delay alone, and the placement workaround is gone.

sample_fifo at the notch
  adc_clk tree 44 to 33 buffers, its wire 10,335 to 6,751 um; sample-bus nets
  from the pins to the FIFO 18,616 to 2,525 um, the longest 1,275 to 256 um
  (third-pass databases against this one).

Scan input hold at fast
  Met: worst fast hold +0.088 ns at a BIST input of the log.
