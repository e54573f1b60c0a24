clock-leaves: wide leaves split, the ECO's capacitance margin raised
====================================================================

The layout of run fourth-pass was rebuilt from the tree stage on with two
changes: a leaf whose sinks span more than 150 um (half perimeter) is split at
once, a buffer fed by a clock gate is never moved off it, and the ECO repairs
capacitance with a margin of 25% in place of 10%. The flow is that of commit
7a7088d less its last step (a gate moving to a far subtree root), which was
added after this run started. The sign-off command ran with every check, from
the same development configuration as fourth-pass (the kit's extra DRC rules
left out), in 20 minutes.

Flow figures::

  slow setup   0.178  u_regs.g_type[6].u_threshold_gate.u_cell/GATE
  fast hold    0.053  g_bank[6].u_bank.u_sram.u_macro/A_ADDR[8]
  clk register arrival  slow 2.027 to 3.817 ns (mean 2.357, spread 1.790)
  cells 73790 (1206518 um2, 181 antenna diodes), macros 1009153 um2
  L core 4116774 um2, utilization (cells + macros) / core 53.8%
  global route overflow 0, router violations 0, antenna violations 0

Sign-off: ``SIGNOFF OPEN dfs_detector (not signed off): 27 passed; open:
clocks, electrical, record``. Routing, DRC (main deck), LVS, parasitics,
slack (+0.178 ns setup, +0.046 ns hold), IR (0.378% and 0.411%, 4.93 mV) and
the goals pass. Power at the workload is 73.6 mW. The misses::

  OPEN  electrical  capacitance/func/slow: 1 pins over; worst _158304_/Y 320.3 fF (at most 300)
  OPEN  clocks      slew/func/typ_1p20V_25C: 159.97 ps (at most 150), u_pulse.pulse_distance_q[14]/CLK; 4 of 7254 pins over
  OPEN  record      runs/signoff.csv has no row for dfs_detector

Own checks (layout): EM passes at 0.759 of the limit (a VSS Metal1 rail at
(334.83, 461.16)). Utilization fails at 53.82% against 53.5%. Clock-net width
fails on one Metal2 segment of ``u_filter.g_branch[3].g_tap[1].coef_clk`` at
0.20 um, 2.80 um from its pin. Clock-path slew fails: the subtree root of
``u_fft.g_fill[0].u_stamp_gate`` at 1.04 ns at slow, three level-3 buffers of
``u_filter.frame_clk`` at 0.31 ns, and four ``u_pulse`` registers at 0.2007 ns.

Before and after
----------------

=============================== ============== ==============
Figure                          fourth-pass    clock-leaves
=============================== ============== ==============
typical clock pins over 150 ps  17 (159.1 ps)  4 (160.0 ps)
pins over 300 fF                2 (313.1 fF)   1 (320.3 fF)
hold cells                      960            1,311
cell area, um2                  1,151,886      1,206,518
utilization of the L            52.49%         53.82%
clk spread at slow              1.439 ns       1.790 ns
power at the workload           69.6 mW        73.6 mW
=============================== ============== ==============

Diagnosis
---------

* The gate ``u_fft.g_fill[0].u_stamp_gate`` sits in the first row above the
  upper log macro's halo. Its subtree root, moved beside it, was legalized
  310 um away below the macro, so the drive-1 gate drives 1,177 um of wire
  (1.04 ns). Keeping the root off the slow-leaf step did not help, since the
  legaliser moved it. The flow now moves such a gate to its root instead; at
  the tree stage (on this run's placement) the gate then stands 24 um from its
  root. That flow has not been routed.
* The registers of ``u_filter.frame_clk`` lie on both sides of the upper log
  macro, and its level-3 nets run round it (0.31 ns at slow). Buffering every
  clock wire over 250 um at the tree stage fixed the length but added 363
  buffers, 0.5 ns of insertion and 1,211 hold cells at the tree stage (1,096
  without it), so it was not kept. A gate
  cloned for each side of the macro is the fix to try next.
* ``_158304_/Y`` was not brought under 300 fF by the ECO's repair at 25%, and
  its cause is not yet known.
* The larger cell area (splits, the ECO's capacitance margin and 1,311 hold
  cells in place of 960) lifted utilization over 53.5%; fourth-pass was at
  52.49%. The outline is kept.
