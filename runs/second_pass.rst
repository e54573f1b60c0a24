second-pass: rerun from the clock tree with the name fix
=========================================================

The layout was rerun from the placed database with the split buffers named apart
from their nets, hold margin 0.15 ns, slew and capacitance margins of 40% and
20%, and leaves split for slew only where they drive sinks. The sign-off command
was not rerun on this layout, so ``signoff/pending`` still gives the first
pass's figures.

From the flow's final report, extracted with one set of parasitics::

  scene   setup WNS  setup TNS   hold WNS   hold TNS
  slow       -0.557     -8.759      0.000      0.000
  fast        0.000      0.000      0.000      0.000
  worst endpoints:
    slow setup  -0.557  u_search.sum_q[130]$_DFF_PN0_/D

Global route overflow 0, detailed route violations 0, antenna violations 0,
cells 1,167,610 um2, routed utilization of the L 51.2%, macro clock lead 0.51 to
0.80 ns at slow.

Diagnosis: the launching branch of the search sums arrives about 0.5 ns after
the capturing branch (four delay buffers from the tree builder and one more
level from the split), and a drive-1 fanout buffer on the path takes 1.57 ns
once extracted. Global route had shown the path met.

A constraint fault was also found. The reset inputs have an 8.0 ns maximum delay
with ``-ignore_clock_latency``, but their input delay counts from the mean
register arrival, so the tree's insertion delay (about 2.7 ns at slow) comes off
the bound. The tree stage works round it by placing the reset synchronizers
beside the ``rst_n`` pin (+0.22 ns). The bound of the reset inputs needs to be
written so that it does not subtract the latency.

Sign-off on the second pass
---------------------------

The sign-off command then ran on this layout with every check but lock, design,
bench, coverage, mutants, size and the project group (``--only``, so its verdict
was PARTIAL), at commit c388fbd. The name fix worked: rtl, structure, equiv,
power, ir, gatesim on the final netlist and parasitics passed, and so did
placement, macros, grid, routing, antenna, corners, sdc, constrained,
exceptions and LVS. Hold passed at every corner. The misses were these::

  FAIL  slack     setup/func/slow_1p08V_125C: -1.0985 ns, u_search.prefix_q[90] to u_search.sum_q[130]; 164 of 15455 endpoints miss, by 62.46 ns in all
  OPEN  electrical slew/func/slow: 11 pins over; worst u_log.u_sram_hi.u_macro/A_DIN[20] 0.8372 ns (at most 0.5952)
        capacitance/func/slow: 7 pins over; worst fanout28874/X 359 fF (at most 300)
  OPEN  clocks    slew/func/typ_1p20V_25C: 155.44 ps (at most 150), u_log.write_word1_q[12]/CLK; 3 of 7254 pins over
  OPEN  crossings unlisted/func: u_fifo.rd_bin_q[3] (clk) to u_fifo.u_rd_gray_sync.stage_q[3] (adc_clk)
        other/rst_n: matches no crossing that an earlier entry has not taken
  drc   back-end TM2.bR 1 marker (as in the first pass); front-end, wells and the
        extra decks 0, 1, 2, 3 and 5 clean; extra deck 4 stopped unfinished after 2.5 hours

The sign-off setup figure is 0.54 ns worse than the flow's, because the flow
extracted with the platform's nominal rules and sign-off scales capacitance by
1.12 at the slow corner. The worst path runs through a drive-1 fanout buffer
(fanout28874, 1.57 ns). The SRAM DIN slews are on the log's port A inputs,
behind hold delay cells. The three slow clock pins share one leaf whose buffer
the tree builder left 330 um from its sinks, beside the log macro. Synthesis
keeps the FIFO read pointer's top bit in the binary count's register, whose name
the crossing list did not hold, and the shift-mode reset entry found nothing,
since the resets are timed as synchronous inputs in that mode.

Fixes that followed (commits 9b6fee1 to 0ae52ac): an ECO stage on the routed
database with sign-off's corner scaling, the drive-1 buffer kept out of every
repair, slow leaf buffers moved to their sinks, the clock roots placed at their
pins, TopMetal shapes kept 5.5 um apart, the crossing list mended, and a clock
path slew limit of 0.2 ns in the constraints.
