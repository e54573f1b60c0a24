hold-probe: hold cells and repair buffers on the ninth-pass layout
==================================================================

How many of the hold cells and repair buffers of run ninth-pass's final
database could go, and what they draw. OpenSTA in OpenROAD on
``final.odb`` with ``final_slow.spef`` and ``final_fast.spef``, mode ``func``,
one corner per session, three threads. Removals were made in memory only and
timed with the changed nets on placement estimates (no reroute, no
extraction). Power is sign-off's per instance at the workload
(``power/instances.tsv`` of the run). The probe's scripts were not committed.

Counts and power
----------------

===================================== ====== ============
Group                                 Cells  Power (uW)
===================================== ====== ============
hold cells (``sg13g2_dlygate4sd3_1``) 808    98.7
repair buffers, ``place*``            6,722  1,586.4
repair buffers, ``fanout*``           1,359  21.3
repair buffers, ``wire*``             140    135.7
repair buffers, others                113    14.0
===================================== ====== ============

Of the 135.7 uW of ``wire*`` buffers, 92.5 uW is the three ``buf_16`` on the
``clk`` root wire. Only 290 of the 808 hold cells toggle in the workload.

Hold cells
----------

A hold cell counts as not needed where the hold slack of the worst path
through it exceeds the cell's own delay by more than 0.03 ns at both slow and
fast. 717 of the 808 qualify (696 at 0.05 ns). All 717 removed together, with
the 707 changed nets on placement estimates:

====== =========================== ==========================
Corner Hold WNS before, after (ns) Setup WNS before, after (ns)
====== =========================== ==========================
fast   +0.082, +0.045              +3.269, +3.269
slow   +0.216, +0.132              +0.046, +0.046
====== =========================== ==========================

Modes ``shift`` and ``mbist`` gave the same hold result. The saving is about
77 uW (0.16% of 47.5 mW), since the upstream driver takes over the output net's
switching. The cells were inserted by the tree stage's hold repair on placement
parasitics with its 0.15 ns margin (713 cells for 802 endpoints), and the routed
layout leaves most of them slack. They are kept in release 1.1: dropping them
needs an ECO, a new route and a full sign-off run for a saving below the
power report's resolution, and the 0.045 ns left at fast is under the ECO's
own 0.05 ns hold margin.

Repair buffers
--------------

166 ``buf_2`` on data nets drive a single load within 50 um of them. They draw
1.9 uW, only 11 of them toggle, and most sit on nets with other loads, where
they shield a load. Removing all of them in memory moved setup at slow from
+0.046 to +0.045 ns, with one former load 0.43 ns worse. The repair buffers'
1.5 mW is in buffers with several loads, which the probe did not touch.
