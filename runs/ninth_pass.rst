ninth-pass: make signoff from a clean checkout on the release 1.1 outline
=========================================================================

Commit 0e90233 was built by ``make signoff`` in a fresh clone with an empty
``build/``, on eight threads, from synthesis to the hand-off views, and the
checkout was not moved during the run. It carries the outline derived from run
eighth-pass (specification, Floorplan: H 1829.5 um, W 2927.0 um, L core
4,016,300 um2), the clock gates and the clock tree of release 1.1. It was meant
as the release run of 1.1. The flow took about 2 h, 38 min of it in the first
detailed route, while run eighth-pass shared the machine.

Flow figures (``reports/final_summary.txt``)::

  clk register arrival  slow 2.494 to 3.364 ns (mean 2.997, spread 0.870)
                        fast 1.136 to 1.463 ns (mean 1.318, spread 0.327)
  cells 73422 (1118641 um2, 232 antenna diodes), fill 422796, macros 1009153 um2
  L core 4016309 um2, utilization (cells + macros) / core 53.0%
  global route overflow 0, router violations 0, antenna violations 0
  ECO: 6 clock nets split by a sibling (0.189 to 0.247 ns at slow on the first route)

The power stage at global route read 49.7 mW (14.5 mW clock, setup +0.078 ns,
hold +0.102 ns at fast).

Sign-off::

  SIGNOFF FAIL dfs_detector (not signed off): 28 passed; failed: electrical, record
  fail slew/func/slow_1p08V_125C: 2 pins over; worst g_bank[4].u_bank.u_sram.u_macro/B_MEN 0.6509 ns (at most 0.5952)
  power_mw=47.504 clock_power_mw=13.040 setup_slack_ns=0.0455 hold_slack_ns=0.0822
  ir_drop_pct=0.307 (3.68 mV)  port_skew_ns=0.233  die_area_um2=5709873

Both power goals pass: 47.5 mW against 54 and 13.0 mW of clock against 15.
``record`` fails because ``runs/signoff.csv`` holds release 1.0.

Own checks: scan shift through every chain, MBIST and the four-state reset
pass on the final netlist, and every bad input is caught. EM passes (worst
0.545, a VDD Metal1 rail at (628.86, 457.38); worst strap Metal5 0.231 at
(2416.31, 45.90); worst via arrays 0.124 at (2175.04, 461.16)), the clock width
passes, and the utilization is 52.98%, inside 52.5 to 53.5%. The clock-path
slew passes at typical and fast and fails at slow.

Two misses stop the release:

* ``electrical``: ``B_MEN`` and ``B_WEN`` of bank 4 share one net driven by a
  ``sg13g2_nor2_1`` 50 um away, 0.651 ns at slow against the SRAM pins'
  0.595 ns. The ECO's search for slew left over after its repairs compared every
  pin with a cell's 2.507 ns and skipped nets under 0.05 pF, so it never looked
  at light nets into a macro.
* The own clock-path slew check: 0.235 ns at slow on ``eco_clock_sibling_0/A``
  and 0.209 ns on ``eco_clock_sibling_4/A``. Each sibling stood at the centre
  of the loads it took, and its parent net, driven by a ``buf_8``, grew from
  182 um at global route to 1,256 um. In run eighth-pass the same happened
  behind a ``buf_16`` (0.267 ns).

The ECO at commit 017de47 searches nets into a macro against 0.595 ns, puts a
sibling halfway between the buffer it relieves and its loads, and gives its
parent ``buf_16``.

ECO trial
---------

The ECO of commit 017de47 was run on this run's global-routed database and
first-route parasitics (eight threads shared with other runs, 58 min), then the
antenna, finish and stream stages, and ``signoff run --only electrical`` on the
result. It found the bank's net (``_225264_  sg13g2_nor2_1  19.7 fF ... slew
0.595 ns: now sg13g2_nor2_2``) among 49 drivers upsized and 5 buffers added, and
the parents of siblings 0 and 4 took ``buf_16``::

  PASS  electrical   28 of 28 items passed

The own clock-path slew check on that layout, with the sign-off command's
parasitics, no longer fails on a sibling, but four pins read just over the limit
at slow (0.176 ns at typical)::

  FAIL: func slow clkbuf_0_clk/A: slew 0.2102 ns over 0.200
  FAIL: func slow ANTENNA_183/A: slew 0.2098 ns over 0.200
  FAIL: func slow clock_split_buffer_62/A: slew 0.2013 ns over 0.200
  FAIL: func slow clock_split_buffer_620/A: slew 0.2001 ns over 0.200

``clkbuf_0_clk`` is the root of the ``clk`` tree, at (1453.0, 946.7), and
its input net comes from the port's own repair buffer ``wire39241``
(``buf_16`` at (1000.3, 258.9)), about 1,140 um of Manhattan distance away,
with a diode beside each of its two loads. The net and its cells are the same
in this run and in the trial, where it read under 0.2 ns and 0.210 ns, so the
ECO's rerouting changed only its wires. The net stands at the limit either way:
a repeater on it, or the root buffer nearer the port, is the next fix. The same ECO run on run eighth-pass's database stopped
after three antenna rounds left one violation, in ``extract_parasitics`` with
an OpenROAD error (``Invalid method`` on a technology layer), not traced either.

Not run on this layout: ``signoff run --record`` and ``--release``, since the
run did not pass.

Extra DRC rules
---------------

``make drc-extra`` (the configuration with the kit's extra rules, ``signoff
run --only drc``, four cores beside other runs) on this layout's GDS, the first
routed layout on the release 1.1 outline, ran 862 KLayout rules against the
main deck's 590 in 2 h 38 min::

  PASS  drc          3 of 3 items passed, 9482 s
        note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
        note: density was not checked

No rule gave a marker, so nothing was fixed. The macros are checked as black
boxes and density is not checked, as in the main deck.
