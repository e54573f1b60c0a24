sixth-pass: make signoff of commit dd1a9d6, stopped twice and resumed
=====================================================================

Commit dd1a9d6 (the flow of run fifth-pass with cloned gates moved to their own
registers, the ECO's slew fallback and the antenna stage) was built by
``make signoff`` in a fresh clone on eight threads. It ran through the first
detailed route (37 min) and stopped twice:

* The ECO crashed in ``insert_buffer`` (signal 11 in ``makeNewInstName``) when
  its capacitance fallback added a buffer without naming it. The crash was
  reproduced in a short script, and a named buffer went in cleanly.
* With that fixed, the antenna stage stopped with DRT-0002 because the ECO had
  left no antenna violation, so the router never ran and its count did not
  exist.

Both stages were corrected (commits 68716df and 77d4e65). The run was resumed
with those two scripts, so stages up to the first route are those of dd1a9d6
and the ECO also split seven clock nets by a sibling buffer. It is therefore
not a clean run, and it served as the check of the corrected stages ahead of
run seventh-pass.

Sign-off gave no miss of the layout. ``electrical`` and ``clocks`` failed only
because their pending rows no longer matched a failing item (the 2.84 ns slew
and the 369 ps clock pins of run fifth-pass are gone), and ``record`` was open.
Setup +0.099 ns, hold +0.062 ns, DRC main deck 0, LVS pass, IR 0.374%, power
71.7 mW.

Own checks: EM 0.537 of the limit (pass), clock-net width (pass, tapers at most
2.40 um from a pin), utilization 53.38% (pass). Clock-path slew failed at one
pin, ``eco_clock_sibling_3/A`` at 0.211 ns at slow: the sibling that the ECO
added for a threshold subtree sits at the centre of the far half of its loads,
and the parent net's wire to it is long. This layout has no rail spreading of
the clock buffers, and its EM passed all the same, since the abutted group of
run fifth-pass did not form here.
