thirteenth-pass: first whole pass of release 1.2's RTL, stopped in detailed route
=================================================================================

``make signoff`` from a clean clone of commit 1e9dd7a (floors with 15 fraction
bits, the pulse discard at or above ``MAX_WIDTH``, the latency assertion for
paused frames, the test ports timed, outline H = 1845 um), eight threads. It
was stopped in the detailed route, because a review of the changed plan found
that the decisions still fired on noise at about 1 LSB rms and that 15
fraction bits leave a dead band at ``FLOOR_SHIFT`` 15 (review rows D1 and D2).
The RTL changed for both, so the layout could not be the release.

Up to global route, in mode ``mbist`` at slow:

=============================== ============================
Stage                           Result
=============================== ============================
tree stage, before repair       -0.387 ns (TNS -2.800), hold -0.037 ns
tree stage, after repair        met, worst +0.22 ns
gating checks                   282 gates, worst +0.098 ns
global route, before repair     -0.349 ns (TNS -4.844)
global route, after repair      setup +0.10 ns, hold met, no overflow
utilization at global route     53.10% of the 244-pair L
=============================== ============================

The tree stage moved one centre out of the notch. Nothing was signed off and no
figure of this run stands in the documents.
