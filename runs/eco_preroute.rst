eco-preroute: the ECO before the one detailed route
===================================================

The rewritten ECO stage (commit c84f95c) ran in a scratch folder on the
databases of run third-pass: its ``9_groute.odb`` with the parasitics extracted
from its first detailed route. It added or resized 56 cells and routed the
block once in full (0 router violations, one antenna round), then the finish
and stream stages ran. The sign-off command ran on the result with
``--only routing,lvs,parasitics,slack,electrical,clocks``::

  PASS  parasitics   3 of 3 items passed
  PASS  slack        57 of 57 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          11 of 11 items passed
  FAIL  electrical   slew/func/slow: 6 pins over; worst u_log.u_sram_hi.u_macro/A_DIN[17] 0.9001 ns (at most 0.5952)
                     capacitance/func/slow: 2 pins over; worst u_search.prefix_q[121]/Q 317.6 fF (at most 300)
                     port_buffers: mbist_en meets logic with no buffer or pad between
  FAIL  clocks       slew/func/typ_1p20V_25C: 152.19 ps (at most 150), u_log.write_word1_q[14]/CLK

The flow's report of the ECO read setup +0.08 ns at the search sums and hold
+0.06 ns. The layout picture in the README is this run's. DRC, the own checks
and the rest of the command were not run on it, and it is not the product of a
``make signoff``.

Left for the next pass: a buffer between each hold delay cell and the log's
DIN pins, the input buffer of ``mbist_en``, the subtree roots placed beside
their clock gates, and the outline for 53%.
