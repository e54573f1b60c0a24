upper-nets-trial: splitting slow nets above the leaves at the tree stage
=========================================================================

Run fifth-pass left eleven tree buffers at 0.20 to 0.25 ns of clock-path slew
at slow once routed, against the SDC's 0.2 ns. Their input nets lie above the
leaves, and most are parents that took a sibling buffer when a leaf below them
was split. The split rounds of the tree stage judge only leaves, so a trial
added the nets above the leaves to those rounds: a slow one had its driver
upsized, or was split once the driver was the largest buffer. Every tree buffer
was already ``sg13g2_buf_16``, so every such net was split.

The trial ran the tree stage alone on the placed database of the sixth clean
run (commit dd1a9d6), with the flow's other settings unchanged. Figures are from
its clock report, at slow with placement parasitics::

  limit above the leaves   nets split   still slow in the last round   mean insertion   spread    hold cells
  none (dd1a9d6)           0            -                              2.772 ns         0.713 ns  867
  0.12 ns, 3 rounds        159          45                             3.219 ns         0.751 ns  946
  0.16 ns, 4 rounds        62           11                             3.187 ns         0.797 ns  970

The estimate reads the nets above the leaves on the platform's narrow Metal2
wire, while they are routed at double width on higher layers. Trunk nets such
as ``clknet_3_1_0_clk`` read 0.31 ns here and passed the own check once routed
in run fifth-pass, so the estimate does not tell which nets will miss. Splitting
them added a level where it acted, 0.4 ns of insertion, 100 hold cells and
80 ps of spread, and did not converge. The step was not kept. The misses above
the leaves stay in the pending list with their routed figures.
