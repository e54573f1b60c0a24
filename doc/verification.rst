Verification
============

The top-level testbench was written from the specification apart from the RTL,
and drives only the ports. Its cases come from the reference model, which was
also written from the specification alone and checks itself against a
floating-point FFT. Its self-test also runs the floor update alone over up to
250,000 frames of weak noise at ``FLOOR_SHIFT`` 1, 8 and 15 and requires each
floor within 1/16 unit and 5% of the mean power; with 15 fraction bits in place
of 19 it fails (``make model-check`` runs both). Each run ends with ``BENCH PASS`` or stops at the first
mismatch, and each has a watchdog.

Runs
----

================================ =========================================================
Run                              What it checks
================================ =========================================================
``+test=workload``               the full 40 MS/s stream, a pulse every 150 us and searches
                                 back to back; every record, bin and search result against
                                 the model; dropped samples; the power window
``+test=update``                 register map and reset values, shaping writes refused while
                                 enabled, a full window with removes, ``UPDATE_MAX``, irq,
                                 disable and enable with a full window, updates progressing
                                 with a 400-cycle search interval, exact window sums
``+test=blanking``               blanking beside ``tx_active`` at the guard's reset value,
                                 the guard's end, floors after our own transmission,
                                 ``FLOOR_SHIFT`` and ``MAX_WIDTH`` of 0
``+test=resets``                 each reset alone in traffic, an access in the first cycle
                                 after each reset, both together, ADC resets just before a
                                 ``clk`` edge, a 1 ms radar across an ADC reset, the
                                 test-mode reset bypass
``+test=reset_sweep``            200 ns resets, alone and together, from random traffic,
                                 swept over the cycles of a FIFO transfer
``+test=mbist``                  MBIST in traffic, hold-off, the March background left in
                                 the log, the restart after it, an early stop with records
                                 already logged at the first read, ``LOG_STATUS`` held from
                                 the first MBIST cycle across a swept pulse close
``+test=burst``                  5,000 one-frame pulses every 46 cycles: searches still run,
                                 backlog restarts and their end, torn-record protection
``+test=cases``                  the model's tones, tones_125, chirp, overlong, pri, window
                                 and gap cases (five runs), with exact window sums
================================ =========================================================

Every run takes ``clk`` at 8.695 ns (115 MHz) except the tones_125 run, which
takes 8.0 ns. The tones_125 case is the tones case with its transmit window
placed in 125 MHz cycles, and it keeps the RTL's decision timing at 125 MHz
under test. The first line of each run's log names its period. Two assertions
run in every bench. The one in ``band_detect`` checks that every frame is
decided 42 cycles after the read of its last sample. The one in
``dfs_detector`` checks that a frame written without a pause of ``adc_valid``
is decided within 64 cycles of the read of its first sample. The longest
distance is 63 cycles at 8.695 ns and exactly 64 at 8.0 ns.

Extra benches
-------------

Five extra benches of the same top check what the main bench, which is
locked, does not reach. The sign-off command counts them for coverage and
mutants but not at a release. Each was seen to fail on the RTL it was written
against.

============================ ==================================================
Bench (runs)                 What it checks
============================ ==================================================
``floor_reset_tb`` (2)       resets in every phase of a frame, 24 a run: floors
                             and decisions from a sample pattern whose bin
                             powers are exact, every log record, the reset
                             values of the readable registers, a request held
                             across the reset's release, ``FLOOR_SHIFT`` of 0
``floor_noise_tb`` (3)       the reset shaping values under 3 LSB rms of noise
                             on I and Q for 4,000 frames (two runs) and under
                             1 LSB rms (one run): at most 3 records, then tone
                             probes just above and below the decision level
                             that hold the in-band and adjacent floor sums
                             within 1.5 times their bins' mean power. It logged
                             384 records at 3 LSB rms on integer floors, 48 to
                             70 at 1 LSB rms on floors with integer parts
                             summed, and none now
``width_limit_tb`` (3)       a ten-frame pulse, ``MAX_WIDTH`` lowered to 5 with
                             the detector disabled and enabled again, then two
                             more pulse frames and three of noise (two runs):
                             no record, and a probe after the overlong frames
                             shows that the floors updated. The old compare
                             logged width 12. In the third run the next frame
                             is noise, so the pulse closes at width 10: no
                             record, where the old rule logged it
``stream_pause_tb`` (2)      the chirp and pri cases with ``adc_valid`` low for
                             1 to 12 periods after word 0 to 6 of every other
                             frame (all 84 pairs, each at least 12 times): the
                             records and ``SAMPLE_COUNT`` equal the model's. The
                             old latency assertion stopped it
``tx_pause_tb`` (2)          24 transmissions a run over floors trained on 20
                             LSB rms of noise: ``tx_active`` high for 13 to
                             3,000 cycles over our own +2.5 MHz tone, an ADC
                             that holds 0 to 16 samples, then ``adc_valid`` low
                             for 40 periods (1 us). No record may start from
                             8 samples before ``tx_active`` rises to 400
                             samples after the pause, and a 40-sample control
                             pulse 25 us after each pause must be logged once.
                             ``make bench-taps6`` runs it at ``TAPS`` 6 (seeds
                             1 and 2). The mask timed in cycles logged our own
                             transmission in the first period of every run, at
                             both ``TAPS`` values
============================ ==================================================

At 1 LSB rms the adjacent floor sum is about 1.25 and ``lg`` of 1 equals
``lg`` of 0, so the adjacent probes cannot tell a trained floor from a lost one
there and are skipped with a printed reason. ``floor_noise_tb`` computes every frame's bin powers itself with the
specification's arithmetic, since no register reads the floors back. On copies
of the RTL with scaled floors it caught in-band floors of 1.7 and 0.6 times
their value and adjacent floors of 0.6, 0.5 and 2 times with every seed tried,
adjacent floors of 1.9 times with 4 of 6 seeds, and adjacent floors of 1.7
times with none.

``tx_pause_tb`` drives one kind of pause only, from the first ``adc_clk``
edge after ``tx_active`` falls, and its FIFO never holds more than a word or
two. It cannot tell whether the tag count is long enough: on copies of the
RTL with the ADC holding more samples than the specification allows, nothing
was logged up to 26 held samples, since the filter's outer taps pass too
little of the last few own samples to reach the threshold. An RTL that tags
several reads fewer than 25, or blanks one frame fewer, would likely pass it.
The model's mask check holds the rule itself (``make model-check``, seen to
fail with 8 tagged reads). Blanking that runs too long but ends within 25 us
of the pause is not caught either.

Four-state register reads
-------------------------

``reg_read_tb`` runs the RTL in Icarus Verilog 13 (``make bench-fourstate``),
which keeps the unknown values that two-state simulation turns into 0 or 1.
After both resets it reads every word from 0x000 to 0x03F, the 32 type words,
the coefficients of taps 0 to 2 and eight unmapped addresses elsewhere in the
map, and compares each with its reset value where the interface gives one. It
reads the control block, two log words, type words and a coefficient again
while MBIST runs, where log and histogram reads must return 0. After the run it
checks ``mbist_fail`` and ``MBIST_STATUS`` and reads the March background back
from the log. Every read fails the bench on an unknown bit, with the address
named, and the outputs must stay known once the resets are released. It takes
about 10 seconds and runs in CI and in ``make signoff``.

The bench was written for a fault that every other test passes: the read mux of
``reg_block`` without its default (``control_word = '0``). HIST_DATA is then the
one word that nothing assigns, and it reaches ``reg_rdata`` only when it is read
under MBIST. Verilator gives the word 0, so the locked bench, the extra benches
and the mutant runs pass, and synthesis takes the unknown word as a don't-care,
so a netlist shows whatever value it chose. ``make bench-fourstate-bad`` applies
the fault to a copy of the RTL, and the bench stops at the HIST_DATA read under
MBIST with ``0xxxxxxxxx``. Icarus 12 leaves the delayed signals of the kit's cell
models undriven, so the clock gate cells never open there, and the target
refuses a version before 13. Log entries are not read before MBIST, since they
are undefined until written.

Results
-------

Figures are from the sign-off run of release 1.4 on run sixteenth-pass's
layout. The RTL and the benches are release 1.3's, and every figure of the
table is the same as there.

========================== ===================================
Figure                     Value
========================== ===================================
bench runs                 12 of 12 pass
dropped samples            0
longest pulse update       43 cycles (limit 96)
coverage                   lines 99.0%, branches 97.2% (limit 90%)
mutants, all modules       30 of 30 caught, 29 by the main bench
                           alone, 1 more proved equivalent
mutants, control logic     20 of 20 caught, 1 more proved equivalent
extra bench runs           12, all pass (coverage and mutants)
``bench-taps6``            2 of 2 pass
``bench-fourstate``        270 reads pass; the bad case is caught
========================== ===================================

The command set two mutants aside by rule in that run, as changing only scan
mode or a RAM's idle pins: 10, the lost reset of ``u_floor.delta_valid_q``, and
12. Mutant 11 holds ``u_band.sample_read`` at 1, so the own-sample count runs
out in cycles instead of reads. The main bench, which is locked, does not catch
it, and ``floor_reset_tb`` does, through the frames blanked after each reset. At
a release only the main bench counts, which then catches 29 of 30 against a bar
of 26. The command proved mutant 99 equivalent. In one clean build of release 1.1 on a slower machine mutant 10 was counted
as a survivor instead. No test at the ports can catch it. When a reset comes
while ``delta_valid_q`` is 1, the mutant keeps it at 1 and a stale step runs
after the release, but every other register of that step is reset, so it only
writes 0 into bin 0's candidate floor. The floors load their candidates only
when a frame's decision commits them, and every frame rewrites all eight
candidates before its own decision, so floors, decisions, records and ``irq``
stay the same cycle for cycle. A probe inside a copy of the RTL showed this for
both forms of the mutant, with 8 of each run's 24 resets landing while the flag
was 1. The difference shows only with ``scan_en`` at 1, which opens the floor's
clock gate in every cycle. ``floor_reset_tb`` was written for this mutant and
does not catch it either.

Mutant 99 of the control draw inverts bit 3 of the default input of the
7-bit multiplexer that drives ``diff_target_next[7:1]`` in ``fft8``. In the RTL
this is ``diff_target_next[4]``, so work entry 4 is also written with the
butterfly difference in steps 0, 2, 12, 13 and 14. Entry 4 is written by the
difference of step 4, read in steps 8 and 10, and leaves as y4 (bin 2) in step
11. The extra writes therefore land either before the step-4 write with no read
in between, or after the entry has left, and no test at the ports can detect
the mutant. A one-off SymbiYosys equivalence check of ``fft8`` against the
mutated copy, outside the repository, showed this. It used the gating proofs'
copies (gates as register enables, multiplier stand-ins), compared every output
in every cycle from a common reset, and passed by k-induction at depth 3 in
about one minute, both with ``scan_en`` held low and with it free. The same
check fails on the outputs after 24 steps when the default sets bit 3 instead,
since entry 3 is then overwritten in step 2 before step 3 reads it. The
sign-off command's own proof of the mutant did not finish in its minute in the
first mutant run of these fixes, which counted it a survivor, and finished in
the release run, which counts it equivalent.

The mutant that holds the log's MBIST hold-off term at its functional value
survived earlier runs. A record does reach that gate during MBIST, in the first
MBIST cycle, when its pulse closed in the cycle in which ``mbist_en`` rose. The
mutant then moves the log pointer once after the run has begun, which the rule
in the specification (Memory BIST) forbids. The hold-off check of the ``mbist``
run shows this at the ports. Each of its eleven trials places a pulse so that it
closes a fixed number of cycles after the first ``clk`` edge that follows the
write of the closing frame's last sample. ``mbist_en`` rises 41 to 51 cycles
after that edge, one cycle later in each trial. A ``LOG_STATUS`` read presented
at the same falling edge as ``mbist_en`` is taken in the first MBIST cycle, and
a second read later in the run must agree with it. The trials must see the pulse
both dropped and logged before the run, so the sweep is known to cross the
close, and a change of the latency fails the check instead of leaving it blind.
The mutant is caught at offset 46 with each of the 40 seeds run.

The early stop of the ``mbist`` run is made after a random 300 to 9,000 cycles,
and when it is short the pulses of its train that close after the restart are
logged before the first read of ``LOG_STATUS``. The check therefore takes the
records below the pointer as the train's, requires the count to equal the
pointer and the first record to carry the break flag, and judges the interrupt
status against the histogram model, which holds the intervals from those records
to the pulses after them. With the log pointer's restart ignored after the
first MBIST run, in a copy of the RTL outside the repository, the check stops at
the first stale record below the pointer. The listed run has seed 3. The other
seeds were run with the same build and command line, changing only ``+seed``.

======================== ===================================================
Testbench and seeds      Result of ``+test=mbist``
======================== ===================================================
earlier, seeds 1 to 20   10 fail, at the pointer read with seeds 1, 10, 11
                         and 20 and at the interrupt status with seeds 4, 5,
                         9, 12, 13 and 18
present, seeds 1 to 40   all pass, and seeds 1, 10, 11, 20, 24, 29, 35, 37
                         and 38 find one record logged before the first read
present, seeds 1 to 40,  all fail at the hold-off check, offset 46
with the mutant
======================== ===================================================

Known gaps
----------

* A failing ``mbist_fail`` cannot be caused from the ports. The MBIST check on
  the netlist uses a macro model with a stuck bit instead.
* A search result meeting a W1C write in the same cycle and a host read in the
  exact cycle in which port A writes the same entry cannot be timed from the
  ports, so only the unit tests of the RTL cover them.
* The discontinuity mark after a full FIFO is not reached, since the FIFO cannot
  fill at 40 MS/s, and the 32-bit timestamp wrap is not simulated. The break
  flag's saturating distance is covered by the gap case.
* In functional mode some ``scan_out`` bits are unknown in a four-state
  simulation where a chain ends on histogram data registers loaded from
  unwritten macros (bits 0, 1 and 6 in run fourth-pass; not measured again on
  later layouts, whose chains end on other registers). Such a pin toggles at
  random in silicon. ``scan_out`` is a test output, so the four-state check
  leaves it out.

On the final netlist
--------------------

In run seventh-pass every testbench run passed on the synthesized netlist and
on the final routed netlist under the sign-off command's ``gatesim`` (22 items),
from three random starts and from all ones, with cells from Liberty and no
delay. The own checks below added scan shift through all eight chains, memory
BIST over all ten macros and the four-state reset, also on the final netlist.
No simulation with back-annotated delays was run; timing of the final netlist
is covered by static timing with extracted parasitics at each corner. Coverage
and mutants are measured on the RTL only.

Own netlist and layout checks
-----------------------------

``make checks`` runs three simulations in Icarus on a gate netlist written from
the latest database (the placed one until a routed one exists), with a 100 ps
Q delay on every flop, since the kit's models lose bits behind a clock tree
without it. ``make check-own`` runs seven layout checks on the final database,
its GDS and the sign-off command's output, and ``make handoff`` reads the hand-off
views back. ``make checks-bad``, ``make check-own-bad``, ``make handoff-lef-bad``
and ``make handoff-check-bad`` show each of them failing on a bad input from
``tests/cases``. ``make signoff`` runs all of them after the command, and the
gating proofs (``make prove-gating`` with its bad case), ``make bench-taps6`` and
``make bench-fourstate`` with its bad case. Results are from run sixteenth-pass,
the layout of release 1.4.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Result
   * - ``check-scan``
     - shifts a pattern through all eight chains with ``test_mode`` and
       ``scan_en`` high
     - pass, chains of 1,077 (0, 3), 1,078 (1, 2, 4, 5, 6) and 218 shift
       exactly; swapped scan inputs are caught
   * - ``check-mbist``
     - runs MBIST and reads ``MBIST_STATUS``
     - pass, done after 18,438 cycles with no fail; a stuck bit in bank 5 or
       in log word 1 sets its bit
   * - ``check-xprop``
     - four-state reset, then idle traffic and register reads
     - pass, reg_ack, irq, mbist_done and mbist_fail never unknown; an unreset
       fail flop is caught
   * - ``check-em``
     - each supply segment and via array of the command's current files at
       1.25 times the current, against 70% of half the LEF DC limit; the worst
       strap of each grid layer, rail, via array of each cut layer and net, with
       its position and whether it lies in the dense band at the inner corner
     - pass, worst 0.438 of the limit on a VSS Metal1 rail at (496.53,
       1542.24), outside the dense band; an over-limit rail and an unreadable
       line are caught
   * - ``check-clock-width``
     - every clock net whose loads are all clock buffers or clock gates (the
       tree stage's own choice) carries the rule and is routed at twice the
       layer width or more, except within 2.5 um of its
       pins, where the router tapers it; a segment that the taper regions of
       two pins cover together counts as taper
     - pass, 849 nets, 98 of them into clock gates, tapers at most 2.04 um
       from a pin; a narrowed trunk segment and a narrowed net into a gate are
       caught
   * - ``check-utilization``
     - (standard cells + macros) / L core on the routed layout, held to 53%
       within 0.5 points
     - pass, 53.44%; extra and missing cells are caught
   * - ``check-clock-slew``
     - slew at every clock-tree pin against the SDC's clock-path limit at the
       slow, typical and fast corners, one session for each mode and corner
     - pass, worst 0.150 ns at slow and 0.099 ns at typical on
       ``clock_drive_buffer_268/A``, 0.074 ns at fast on
       ``clock_branch_buffer_3/A``, in all three modes; a slow subtree root is
       caught at every corner
   * - ``check-clock-tree``
     - at slow on the final database: mean ``clk`` register insertion at most
       2.5 ns and register spread at most 0.5 ns, no more than two balancing
       buffers (``delaybuf_*``, ``gate_delay_buffer_*``) in series on any clock
       path, and no clock net split by the ECO (``eco_clock_sibling_*``)
     - pass, insertion 2.083 ns, spread 0.383 ns, no balancing buffer, no ECO
       sibling; it fails on release 1.1 on all four (3.117 ns, 0.922 ns,
       twelve in series, seven siblings); renamed buffers that make a chain
       and a sibling are caught
   * - ``check-scan-enable``
     - frees ``scan_en``, which ``shift`` holds at 1, and times its rise and
       fall into each chain from that chain's own shift clock with 16 ns in,
       setup at slow and hold at fast on the final parasitics
     - pass, 7,823 ``clk`` and 218 ``adc_clk`` endpoints, setup +17.636 and
       +19.127 ns, hold +0.557 and +0.593 ns; a 39 ns budget is caught
   * - ``check-antenna-gds``
     - runs the kit's antenna deck on the final GDS, edited so that a diode or
       a driver counts only from the metal that joins the gate's net (a layer's
       ratio is zero once a diode is joined at that layer, and the net-wide
       diode flag is never set); the SRAMs' own wiring and gates are in the GDS,
       where ``check_antennas`` sees only their abstracts. It fails on any
       marker, names the gate's worst ratio and the cell under it from the DEF,
       and fails when the deck cannot run or its report lacks a rule. The deck's run is
       kept for a byte-identical GDS and deck
     - pass, 0 markers, the deck in 26 minutes at six threads; a gate under a
       Metal1 plate whose diode only Metal2 joins is caught at a ratio of 769,
       which the kit's own deck passes
   * - ``handoff-lef``
     - the abstract's outline, OVERLAP and obstructions on the L, the free notch,
       pins on their faces and layers, five TopMetal2 taps a rail
     - pass; the tool's own abstract, a missing VDD pin, a missing tap, an
       obstruction over the notch and a pin on the wrong face are caught
   * - ``handoff-check``
     - times each corner's Liberty model under the abstract, netlist and SDC
       and compares input setup and hold and output delay with the block's
       own figures, within 20 ps or 2%
     - pass at slow and fast, every group within 1 ps; a missing arc and
       scaled output tables are caught

The clock-tree report (``make report-clock-tree``) and the drop maps
(``make report-drop-map``) are reports, not checks, and fail only when an input
is missing.

Choices in the EM check, written down because they decide its figure:

* Wire widths are not in the current files, so each segment is held to the
  narrow side of the widest supply shape that holds both its ends, which
  errs low.
* Segments that lie wholly inside a cell's or a macro's own pins are counted
  but not judged, since they are the kit's cell layout and not the grid
  (worst 0.726 of the limit in run seventh-pass, on a VDD cell pin at (380.12, 1144.60)).
* Via current is summed over each via array and divided by its cuts, against
  the kit's limit for one cut.

Clock gates of release 1.1
--------------------------

``make prove-gating`` proves with SymbiYosys that the clock gates added in
release 1.1 change nothing that a reader takes. ``hist_bank``, ``pfb_filter``,
``fft8``, ``bin_power`` and ``noise_floor`` each run from reset beside their
release 1.0 RTL, taken from the repository's history, under free inputs. Every
output is compared, data outputs only while their valid bit is high. A second
proof for each reader of a gated output (``fft8``, ``bin_power``,
``noise_floor`` and ``band_detect``) shows that its outputs ignore that data
while the valid bit is low. The gates are modelled as a latch and an AND in the
comparisons of ``hist_bank``, ``bin_power`` and ``noise_floor``, and as register
enables in the other proofs, where the multipliers of ``pfb_filter``, ``fft8``
and ``bin_power`` are also replaced in both copies by the concatenation of their
operands. ``scan_en`` is held low throughout, and the SRAM macro of
``hist_bank`` is cut out, with one read data input for both copies. Release
1.0's ``noise_floor`` first takes the floors' fraction bits from a committed
patch, so that its copy has today's function without the new gates. The two
``noise_floor`` proofs compare the whole floors and the candidate floors, and
run with one fraction bit in place of 19: no enable, valid bit or bin select
reads a floor or power bit, so gating that holds at one width holds at every
width, and at 19 bits the solver took from 3 to over 25 minutes. The nine
proofs take about six minutes on two cores, and ``make prove-gating-bad`` shows
the bank's proof failing when ``stage_valid_q`` is dropped from its gate's
enable.
