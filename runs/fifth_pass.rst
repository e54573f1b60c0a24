fifth-pass: cloned clock gates, sibling leaf splits, make signoff from a clean checkout
====================================================================================

Commit 8563dae was built by ``make signoff`` in a fresh clone with an empty
``build/``, from synthesis to the hand-off views, on eight threads. It adds
three steps to the flow of run clock-leaves. A clock gate whose registers lie
on both sides of a macro is cloned and the clone clocks the far side. A wide or
slow leaf is split by a sibling buffer on its parent net. The ECO takes a
driver still over its capacitance margin to the next drive strength. The
configuration now leaves out the kit's extra DRC rules, as the release bar does
above 10,000 cells. The whole run took about 3 h 10 min, 47 min of it in the
first detailed route and 45 min in the ECO.

Flow figures::

  10 clock gates cloned across u_log.u_sram_hi.u_macro, 295 leaf splits by a sibling
  clk register arrival  slow 2.020 to 2.707 ns (mean 2.383, spread 0.686)
  cells 73368 (1190568 um2, 170 antenna diodes), macros 1009153 um2
  L core 4116774 um2, utilization (cells + macros) / core 53.4%
  global route overflow 0, router violations 0, antenna violations 1
  ECO: 19 drivers upsized for capacitance (the 320 fF inverter _158304_ at 277 fF among them)

Sign-off: ``SIGNOFF FAIL dfs_detector (not signed off): 26 passed; failed:
antenna; open: clocks, electrical, record``. Routing, DRC (main deck, 0
markers), LVS, parasitics, slack (setup +0.055 ns, hold +0.083 ns), IR
(0.374%, 4.48 mV), gate-level simulation and the goals pass. Power at the
workload is 71.7 mW, 27.8 mW of it clock. The misses::

  FAIL  antenna     nets: u_search.prefix_q[62] on Metal2 at place32893/A (ratio 303.13, at most 200.00)
  OPEN  electrical  slew/func/slow: u_pulse.record_word1[31]/D 2.843 ns, _227097_/Y 2.84 ns (at most 2.507)
  OPEN  clocks      slew/func/typ: 369.41 ps (at most 150), u_fft.g_fill[0].stamp_mark_q/CLK; 4 of 7254 pins over
  OPEN  record      runs/signoff.csv has no row for dfs_detector

Own checks: scan shift, MBIST and the four-state reset pass on the final
netlist, the hand-off views and their read-back checks pass, and every bad
input is caught. Utilization passes at 53.43%. EM fails at 1.072 of the limit
on a VSS Metal1 rail at (417.66, 771.12), under a group of abutted
``sg13g2_buf_16`` clock buffers in the first row above the upper log macro's
halo. Clock-net width fails on one Metal2 segment of
``u_fft.g_fill[0].g_entry[6].entry_clk``, 2.80 um from its pin, as in
clock-leaves. Clock-path slew fails at slow: the four gates left with one
register each (0.25 to 0.63 ns) and eleven tree buffers at 0.203 to 0.246 ns.

Before and after
----------------

=============================== ============== ==============
Figure                          clock-leaves   fifth-pass
=============================== ============== ==============
setup at slow                   +0.178 ns      +0.055 ns
hold                            +0.046 ns      +0.083 ns
pins over 300 fF                1 (320.3 fF)   0
clk spread at slow              1.790 ns       0.686 ns
own clock-path slew, worst      1.04 ns        0.632 ns
typical clock pins over 150 ps  4 (160.0 ps)   4 (369.4 ps)
clock buffers at the tree stage 3,112          2,789
hold cells at the tree stage    1,096          1,057
cell area, um2                  1,206,518      1,190,568
utilization of the L            53.82%         53.43%
power at the workload           73.6 mW        71.7 mW
=============================== ============== ==============

Diagnosis
---------

* Cloning took the stamp, side, frame, start, input, pulse and record gates
  off their detours round the upper log macro, and the spread fell by
  1.1 ns. Five of the ten originals kept one register each on the near side,
  up to 745 um from the gate, and a drive-1 gate drove that wire (369 ps at
  typical, 0.63 ns at slow). Both halves of a cloned gate now move to the centre
  of their own registers.
* ``_227097_`` (``sg13g2_o21ai_1``) drives ``u_pulse.record_word1[31]`` on the
  far side of the upper log macro, a route of about 1,100 um. The ECO's repair
  failed to buffer it and the capacitance step passed it at 220 fF, under its
  margin. The ECO now also takes drivers whose load slew is over the slew
  margin.
* The ECO's three antenna rounds ended with one net over its ratio. A stage on
  the ECO's routed database now adds diodes and routes only the nets it
  touched; on this run's database it cleared the net in two rounds (19 min),
  with no router violation.
* The sibling splits load their parent nets with one more buffer, and eleven
  of those parents read 0.203 to 0.246 ns at slow against the SDC's 0.2 ns.
  This is not yet fixed.
* The EM hot spot and the clock-wire taper are listed in ``signoff/pending``.
