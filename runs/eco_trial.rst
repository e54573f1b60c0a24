eco-trial: ECO stage on the second pass
=======================================

The ECO stage was tried on the routed database of the second pass
(``10_route.odb``, commit c388fbd) at commit 9b6fee1, in a scratch folder.

Its extraction uses the kit's OpenRCX rules and cut resistances and scales the
capacitance by 1.12 for the slow corner, as sign-off does. Before any repair it
read exactly what sign-off read on the same layout::

  ECO, before repair     slow   setup WNS -1.099   TNS -62.464
  sign-off, setup/func/slow_1p08V_125C: -1.0985 ns ... 164 of 15455 endpoints miss, by 62.46 ns in all

The flow's own report had read -0.557 ns with the platform's nominal
extraction, so the earlier margins were judged against figures about 0.5 ns too
kind.

The repair then inserted 11 buffers for slew, capacitance and fanout, resized 21
cells for setup and added 2 hold buffers, and reported +0.051 ns. After
rerouting the 100 changed nets and extracting again it read worse than before::

  after the ECO, 100 nets rerouted
  slow       -1.312   -151.997      0.000      0.000
  worst: u_search.prefix_q[64] -> fanout29245/X (sg13g2_buf_1) 1.67 ns -> u_search.sum_q[60]

Diagnosis: the nets that the repair changes lose their parasitics in OpenROAD
(EST-0027) and are timed without wires until they are routed, so the repair
judged its own buffers as free. The worst paths of both passes run through
fanout buffers of drive 1 that repair inserted at the clock tree stage, each
driving about 0.3 pF with 1.6 to 2.0 ns of slew, below the kit's 2.5 ns limit
and so left alone by slew repair.

Fix (commit 241b56e): ``sg13g2_buf_1`` is kept out of every repair, and the ECO
repairs setup with a margin of 0.2 ns to cover its unwired nets. The ECO
database of this trial was not used.
