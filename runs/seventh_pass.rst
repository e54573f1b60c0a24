seventh-pass: make signoff from a clean checkout, release 1.0
=============================================================

Commit 849dfbe was built by ``make signoff`` in a fresh clone with an empty
``build/``, on eight threads, from synthesis to the hand-off views. The
checkout was moved forward three times during the run, each time before the
first stage that the newer commit changed: to 68716df before the ECO (named
buffers, clock-net siblings), to 77d4e65 before the antenna stage, and to
ca6dfe0 before sign-off (pending list). Between 849dfbe and the final commit
9d861c8 only the ECO, the antenna stage, the clock-width check, the pending
list and the notes changed, so every stage ran once, with the scripts of
9d861c8. The flow took about 2 h 10 min, 49 min of it in the first detailed
route.

Flow figures (``reports/final_summary.txt``)::

  10 clock gates cloned across u_log.u_sram_hi, 293 leaf splits by a sibling
  258 clock buffers moved off crowded rails; 42 rail windows over 4 units after legalizing (192 without the step)
  ECO: 7 clock nets split by a sibling (0.182 to 0.251 ns at slow on the first route), 21 drivers upsized, 2 buffers added
  clk register arrival  slow 1.966 to 2.809 ns (mean 2.380, spread 0.843)
  cells 73287 (1188697 um2, 228 antenna diodes), macros 1009153 um2
  L core 4116774 um2, utilization (cells + macros) / core 53.4%
  global route overflow 0, router violations 0, antenna violations 0

Sign-off: ``SIGNOFF OPEN dfs_detector (not signed off): 29 passed; open:
record``. ``runs/signoff.csv`` did not exist yet, which is the only item open.
Setup +0.094 ns at slow (``u_search.prefix_q[126]``), hold +0.065 ns at fast,
DRC main deck 0 markers, LVS pass, electrical 28 of 28, clock pins at typical
49.9 ps at worst, IR 0.373% (4.47 mV), power 71.7 mW (27.8 mW clock).

Own checks, all passed::

  SCAN PASS     chains 1005 x 6, 1006, 218: mismatches 0, unknown 0
  MBIST PASS    cycles=18438 mbist_done=1 mbist_fail=0
  XPROP PASS
  EM PASS       worst VSS Metal1 rail 0.543 at (422.94 899.64), dense band
  CLOCK WIDTH PASS  949 nets, 0 narrower away from the pins, tapers at most 2.10 um
  UTILIZATION PASS  53.39%
  CLOCK SLEW PASS   worst 0.186 ns at slow, clock_split_buffer_15/A

Every bad input of the own checks was caught, and the hand-off views were built
and read back. ``runs/signoff.csv`` was then written by ``signoff run
--record`` from this layout (``SIGNOFF PASS dfs_detector: 29 passed``), and the
release run on it gave::

  SIGNOFF PASS dfs_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
  note: the kit's extra rules were not run: this is a release of over 10,000 cells

``make signoff`` was then run again in the same checkout at commit 958b082,
every stage skipped as its inputs were unchanged: ``SIGNOFF PASS dfs_detector:
30 passed``, ``own checks: 7 passed, 0 failed``, exit status 0.

Exit-criteria figures
---------------------

EM at 1.25 times the peak current against 70% of half the LEF DC limit, worst
of each kind (own check). The dense band lies within 360 um of each face of the
inner corner::

  net  layer      shape      ratio   x um      y um     dense band
  VSS  Metal1     rail       0.543    422.94    899.64  yes
  VDD  Metal1     rail       0.538    296.16   1515.78  no
  VSS  Metal5     strap      0.373   1280.72     44.70  yes
  VSS  TopMetal1  strap      0.068     95.04    505.91  no
  VDD  TopMetal2  strap      0.061   1245.95     57.80  yes
  VSS  TopVia2    via array  0.219   2457.04      2.77  no
  VDD  TopVia1    via array  0.119     55.04    529.02  no
  VDD  Via1-Via4  via array  0.101   2535.04    359.10  no

The worst net is VSS (0.543). Static drop is 4.47 mV on VDD at (2727.84,
359.10) and 4.46 mV on VSS at (2406.96, 401.07), 0.373% of the supply. The drop
maps are ``seventh_pass_vdd_drop.png`` and ``seventh_pass_vss_drop.png``. Clock
nets above the leaves are at double width everywhere away from the pins.

Clock tree (``make report-clock-tree`` on the final layout)::

  slow  clk      7036 registers  mean 2.380  min 1.966  max 2.809  spread 0.843 ns
        gated 2.413 (4187 registers behind 141 gates, spread 0.843), ungated 2.331 (2849, spread 0.369)
        macro lead 0.599 to 0.799 ns over 10 macros
  slow  adc_clk   218 registers  mean 0.598  min 0.539  max 0.689  spread 0.150 ns
  fast  clk      7036 registers  mean 1.065  min 0.873  max 1.242  spread 0.368 ns
  fast  adc_clk   218 registers  mean 0.281  min 0.243  max 0.328  spread 0.086 ns
  hold cells 1050, none on clock nets

The spread at slow lies behind the clock gates; the ungated registers spread
by 0.369 ns. It grew from 0.686 ns in run fifth-pass. Between the two runs the
cloned gates moved to their own registers, the clock buffers were spread over
the rails and the ECO added clock-net siblings; which of these moved the gated
branches was not traced. Setup and hold both pass with it.

Before and after
----------------

=============================== ============== ==============
Figure                          fifth-pass     seventh-pass
=============================== ============== ==============
sign-off verdict                FAIL           OPEN (record)
setup at slow                   +0.055 ns      +0.094 ns
hold                            +0.083 ns      +0.065 ns
clk spread at slow (final)      0.686 ns       0.843 ns
worst clock pin at typical      369.4 ps       49.9 ps
worst pin slew (electrical)     2.843 ns       passes
antenna violations              1              0
own clock-path slew, worst      0.632 ns       0.186 ns
EM, worst                       1.072          0.543
clock-net width                 fail, 2.80 um  pass
utilization of the L            53.43%         53.39%
power at the workload           71.7 mW        71.7 mW
=============================== ============== ==============

Not run: the kit's extra DRC rules, left out of the configuration as the
release bar does above 10,000 cells.

Weaknesses
----------

* The ECO's sibling buffer stands at the centre of the loads it takes, so the
  parent net gains a wire to it. In run sixth-pass that gave 0.211 ns at one
  sibling's input against the SDC's 0.2 ns. Here the worst clock-path slew is
  0.186 ns, 14 ps inside the limit, and a later layout can miss again.
* The flow's final report reads hold 13 ps lower than the sign-off command
  (+0.052 against +0.065 ns at fast). The difference was not traced.
* The run was not one checkout from start to end; see above for the commits
  and the stages that each one changed.
