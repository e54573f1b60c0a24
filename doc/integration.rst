Integration notes
=================

``dfs_detector`` is handed to the chip team as a flat hard block. These notes
say what the chip needs to place it beside the ADC and connect it. The ports,
registers and their timing are in the interface specification (*DFS pulse
detector interface*).

Outline
-------

The block is an L: a box of 3.01 x 1.88 mm of core less its northeast quadrant,
with a 35 um margin from core to die on every side, which holds the power ring.
The notch is left for the ADC. The die is a six-corner polygon, and nothing of
the block is drawn in the notch. These sizes come from the first placement
(run trial-taps3) and are fixed at RTL freeze from the first routed layout.

Pins
----

================== =================================== ==================
Interface          Ports                               Edge
================== =================================== ==================
sample bus         adc_clk, adc_rst_n, adc_valid,      west face of the
                   adc_i, adc_q                        notch
register port      clk, rst_n, reg_*, tx_active, irq   south
test               test_mode, scan_en, scan_in,        west
                   scan_out, mbist_en, mbist_done,
                   mbist_fail
supply             VDD, VSS on TopMetal2               three taps per rail
                                                       west, two south
================== =================================== ==================

Signal pins are on Metal3 on the vertical edges and on Metal2 on the south edge.
Signals inside the block use Metal1 to Metal5. TopMetal1 and TopMetal2 carry
only the block's own grid and ring, so the chip may route over the block on
them only where it leaves the ring and straps alone.

Clocks and resets
-----------------

``clk`` (115 MHz) enters at the south edge and ``adc_clk`` (40 MHz) at the notch
face, and the two are asynchronous. Both resets are asynchronous active-low
inputs with a minimum pulse of 200 ns. In scan shift both clocks run at 25 MHz
from their own ports, with ``scan_en`` and ``test_mode`` high.

Hand-off views
--------------

The views are built from the final database by ``make handoff``, once
``make flow-layout`` has run, and are written to ``build/handoff``. They are not
committed.

=========================== ================================ =========================================
File                        View                             Made by
=========================== ================================ =========================================
``dfs_detector.gds``        layout, cells and SRAMs merged   copy of the stream stage's GDS
``dfs_detector.lef``        abstract of the L                write_abstract_lef, obstructions cut to
                                                             the L, read back against the netlist
``dfs_detector_slow.lib``   timing model, 1.08 V, 125 C      write_timing_model, slow corner alone
``dfs_detector_fast.lib``   timing model, 1.32 V, -40 C      write_timing_model, fast corner alone
``dfs_detector.v``          netlist without fill cells       copy of the finish stage's netlist
``dfs_detector_slow.spef``  parasitics, maximum RC           copy of the final report's extraction
``dfs_detector_fast.spef``  parasitics, minimum RC           copy of the final report's extraction
``dfs_detector.sdc``        constraints of mode func         write_sdc in the slow corner's session
=========================== ================================ =========================================

Abstract
~~~~~~~~

SIZE is the die's bounding box, 3081.6 x 1958.04 um. The L is drawn on the
OVERLAP layer as two rectangles, the full-width south part up to y = 1016.82 um
and the west part above it up to x = 1575.84 um, so the notch is free. Metal1 to
TopMetal2 are obstructed over the whole L, and nothing lies in the notch. A router
that reads only the abstract therefore keeps off the block on every layer, and
routing over it on TopMetal1 or TopMetal2 has to be checked against the GDS.
VDD and VSS are pins on TopMetal2, five shapes each, at the taps listed under
Pins.

write_abstract_lef gives only the bounding box, with every occupied layer
obstructed over all of it. It also counts the obstructions that OpenROAD puts on
every layer in the notch of a polygon die, so the masterslice layers appear too.
The hand-off script keeps the routing layers, cuts their obstructions to the L
and adds the OVERLAP rectangles. The result is read back in a fresh OpenROAD
session and compared with the netlist's ports and the floorplan's L.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session that holds only its own corner's
Liberty, for the standard cells and the SRAMs, since with both corners loaded
the fast model takes the slow clock arrivals. The constraints are those of mode
func as the flow reads them, with clocks propagated. The models assume the
following.

* ``test_mode``, ``scan_en`` and ``mbist_en`` are held low, so there are no
  shift, capture or BIST arcs.
* The clock arcs count from the clock ports and include the block's own tree.
  Each clock port also has min and max clock-tree-path arcs, which give its
  insertion delay.
* The SDC drives every input with an sg13g2_buf_2, but the clock ports are
  left undriven in the sessions that write the models (``dfs_model_view``),
  because write_timing_model keeps a port's driver in every arc of its clock.
  With the driver the arcs read 0.31 ns (slow) and 0.12 ns (fast) later on
  ``clk`` and 0.40 ns and 0.14 ns later on ``adc_clk``, which would show setup
  into the block and hold on its outputs as better than they are. The chip's
  own clock driver and tree are added at the chip.
* write_timing_model sets the port delays, the loads and the 5% derates of the
  SDC aside while it builds the arcs, and a model written without the derates
  came out the same. The chip applies its own derates and loads. Output arcs are
  tables over the load.
* The Liberty area (3.90 mm2) is not that of the L (4.62 mm2). The outline is
  taken from the abstract.

Parasitics
~~~~~~~~~~

The final report extracts the routed wires with the kit's OpenRCX rules and
cut resistances, as sign-off does, and scales the capacitance by 1.12 for the
slow corner and 0.88 for the fast one, since the rules hold a single nominal
model. Each model is timed with its own set, and both sets are handed off.

Constraints
~~~~~~~~~~~

``dfs_detector.sdc`` is mode func as the flow reads it for the timing models
(clock ports undriven), written back by OpenSTA with every name resolved and
with no procedures. Read
back on the final database, it gives the flow's worst slacks. It
holds the clocks, their uncertainty, the case analysis, the drivers and loads,
the derates, the port budgets and the crossing exceptions. The port budgets
count from a register clock pin near the mean clock arrival (``-reference_pin``),
and the exceptions name pins inside the block, so the file applies to the
block's netlist with its SPEF, for instance in flat chip timing. With the
Liberty models, its clocks and port budgets say what the block was closed to.
The shift and BIST modes are not handed off, since no model covers them.
