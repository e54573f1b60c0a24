test-mode-trial: the test ports timed, and clk back at 8.695 ns
===============================================================

The first run with ``clk`` at 8.695 ns again and the test ports freed in the
modes where they switch (commit 71e4fde's constraints on the RTL of commit
cb68c6a), from synthesis through global route, eight threads. It asked two
things: whether ``mbist_en``, timed at the core clock, and ``scan_en``, timed at
the shift clock, meet their budgets without help, and whether the layout
closes at 115 MHz.

Before
------

``func.sdc`` and ``mbist.sdc`` held ``mbist_en`` at 0 and 1, so its path into
``mbist_ctrl`` was timed only in ``shift`` (run tenth-pass: +19.954 ns at
40 ns into ``u_mbist.bist_read[0]``, a data path with setup of about 3.46 ns).
At the 4.3 ns budget on ``clk`` that is about +0.35 ns at 8.695 ns and
-0.35 ns at 8.0 ns, and no stage repaired it. ``scan_en`` was 0 in ``func``
and ``mbist`` and 1 in ``shift``, so nothing timed its rise and fall.

Change
------

``mbist.sdc`` leaves ``mbist_en`` free, and ``shift.sdc`` leaves ``scan_en``
free. Mode ``mbist`` then times every functional path as well, so every timing
stage of the flow, the final report and the hand-off views read it
(``FLOW_MODE``).

Results
-------

=========================================== ==================================
Check                                       Result
=========================================== ==================================
``mbist_en`` setup in ``mbist``, placement  +1.472 ns (ideal clocks), to
                                            ``u_mbist.bist_read[0]``
``mbist_en`` hold in ``mbist``, placement   +0.338 ns at fast
``scan_en`` in ``shift``, tree stage        setup +16.657 ns, hold +1.759 ns
``shift`` overall, tree stage               setup met, hold +0.138 ns
setup at slow, tree stage after repair      +0.22 ns
global route after repair                   setup +0.10 ns, hold +0.15 ns,
                                            no overflow
utilization at global route                 52.98% of the release 1.1 L
=========================================== ==================================

Both ports meet their budgets before any repair aimed at them, and the layout
closes at 115 MHz at global route with room for the detailed route. The worst
path after detailed placement was the register read data from
``u_regs.coef_write`` (-0.588 ns with ideal clocks), which the tree stage's
repair closed.
