root-wires-trial: the clk root net and the ECO's view of diode nets
===================================================================

Why the ECO of commit 017de47 left the ``clk`` root's input at 0.210 ns at slow
in the ECO trial of run ninth-pass, and the fix of commit 9b496e0, tried from
run ninth-pass's placed database through global route. Eight threads, shared
with the kit's extra DRC rules on run ninth-pass's GDS.

The root net
------------

The tree builder's ``-repair_clock_nets`` put a ``buf_16`` (``wire39239``) on
the ``clk`` port net, and the tree stage moved it beside the pin. The stage's
``repair_clock_nets`` then buffered the wire from there to the root at the
tool's own length of 1,435 um: one more ``buf_16`` (``wire39241`` at
(995.5, 257.0)), whose net runs 1,140 um (half perimeter) to the root buffer
``clkbuf_0_clk`` at (1452.0, 945.0) and a balancing buffer on the way. Slew at
slow on ``clkbuf_0_clk/A``:

============================================================ ==========
Database and parasitics                                      Slew (ns)
============================================================ ==========
first detailed route, its own SPEF                           0.207
global-routed database with the first route's SPEF (the ECO) 0.062
same, diode pins read as wire nodes (commit 9b496e0)         0.204
after the ECO trial, sign-off's SPEF                         0.210
============================================================ ==========

The ECO reads the first route's parasitics onto the global-routed database,
which has none of that route's 251 antenna diode pins. OpenSTA warned once for
each (STA-1648, STA-1650) and timed each such net without its wires, so the
root net read 0.062 ns there and was not split. Commit 9b496e0 reads a copy of
each SPEF in which those pins are nodes of their nets' wires: no warning, 7 s
for the slow file, and the net reads 0.204 ns.

``repair_clock_nets -max_wire_length 500`` was tried first: it buffered 45
nets inside the tree as well (55 buffers), so it was dropped for a walk of the
nets from each clock pin to its root. On this placement the walk put two
``buf_16`` on the 1,151 um to ``clkbuf_0_clk``, the balancing buffer hanging on
the first of them. Slew at slow on placement parasitics along the chain:
0.080 to 0.095 ns. Tree report: ``clk`` mean arrival at slow 3.346 ns (3.328
in run ninth-pass at the same stage), spread 0.636 (0.633); 733 hold buffers
at the tree (713). Global route: overflow 0 on every layer, setup and hold met
at both corners after repair (before repair -1.267 ns at slow, against -0.727
in run ninth-pass).

The net that rose in the ECO's route
------------------------------------

``clknet_2_2_0_u_regs.g_type[0].threshold_clk`` (971 um, ``buf_16`` driver,
four buffers and eight diodes) read 0.166 ns at slow after the first route and
0.201 ns at sign-off after the ECO trial, with no cell of it changed: its total
capacitance and resistance stayed within 10%, so the ECO's new route changed
where along the wire the far loads sit. Over all 2,879 clock nets of both
databases the mean change was 0.000 ns, and only the ``u_regs`` threshold nets
rose by more than 0.025 ns. The ECO's threshold for a sibling goes from 0.18 to
0.15 ns at slow, 0.05 ns under the limit.

The ECO error of run eighth-pass
--------------------------------

The ``Invalid method`` error on a technology layer that stopped the ECO trial on
run eighth-pass's database was not reproduced: on the ECO database that trial
wrote, the committed stage's cut resistances, extraction and capacitance
scaling ran without error (OpenROAD, two threads, 74,272 nets extracted). The
trial ran from a working tree that was being edited, and its script at the
line named was not kept.

A full run of commit 9b496e0 is run tenth-pass.
