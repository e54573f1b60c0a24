floor-area-trial: the wider noise floors on release 1.1's outline
=================================================================

The first run of the RTL with 15 fraction bits in each noise floor (commit
dd34312 and its two successors, with the constraints of test-mode-trial), from
synthesis through global route on release 1.1's outline, eight threads.

What happened
-------------

Synthesis gave 7,623 flops against 7,302 (321 more, the fraction bits of the
candidate and committed floors and of the floor pipeline) and 25,744 um2 more
cells after the ABC buffers were removed (1,914,854 against 1,889,110 um2 at
the floorplan). The first tree stage stopped::

    151 clock gates and 1397 ungated registers: 333 heads, 137 gate clones
    ERROR: clk registers in the notch

Two groups of registers on both sides of the inner corner had their centre in
the notch. The stage now moves such a centre into the L (commit 45dbaab), and
the second attempt reported 2 centres moved.

At global route:

============================== ================ ================
Figure                         test-mode-trial  floor-area-trial
============================== ================ ================
setup after repair             +0.10 ns         -0.370 ns (TNS -5.90)
hold after repair              +0.15 ns         met
utilization of the L           52.98%           54.02%
============================== ================ ================

The worst setup endpoints were ``u_search.sum_q[22]`` and ``[21]``. The
utilization is above the band of 52.5 to 53.5%, so the outline grew to H =
1845 um (244 row pairs, commit cd3763e; run thirteenth-pass reached 53.10% on
it at global route). The floors' last four fraction bits and sums then added
about 7,100 um2 more at synthesis, and the outline became 245 row pairs (H =
1852.2 um, release 1.0's outline, commit 0467535), as derived in the
specification's Floorplan section. With ``ABC_AREA`` set, ABC's clock period of 8000 or 8695 ps
gives the same netlist (1,914,854 um2 at the floorplan either way), and it
goes back to 8695 ps.
