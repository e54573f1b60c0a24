DFS radar pulse detector
========================

``dfs_detector`` watches the 20 MHz channel of a 5 GHz small-cell monitor radio
for radar pulses. It takes 12-bit I/Q samples from the ADC at 40 MS/s, splits
them into eight 5 MHz bins with an odd-stacked polyphase filter bank, tracks the
noise floor of each bin and decides every frame whether in-band power stands
above the floor. Pulses are written to a 512-entry log, and the intervals between
them to a 4,096-bin histogram. Every millisecond a search matches the histogram
against eight programmed radar types and raises an interrupt.

The block is built in IHP SG13G2 as one flat hard block, placed by the chip team
in an L-shaped outline beside the ADC. We keep one level. At about 32,000 cells
and ten macros a flat run to GDS fits in two to three hours on eight cores, and
a partition would add abstract antennas, a shared IR budget and flat timing for
no gain in run time.

Ports, registers and the outcome of requests that meet are given in the
interface specification (*DFS pulse detector interface*). This document gives
the function, the clocking, the floorplan and the budgets.

Clocks, resets and modes
------------------------

========== ============ =================== ==========================================
Name       Kind         Value               Notes
========== ============ =================== ==========================================
clk        core clock   8.695 ns (115 MHz)  setup at slow 1.08 V 125 C, hold at slow and fast
adc_clk    ADC clock    25 ns (40 MHz)      asynchronous to clk
rst_n      core reset   active low          asynchronous assert, release on clk
adc_rst_n  ADC reset    active low          asynchronous assert, release on adc_clk
========== ============ =================== ==========================================

The modes are ``func``, ``shift`` and ``mbist``. In ``func`` the three test
inputs ``test_mode``, ``scan_en`` and ``mbist_en`` are held at 0. In ``shift``
both clocks run at 40 ns (25 MHz) from their own ports with ``test_mode`` and
``scan_en`` at 1. Each scan chain holds registers of one clock only, so no
lockup latches are needed. The rise and fall of ``scan_en`` into every scan
flop and clock gate are timed by an own check, into each chain from that
chain's own clock with the mode's 16 ns budget. In the mode itself a free
``scan_en`` would reach chain 7 from the budget on ``clk`` as a crossing, and no
bound of at most 8 ns covers a 16 ns budget.
In ``mbist`` both clocks and every port budget are as in ``func``, with
``scan_en`` and ``test_mode`` at 0 and ``mbist_en`` free, because ``mbist_en`` rises and falls at the core
clock and every register it switches must see the change in the same cycle.
That mode also times every functional path, so the timing stages of the flow
work in it. Uncertainty is 260 ps for setup and 50 ps for hold in every mode.

Resets
~~~~~~

Each reset acts on its own domain, and the crossing FIFO is emptied whenever
either domain is in reset.

* ``rst_n`` resets every ``clk`` register through ``reset_sync`` (asynchronous
  assert, release two ``clk`` edges after the port rises). It also resets the
  FIFO write side asynchronously. The register port gives no acknowledge while
  the core is in reset. After the release, the histogram is cleared (512 cycles)
  and the log pointers restart at entry 0. ``tx_active`` is not seen during the
  reset, so the first 25 reads after it are tagged as our own samples
  (Decision timing and the transmit mask).
* ``adc_rst_n`` resets the FIFO write side through a ``reset_sync`` on
  ``adc_clk`` that is fed by both reset ports. On the read side it acts only
  through a two-stage ``sync_2ff`` on ``clk``, as a synchronous flush of the read
  pointer. The core logic behind the FIFO is never reset asynchronously by the
  ADC reset, so it cannot see the FIFO's valid signal fall inside a setup window.
  The write pointer copy on the read side has four stages, two more than the
  flush, so the flush always reaches the read side before any pointer value seen
  in mid-reset.
* An ADC reset alone drops samples and nothing else. The first word written after
  the write side leaves reset carries the discontinuity mark (see below), so the
  core discards its partial frame and open pulse, blanks the ``TAPS`` frames
  from the marked one, and breaks the interval chain at the next logged pulse.
  No interval, pulse or frame spans the lost time. The histogram
  and its window are kept, because every count in it is still a true interval.
* A reset pulse must last at least 8 ``adc_clk`` periods (200 ns). That covers
  the two-stage synchronizers in both directions and the FIFO flush. With
  ``test_mode`` at 1 the reset synchronizers pass the port directly.

Data path
---------

Sample FIFO
~~~~~~~~~~~

``sample_fifo`` holds 8 words of 25 bits with Gray-coded pointers. A word is
``{mark, q[11:0], i[11:0]}``. A sample is written on every ``adc_clk`` edge with
``adc_valid`` high while the FIFO is not full. A sample that finds the FIFO full
is dropped. The discontinuity mark is set on the first word written after the
write side leaves reset and on the first word written after a dropped sample.
The read side drains up to one word every two ``clk`` cycles (57.5 MS/s), so the
FIFO never fills at 40 MS/s. A word is read on the fifth or sixth ``clk`` edge
after the ``adc_clk`` edge that writes it, one edge later when the first
pointer synchronizer stage misses that edge, and later still when reads queue
behind a pause.

Every word read is one sample. The sample counter counts the words read since
the core reset. The sample index of a word is the count before it, and the
timestamp of a frame or pulse is the index of its first sample, in ADC sample
periods (25 ns). The count is read at ``SAMPLE_COUNT``.

Filter bank
~~~~~~~~~~~

A frame is 8 consecutive samples. After the core reset the first frame starts at
sample index 0. A word with the discontinuity mark starts a new frame, and the
samples of the unfinished frame before it are discarded.

The bank has 8 branches and ``TAPS`` taps per branch (accepted 3 to 6, built
with 3, see Size below). Let ``z[n] = x[8m + 7 - n]`` be the samples of frame ``m`` and its
predecessors, newest first, where ``x`` is the complex sample ``i + jq``. Branch
``r`` (0 to 7) holds the samples at frame position ``7 - r`` of the last
``TAPS`` frames. Its coefficients ``c[r][p]`` are signed 16-bit, programmed at
``COEF``. With all arithmetic on integers and ``>>>`` an arithmetic shift
(rounding toward minus infinity), one frame is computed as follows.

#. Branch sums, one per branch, where the sign on odd taps gives the odd stacking:

   ``v[r] = (sum over p of (-1)^p * c[r][p] * z[r + 8p]) >>> 15``, for the real
   and imaginary parts alike. The sum fits 31 bits and ``v`` fits 16 bits.

#. Branch twiddles ``T[r] = (C[r], S[r])``, which stand for ``exp(-j pi r / 8)``
   times 2^14:

   ===== ======= =======
   r     C       S
   ===== ======= =======
   0     16384   0
   1     15137   -6270
   2     11585   -11585
   3     6270    -15137
   4     0       -16384
   5     -6270   -15137
   6     -11585  -11585
   7     -15137  -6270
   ===== ======= =======

   ``u[r].re = (v.re * C - v.im * S) >>> 14`` and
   ``u[r].im = (v.re * S + v.im * C) >>> 14``. Branches 0 and 4 are exact and
   need no multiplier.

#. An 8-point FFT, decimation in frequency, without scaling:

   * stage 1, for r = 0 to 3: ``a[r] = u[r] + u[r+4]`` and
     ``a[r+4] = (u[r] - u[r+4]) * W^r``;
   * stage 2, for h in (0, 4) and r in (0, 1): ``b[h+r] = a[h+r] + a[h+r+2]``
     and ``b[h+r+2] = (a[h+r] - a[h+r+2]) * W^(2r)``;
   * stage 3, for i in (0, 2, 4, 6): ``y[i] = b[i] + b[i+1]`` and
     ``y[i+1] = b[i] - b[i+1]``;
   * the DFT index ``k`` is found at ``y[bitreverse3(k)]``.

   ``W^0`` is 1 and ``W^2`` maps ``(p, q)`` to ``(q, -p)``. For ``W^1`` the
   result is ``(((p + q) * 11585) >>> 14, ((q - p) * 11585) >>> 14)`` and for
   ``W^3`` it is ``(((q - p) * 11585) >>> 14, ((-p - q) * 11585) >>> 14)``,
   with the sum or difference formed first. Results fit 20 bits.

#. Bins are numbered by frequency. Bin ``b`` (0 to 7) is centered on
   ``(b - 3.5) * 5 MHz`` and is DFT index ``k = 3 - b`` for b up to 3 and
   ``k = 11 - b`` from 4. Bins 2 to 5 (plus and minus 2.5 and 7.5 MHz) cover the
   20 MHz channel exactly and are the in-band bins. Bins 0, 1, 6 and 7 cover the
   adjacent 10 MHz on each side.

#. Bin power ``P[b] = min(2^32 - 1, (re^2 + im^2) >> 4)``.

A plain 8-point FFT would center bins on 0, 5 and 10 MHz and split the channel
edges across bins. A tone at plus or minus 9 MHz lands in bin 5 or 2 (in-band)
and one at plus or minus 11 MHz in bin 6 or 1 (adjacent).

Power, floors and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``S_in`` is the sum of ``P`` over the in-band bins and ``S_adj`` over the
adjacent bins. The eight floors ``G[b]`` have 32 integer and 19 fraction bits
and reset to 2^51 - 1. ``F_in`` and ``F_adj`` are the sums of ``G`` over the
same bins, shifted right by 19, so that only the sum is cut to an integer. Comparisons are made on
a logarithm with 16 steps an octave (0.188 dB a step):
``lg(0) = 0`` and otherwise ``lg(x) = 16 e + f``, where ``e`` is the position of
the leading one of ``x`` and ``f`` the four bits below it (zero-filled where
``e`` is under 4).

* The in-band decision is ``lg(S_in) >= lg(F_in) + INBAND_OFFSET``.
* The adjacent decision is ``lg(S_adj) >= lg(F_adj) + ADJ_OFFSET``.
* A frame's decisions use the floors as they were before that frame. After the
  decision, each floor is updated as
  ``G[b] = G[b] + ((P[b] * 2^19 - G[b]) >>> FLOOR_SHIFT)``, unless the frame is blanked
  or its in-band decision is high. While the pulse detector is in its overlong
  state, as it stood before the frame, the floors update on every frame that is
  not blanked. That lets the floor
  rise after a lasting change of noise, which would otherwise hold the decision
  high for ever.

The fraction bits let every floor settle within 1/16 of the mean power of its
bin for any ``FLOOR_SHIFT`` from 1 to 15, however weak the noise. The shift
rounds toward minus infinity, so a floor with ``k`` fraction bits falls in
every frame with ``P`` below it and rises only when ``P`` exceeds it by
2^(FLOOR_SHIFT - k). With no fraction bits a floor walks down to zero under
noise weaker than about 2^FLOOR_SHIFT, and with 15 it does so at
``FLOOR_SHIFT`` 15 under a mean power below one. A zero floor lets the
decisions fire on noise alone, and so would four floors under one unit each
if they were cut to integers before the sum.

Floors are frozen in detected frames because a long chirped pulse (100 us, 500
frames) would otherwise raise the floor to the pulse's own level and end the
pulse early. The adjacent decision does not freeze them, so a lasting carrier in
the adjacent channel is learned into the floors of the outer bins.

Decision timing and the transmit mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision for a frame comes exactly 42 ``clk`` cycles after the FIFO read of
its last sample. At 40 MS/s the first sample is read up to 22 cycles earlier at
125 MHz (7 x 3.125) and 21 cycles earlier at 115 MHz (7 x 2.875), so every
sample reaches the decision within 64 cycles at 125 MHz and 63 at 115 MHz. That
bound holds for a frame whose samples arrive without a pause. When ``adc_valid``
falls inside a frame, the frame is read over a longer span and processed like
any other, so its earlier samples wait longer by the length of the pause, while
the 42 cycles from the last read still hold. After
a stall the filter runs at its full rate of one frame in 16 cycles, and every
unit after it accepts one frame every 16 cycles.

``fft8``, ``bin_power`` and ``band_detect`` are serial and take about 37 of the
42 cycles up to the last bin power of a frame. The remaining five are stages on
the decision and its few side fields. The level, the decision and the next
floors of the floor trackers need four of them, so a stage added later to
``fft8``, ``bin_power`` or ``band_detect`` can take the one spare stage, and a
second one would break the 64 cycles at 125 MHz.

A frame is blanked when it holds, or its filter span reaches back to, a sample
of our own transmission, however long the sample stream pauses. It is blanked
when either rule below holds, and when it is one of the ``TAPS`` frames that
start with a discontinuity mark. Blanked frames give no detection and freeze
the floors.

* Own samples are tagged at the FIFO read. A read made in a cycle in which
  ``tx_active`` is high, or one of the next 25 reads after the last such
  cycle, is tagged. The count is in reads and not in cycles, and the core reset
  fills it, so the first 25 reads after the reset are tagged too. A frame that
  holds a tagged read (or a read since the previous frame's last read, where a
  mark dropped a frame) is blanked together with the ``TAPS - 1`` frames after
  it.
* ``tx_active`` also runs through a 64-stage delay line (tap ``k`` is the port
  ``k`` cycles ago). A frame is blanked when, at its decision cycle, any of
  taps 42 to 64 is high or the guard counter is not zero. The guard counter is
  loaded with ``GUARD`` in every cycle in which tap 64 is high and counts down
  to zero otherwise, so the blank is held for ``GUARD`` cycles after the last
  tap falls.

The tags follow the samples through a pause and through a core reset. The 25
reads cover the 8 words that can wait in the FIFO and 17 samples still to be
written when ``tx_active`` falls. We allow the ADC to hold up to 16 samples,
and ``tx_active`` to cover every sample of our own transmission to within one
``clk`` cycle, and one more sample can be taken within the cycle in which it
falls. In a steady stream the FIFO holds at most one unread word, so at most
18 of the 25 tagged reads carry our own samples.

The delay line and the guard are timed in cycles from the port and give the
guard time after our own transmission. ``GUARD`` resets to ``58 + 23 x
TAPS`` cycles (127 at ``TAPS`` = 3, up to 196 over the accepted range). That
is 16 samples of ADC latency, 12 cycles of FIFO latency (one ``adc_clk``
period, the four-stage pointer copy and the read) and the filter's span of 8
x ``TAPS`` samples at 115 MHz (46 + 12 + 23 x ``TAPS``), counted from the
cycle in which ``tx_active`` falls. The guard starts 64 cycles after it, while
a frame decides 42 cycles after its last read, so the reset value is 22 cycles
longer than those allowances need. That surplus keeps every frame that the
tags blank inside the guard in a stream without pauses at 115 MHz, so the
reset value must not be trimmed to the allowances.

At 125 MHz a sample lasts 3.125 cycles, and the allowances come to about 40 +
25 x ``TAPS`` cycles after tap 64 falls (115 at ``TAPS`` = 3), which the reset
value covers. The 25 tagged reads, however, reach 1 to 7 cycles past the end
of the guard at ``TAPS`` 3 to 6, so the tags can blank one frame that holds no
own sample after the guard has ended. A ``GUARD`` of ``58 + 25 x TAPS`` keeps
them inside it at that clock.

Pulse detector
~~~~~~~~~~~~~~

The detector sees one frame at a time with its decisions, blank, bin powers and
timestamp, and holds at most one open pulse.

* An unblanked frame with the in-band decision high opens a pulse or extends the
  open one. The pulse records the timestamp of its first frame, its width in
  frames, its peak ``lg(S_in)``, its start bin (the bin of largest ``P`` in the
  first frame, lowest index on a tie), its end bin (the same in the last frame)
  and whether the adjacent decision was high in any of its frames.
* The first frame with the in-band decision low, or the first blanked frame,
  closes the pulse, and the pulse is logged if the detector is enabled.
* A pulse whose width reaches ``MAX_WIDTH`` frames, or passes it because
  ``MAX_WIDTH`` was lowered while the pulse was open, is discarded at that frame
  and the detector enters its overlong state, which lasts until a frame with the
  in-band decision low or a blanked frame. A pulse that closes with a width at
  or above a lowered ``MAX_WIDTH`` is discarded too, so no record is wider than
  ``MAX_WIDTH`` at the time it closes.
* A frame with the discontinuity mark discards an open pulse without logging it.
* A pulse is chirped when its start and end bins differ.

Every logged record has a break flag. It is set on the first pulse logged after
the core reset, after a discontinuity mark and after the log restarts on leaving
MBIST, and on a pulse that starts 204,800 samples (5.12 ms) or more after the
previous logged pulse started. The distance is measured with a saturating
counter, so the wrap of the 32-bit timestamp (after 107.37 s) cannot make a long
gap look short. Intervals of 4,096 bins or more are not counted anyway, so
nothing that should be counted is lost at a break.

Pulse log
~~~~~~~~~

A record is 64 bits, in two 512x32 macros (word 0 in one, word 1 in the other).

====== ======= ===============================================
Word   Bits    Field
====== ======= ===============================================
0      31:0    timestamp, ADC sample periods
1      31      break flag
1      30      adjacent decision seen
1      29:28   zero
1      27:18   peak in-band power, lg units
1      17:15   start bin
1      14:12   end bin
1      11:0    width in frames
====== ======= ===============================================

Records are written on port A at the write pointer, which starts at entry 0 and
wraps after 511. Port B serves the histogram engine and the host. An entry is
overwritten 512 pulses after it was written.

Interval histogram
~~~~~~~~~~~~~~~~~~

The histogram holds the intervals between each pulse of the window and its
predecessors, in 4,096 bins of 1.25 us (50 samples), with
``bin = floor(interval / 50)`` and ``interval`` the 32-bit difference of the
timestamps. Intervals of 4,096 bins or more are not counted. Bin ``b`` lives in
bank ``b[2:0]`` at address ``b[11:3]``, so one address of all eight banks holds
eight neighbouring bins.

Pulses are numbered in log order. The window holds the pulses handled since the
latest clear, at most 256. The predecessors of pulse ``p`` are the pulses
``p - 1`` down to ``p - 16`` that are in the window, stopping after the latest
pulse with the break flag (a pulse with the break flag has no predecessors).

For each pulse the engine, in log order:

#. reads the pulse and its predecessors from the log, and increments the bin of
   each interval;
#. if the window already holds 256 pulses, reads the pulse that leaves it
   (256 back) and that pulse's predecessors, and decrements the same bins;
#. counts the pulse into the chirp count if it is chirped, and the leaving pulse
   out of it.

The engine reads every timestamp from the log, so a remove always recomputes
exactly the bins of the earlier add. No bin can exceed 256 x 16 = 4,096, so 16
bits never wrap. A pulse costs up to 32 read-modify-writes and up to 34 log
reads, which overlap, and an update takes at most 96 cycles with no search
running. The longest update is read at ``UPDATE_MAX``.

Each ``hist_bank`` reads on port A and writes on port B. The read takes one cycle
in the macro, the capture register holds the data, and the next cycle computes
the new count (increment or decrement) and writes it on port B. A read can meet
the two writes still in flight on the same bin, which is also the case in which
both ports address one word in the same cycle, where the datasheet defines no
result. The bank then forwards the newer of the two counts and ignores the
memory's data.

Clears and restarts
~~~~~~~~~~~~~~~~~~~

A clear writes zero to all 4,096 bins in 512 cycles, empties the window and
resets the chirp count. No remove is made for a pulse added before a clear, so a
count can never fall below zero. Clears happen after the core reset, when the
detector is enabled, on leaving MBIST and on a backlog restart. The macros power
up with random contents, so the clear after reset is needed.

The backlog is the number of logged pulses that the engine has not yet handled.
A remove needs the entry 272 pulses back, so when the backlog reaches 192 at a
boundary between operations the engine clears the histogram. At the end of the
clear it moves its next pulse to the log write pointer as it stood when the
clear began, and starts the new window there. The skipped pulses are never added or removed. The restart is
counted in ``RESTARTS``. The backlog after a restart is only the pulses logged
during the clear (at most 12 at one pulse every 46 cycles), which the engine
works off.

Search
~~~~~~

The search timer counts ``clk`` cycles while the detector is enabled and fires
every ``SEARCH_INTERVAL`` cycles. The timer holds its count while the detector
is disabled, and a pending search is dropped. The register keeps its reset
value of 115,000 cycles, which is 1 ms at 115 MHz and 0.92 ms at 125 MHz, so at
125 MHz software writes 125,000 for 1 ms. A search that is due waits for the
next boundary between operations of the engine, and updates wait for a running
search. A search never waits for an idle engine, so a burst of short pulses
cannot stop it. When a search ends, at least one waiting update or clear runs
before the next search may start, so updates progress at any interval setting.

A search reads address ``a`` of all eight banks in cycle ``a``, for 512 cycles,
and adds every bin that falls in a type's windows to that type's sums. Each of
the eight types has a PRI window and a second window for stagger (inclusive bin
ranges), thresholds on both sums, a threshold on the chirp count, and an enable
for each of the three tests. A type matches when it has at least one test
enabled and every enabled test reaches its threshold. At the end of the search
the matches are written to ``SEARCH_RESULT`` and added to ``IRQ_STATUS``, and
``irq`` is high while any bit of ``IRQ_STATUS`` is set whose ``IRQ_ENABLE`` bit
is set.

Memory BIST
~~~~~~~~~~~

``mbist_ctrl`` runs a March test over all ten macros when ``mbist_en`` rises. It
broadcasts address, data background and controls to each group on the macros'
BIST pins, and a comparator beside each macro's capture register keeps a sticky
fail bit. Groups run one after another (banks 0 to 3, banks 4 to 7, then the log
pair) so that the test current stays below the functional peak. Each group runs
these elements over all 512 addresses. Writes use the port that writes in
functional operation (port B of a bank, port A of a log macro) and reads use the
port that reads (port A of a bank, port B of a log macro), since the other
directions of each port are never used.

===== ========= ==========================================
Step  Order     Operations
===== ========= ==========================================
M0    up        write 0
M1    up        read 0, write 1
M2    up        read 1, write 0
M3    down      read 0, write 1
M4    down      read 1, write 0
M5    up        read 0, write checkerboard
M6    up        read checkerboard
===== ========= ==========================================

The checkerboard word is 0x5555... at even addresses and 0xAAAA... at odd ones.
``BIST_EN`` of every macro changes only with an idle cycle on each side, and
functional requests are held off from one cycle before ``BIST_EN`` rises until
one cycle after it falls. ``BIST_EN`` rises in the second cycle after the first
``clk`` edge at which ``mbist_en`` is high, so no record is written from that
edge on, and ``LOG_STATUS`` keeps the value it has after that edge until the
restart. ``mbist_done`` and ``MBIST_STATUS.done`` rise when the last group
ends. Both fall at the first ``clk`` edge at which ``mbist_en`` is low.
``mbist_fail`` and the per-macro bits of ``MBIST_STATUS`` are sticky until the
next run starts.

When ``mbist_en`` falls, early or not, the block restarts as after reset, since
the March may have overwritten any macro. The log pointer and the count in
``LOG_STATUS`` return to 0, the histogram is cleared and the window restarts.
The pulse detector keeps running through the test. Pulses that close during the
test are never logged, and those that close after the restart are logged from
entry 0 on, the first of them with the break flag. The log can therefore
already hold records when the host first reads ``LOG_STATUS`` after the stop,
and every entry below the pointer then holds a valid record logged after the
restart. Entries at and above the pointer keep what the test left in them,
which after a stop before the log pair's group is their content from before the
run.

The wrappers drive REN and WEN low whenever MEN is low, so idle macros draw no
clock power, and tie ``A_DLY`` and ``B_DLY`` to 1 as the datasheet requires.

Test
----

Every flop is a scan flop. There are eight chains: chain 7 holds the ``adc_clk``
registers and chains 0 to 6 share the ``clk`` registers evenly. The scan ports
stand in the RTL with the outputs tied low. The flow replaces flops before the
power grid and stitches by placement after global placement. No chain ends on a
synchronizer's first stage. Clock gates use ``sg13g2_slgcp_1`` with ``scan_en``
on SCE, on every register bank with an enable (delay-line branches,
coefficients, configuration, frame buffers, search sums). Macro clocks are not
gated, since a macro with MEN, REN and WEN low draws no internal power on its
clock.

Units
-----

One module per file. SRAMs, clock gates and synchronizers sit behind wrappers
(``sram_2p_512x32``, ``sram_2p_512x16``, ``clock_gate`` on ``sg13g2_slgcp_1``,
``sync_2ff``, ``reset_sync``).

================ ========================================================== =============================
Unit             Job                                                        Main storage
================ ========================================================== =============================
sample_fifo      8 words of 25 bits, Gray pointers, adc_clk to clk          200 flops
pfb_filter       commutator, delay lines, coefficients, 2 x TAPS            8 x TAPS complex samples,
                 multipliers (12 x 16), one sample every 2 cycles           8 x TAPS coefficients
fft8             branch twiddles, 8-point FFT, one complex multiplier and   two frame buffers
                 one butterfly unit used serially
bin_power        squared magnitude, one bin a cycle
noise_floor      eight floor trackers                                       8 floors
band_detect      in-band and adjacent sums against floor plus offset,       64-stage delay line
                 tx_active delay and guard
pulse_detector   pulse start and end, width, peak, bins, timestamp          one open pulse
pulse_log        record writes on port A, port B reads                      two 512x32 macros
hist_update      per pulse 16 adds and 16 removes, clears, search timer
hist_bank (x8)   one macro, capture register, increment or decrement,       one 512x16 macro each
                 forwarding, write mux
hist_search      8 bins a cycle, window sums for 8 types, match             per-type sums
reg_block        register port, configuration, status, interrupt
mbist_ctrl       March sequencer over all ten macros in three groups
================ ========================================================== =============================

Size
----

The plan was 32,000 placed cells with ``TAPS`` = 4. The first synthesis of the
full design gave far more, mostly in the filter bank, the FFT and the search,
and ``TAPS``, which moves the count most, was then set to the value whose placed
count comes nearest 32,000.

===== ======================== ==================
TAPS  synthesized cells (ORFS, placed cells
      with its ABC buffers)
===== ======================== ==================
3     126,721                  68,402
4     131,986                  72,964
5     137,809                  not placed
6     142,788                  not placed
===== ======================== ==================

The synthesized figures include about 65,000 buffers that ABC leaves and the
floorplan stage removes. Placed counts follow ``TAPS`` in the same order, so 5 and
6 were not placed. ``TAPS`` is 3, and the block holds about 7,000 scan flops and
68,000 placed cells. The cell ceiling of the specification is 64,000 synthesized
logic cells at 1.5 times, which the design keeps. The outline grows to match, as
below.

Floorplan
---------

The outline is a box of width W and height H with W = 1.6 H, less its northeast
quadrant, which is left for the ADC. Standard cells of the routed block are
about 0.70 to 0.84 mm2 (32,000 cells with about 6,700 scan flops at 64 um2, plus
the tree and repair buffers) and the macros are 1.009 mm2 (8 x 402.6 x 219.8 um
and 2 x 685.5 x 219.8 um). Utilization is (standard cells + macros) over the
area of the L core, measured on the routed layout, where the 53% applies.

The first floorplan used an L core of 4.25 mm2 (H = 1.88 mm, W = 3.01 mm). The
routed layout of the first full pass (see RTL freeze) had 1.180 mm2 of standard
cells and 1.009 mm2 of macros, so at 53% the L core is

    (1.180 + 1.009) / 0.53 = 4.13 mm2 = 0.75 x 1.6 x H^2, H = 1.856 mm.

The outline takes H = 1.853 mm, rounded to 245 row pairs (H = 1852.2 um) and W
= 1.6 H on the site grid (2963.5 um), an L core of 4,116,700 um2. With the 35 um
margins (10 rows and 73 sites, 37.8 and 35.0 um) the die's bounding box is 3033.6
x 1927.8 um, 5,848,200 um2, within the specification's 5,870,000 um2. The
routed utilization is held to 53% within 0.5 points by our own script. The check
at global placement is held to the matching pre-tree figure, since the tree,
repair and scan add 15 to 30% of cell area after placement.

Release 1.1 smaller clock buffers and added clock gates (RTL freeze, Power
recovery changes) took about 64,000 um2 of cells away, so the same outline
would hold about 51.9%. Its first routed pass (run eighth-pass, on the release
1.0 outline) had 1,045,684 um2 of cells at placement and 1,124,075 um2 after
global route, where release 1.0 gained only 875 um2 more up to the final
layout. The tree, the repairs and the ECO thus add 7.6% of cell area after
placement, not 15%, and the routed cells are about 1,125,000 um2. At 53% the
L core is

    (1.125 + 1.009) / 0.53 = 4.027 mm2 = 1.2 x H^2, H = 1.832 mm.

The outline takes H = 1.830 mm, rounded to 242 row pairs (H = 1829.5 um) and W
= 1.6 H on the site grid (2927.0 um), an L core of 4,016,300 um2 and a
utilization of 53.1% for the same cells. The die's bounding box is 2997.1 x
1905.1 um, 5,709,900 um2. The notch shrinks with the L to 1463.5 x 914.8 um,
from 1481.8 x 926.1 um, and every pin and tap moves with the edges (see the
integration notes). The placement check uses the growth of 7.6%.

Release 1.2 keeps 19 fraction bits in each noise floor and sums the floors
with them (Power, floors and decisions), 32,900 um2 more cells at synthesis
(1,921,996 against 1,889,110 um2 at the floorplan). A trial with 15 fraction
bits on the release 1.1 outline (run floor-area-trial) reached 1,160,500 um2
of cells at global route, 54.0% of that L and outside the band, and the last
four bits and the sums add about 7,100 um2 at synthesis, so about 1,171,000
um2 are expected routed. At 53% the L core is

    (1.171 + 1.009) / 0.53 = 4.113 mm2 = 1.2 x H^2, H = 1.851 mm.

The outline takes 245 row pairs (H = 1852.2 um), which is release 1.0's
outline: W = 2963.5 um, an L core of 4,116,700 um2, a die box of 3033.6 x
1927.8 um (5,848,200 um2, within the specification's 5,870,000 um2) and a
notch of 1481.8 x 926.1 um. Every pin and tap moves with the edges against
release 1.1 (see the integration notes). The placement check keeps the growth
of 7.6%.

Release 1.3 adds 51 registers to ``band_detect`` for the transmit mask's tags
and keeps release 1.2's outline, pins and taps. Its routed cells are
1,184,990 um2, 53.30% of the L (run fifteenth-pass). Release 1.4 adds antenna
diodes at the SRAM pins, 1,190,705 um2 and 53.44% of the L (run
sixteenth-pass).

* The die is the six-corner polygon where the tools accept it. Otherwise it is
  the box with the notch blocked on every layer, and the LEF marks the L with
  OVERLAP shapes.
* The eight banks stand in two rows of four in the east part of the south leg.
  The bottom row is flush with the south core edge with its pins up, and the top
  row has its pins down. A channel of about 250 um between them holds the bank
  slices, the update engine and the search. Gaps of about 40 um between banks
  let Metal2 and Metal4 pass, since the banks block Metal1 to Metal4 and only
  Metal5 crosses them.
* The log pair stands in the southwest corner, one macro above the other with
  pins facing, and ``pulse_log`` between them.
* ``sample_fifo`` sits at the sample pins in a band 150 um deep along the notch's
  west face, starting 150 um above the inner corner. The filter
  bank fills the northwest quadrant, and ``fft8``, ``bin_power``,
  ``noise_floor``, ``band_detect`` and ``pulse_detector`` run toward the inner
  corner, which is about equally far from the log and the banks.
* ``reg_block`` and ``mbist_ctrl`` sit by the south edge between the log and the
  banks, with the register port pins.

Supply grid
~~~~~~~~~~~

The grid has a ring of TopMetal1 and TopMetal2 around the L, TopMetal2 straps
running east from the west taps, TopMetal1 straps running north from the south
taps, Metal5 straps over every macro crossing its Metal4 supply pins (VDD!,
VDDARRAY! and VSS!), and Metal1 followpins. Supply enters at five TopMetal2 taps
per rail, three on the west edge and two on the south, none on the notch. The
inner corner is farthest from the taps, so the straps are denser there, and
current is taken down from TopMetal1 close to the load so that it does not crowd
onto the Metal5 straps that signals over the banks also need.

Clock tree
~~~~~~~~~~

The ``clk`` root is at its south pin. The trunk runs north to the inner corner
and splits into the northwest filter bank, the bank channel and the southwest
log and register area. Nets above the leaf buffers use a rule of double width
and spacing, and leaves drive at most 8 sinks (the kit's fanout limit). All four
clock pins of a macro share one net, tapped 0.5 to 0.8 ns ahead of the mean
register arrival at the slow corner, or of its own launching registers where
those arrive earlier (the log's write registers sit behind a clock gate). That
skew gives the macro read path its margin and covers most of the macros' input
hold. The buffer below each clock gate stands beside the gate, since the gate
has drive 1, and a gate whose registers arrive early is delayed ahead of its
clock pin. ``adc_clk`` has a small tree
at the FIFO.

Budgets
-------

Every release runs ``clk`` at 8.695 ns. The 8.0 ns figures are the budgets of
the 125 MHz speed grade, which is not closed. Figures at the slow corner unless
named.

================== ===============================================================
Item               Figure
================== ===============================================================
macro read path    8.695 - 0.26 - 6.69 x 1.05 - 0.31 (scan flop setup) = 1.10 ns
                   for wire and skew before the macro clock lead. At 8.0 ns,
                   8.0 - 0.26 - 7.02 - 0.31 = 0.41 ns before the lead, so the lead
                   of 0.5 to 0.8 ns carries the path, and paths into macro inputs
                   lose that lead
internal paths     0.695 ns less for every path at 8.0 ns. Release 1.1's layout
                   timed at 8.0 ns fails by up to 0.559 ns at the tree stage and
                   1.023 ns on its first detailed route (run grade-baseline)
register port and  counted from the mean register arrival: an output has
``irq`` outputs    8.695 - 4.3 - 0.26 = 4.14 ns after it at 8.695 ns, and 3.44 ns
                   at 8.0 ns
histogram update   one cycle from registered read data at both periods
macro input hold   ADDR 0.85 ns, DIN 1.02 to 1.09 ns at slow; ADDR 0.43 ns, DIN
                   0.38 to 0.42 ns at fast. With a 0.5 ns lead the log's port A
                   inputs still need about 0.3 ns of hold delay
peak power         planned about 35 mW, about 30 mA. Release 1.0 draws 71.7 mW
                   at the workload, 27.8 mW of it in the clock network, about
                   60 mA (run seventh-pass). Release 1.1 draws 47.6 mW, 13.1 mW
                   of clock, about 40 mA (run tenth-pass), release 1.2 46.3 mW,
                   10.4 mW of clock (run fourteenth-pass), release 1.3
                   46.6 mW, 10.4 mW of clock (run fifteenth-pass), and release
                   1.4 46.6 mW, 10.5 mW of clock (run sixteenth-pass). All four
                   hold the goals of at most 54 mW and 15 mW of clock. The speed
                   grade keeps them at 125 MHz, where release 1.1's tree would
                   draw about 51.7 and 14.3 mW, so the energy of a cycle may not
                   grow
static IR drop     2% at 1.25 x peak power is 1.6% (19 mV) per rail at the peak
                   workload, judged at the power of the layout signed off.
                   Release 1.0 0.373%, release 1.1 0.306%, release 1.2 0.271%,
                   release 1.3 0.265%, release 1.4 0.251%
EM                 70% of half the LEF limit at 1.25 x current is 28% of the LEF
                   limit at peak current. Release 1.0 0.543, release 1.1 0.544,
                   release 1.2 0.421, release 1.3 0.439 and release 1.4 0.438 of
                   the derated limit
cells              32,000 placed planned, 64,000 ceiling. Release 1.0 placed
                   73,287 cells (run seventh-pass), release 1.1 73,459 (run
                   tenth-pass), release 1.2 77,181 (run fourteenth-pass),
                   release 1.3 77,785 (run fifteenth-pass), release 1.4 78,741
                   (run sixteenth-pass)
area               the net additions of the speed grade (pipeline registers,
                   upsizing, hold cells) at most 20,000 um2 of cells, with the
                   removed balancing chains counted against them. Release
                   1.2's floor fraction bits add about 33,000 um2 at synthesis,
                   so it takes release 1.0's outline (H = 1852.2 um, Floorplan)
                   to keep the routed utilization within 52.5 to 53.5%
================== ===============================================================

The peak workload is the full sample stream, a pulse every 150 us and searches
running back to back. The testbench's workload run produces it, and its power
window covers a whole search and a pulse update.

RTL freeze
----------

The RTL is frozen as it stands at commit 539bf54, which the first full pass and
every later layout were built from. A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, named in its commit message
and in the run record that follows it. The testbench, the model and the flow are
not frozen.

The routed layout of run third-pass (commit 0ae52ac) fixes the outline:

=========================== ==============
Figure                      Value
=========================== ==============
standard cells (no fill)    1,179,754 um2
macros                      1,009,153 um2
L core (3.01 x 1.88 mm box  4,251,754 um2
less its northeast quarter)
utilization                 51.5%
=========================== ==============

At 53% the same cells and macros need an L core of 4,130,000 um2, that is
H = 1.853 mm and W = 2.965 mm, the outline of the Floorplan section. Routed on
it (run fourth-pass), the block has 1,151,886 um2 of cells, since scan chains
that keep each clock gate's registers together took 1,461 hold cells away, and
utilization is 52.49%. The L for 53% of that area has H of about 1.843 mm.


Power recovery changes
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 drew 71.7 mW at the workload, 16.1 mW of it in registers that no
gate stops (run power-baseline). A measurement of every register's load
condition over the power window showed that 2,914 ungated ``clk`` bits took 83%
of the clocked register cycles, and that most of them hold a value that no
reader uses in that cycle. The following gates were added for that reason. Each
takes the load condition from the RTL, has ``scan_en`` on its test enable and
stays open in reset, like the other gates of the data path. In the data path
every valid bit stays on the free clock. In ``hist_bank`` the three valid bits
are behind the gate, and each holds correctly since each is a term of the
enable.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit and gate
     - Enable
     - Cases it keeps
   * - ``hist_bank`` ``u_pipe_gate`` (request, write and last stages, in each
       of the eight banks)
     - a clear, a read with increment or decrement, or any stage valid
     - Clears after reset, on enable, on leaving MBIST and on a backlog
       restart all reach the bank as ``clear_enable``, which opens the gate.
       Searches and host reads never entered these stages, and the capture
       register, which holds the update's read data, the search data and the
       MBIST compare data, stays on the free clock. A held address or count
       is never read, since the first request after an idle spell loads all
       three stages before a forwarding compare reads them. MBIST holds port
       B through ``mbist_active`` as before.
   * - ``pfb_filter`` ``u_operand_gate``, ``u_product_gate``,
       ``u_branch_gate``
     - ``in_valid_q``, ``op_valid_q``, ``product_valid_q``
     - Operands, products and the branch output load with the sample they
       carry. The FFT reads the branch output only with ``branch_valid``.
   * - ``fft8`` ``u_issue_gate``, ``u_multiply_gate``, ``u_bin_gate``
     - an issue, ``m0_valid_q``, a selected output entry
     - The multiplier's operands and products load with the issue they carry,
       and every reader is behind ``m0_valid_q`` or ``m1_valid_q``. The bin
       output loads with ``bin_valid``.
   * - ``bin_power`` ``u_square_gate``, ``u_sum_gate``, ``u_output_gate``
     - ``bin_valid``, ``square_valid_q``, ``sum_valid_q``
     - Each stage's data loads with its valid bit. The floor trackers and the
       band sums read the power only with ``power_valid``.
   * - ``noise_floor`` ``u_delta_gate``, ``u_step_gate``, ``u_low_gate``
     - ``power_valid``, ``delta_valid_q``, ``step_valid_q``
     - Each stage's data loads with its valid bit, and a candidate floor is
       taken only with ``low_valid_q``. The floors themselves are unchanged.

None of these registers is read by MBIST, and none of the changes touches the
order of requests at a port or a macro.

Speed grade changes
~~~~~~~~~~~~~~~~~~~

Three changes were made to the RTL for a speed grade with ``clk`` at 8.0 ns
(125 MHz). Release 1.2 carries them and is closed at 115 MHz. The speed grade
itself is not closed (run twelfth-pass). None of the changes touches the
register map or the acknowledge cycle of the register port.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Unit
     - Change
     - Reason
   * - ``band_detect``
     - One finishing stage fewer (five), so the decision comes 42 cycles after
       the read of a frame's last sample, and the transmit mask takes taps 42
       to 64. The levels and decisions are registered from sums that hold
       still until the next frame's first bin power, so they are valid at the
       earlier cycle. An assertion in ``dfs_detector`` checks that every
       frame written without a pause is decided within 64 cycles of the read
       of its first sample.
     - At 125 MHz the first sample of a frame is read up to 22 cycles before
       its last. With the decision 43 cycles after the last read, it would
       reach the decision after 65 cycles, beyond the requirements' bound of
       64 cycles.
   * - ``reg_block``
     - The region and word compares of the register address (control words,
       radar types and their words, built coefficients, log) and the shaping
       flag are made on ``reg_addr`` and registered beside ``address_q``. The
       access cycle keeps the register selects, the read AND-OR and the write
       enables. Read data, write effects and the acknowledge cycle are the
       same as before.
     - Release 1.1 timed at 8.0 ns (run grade-baseline): the threshold gates'
       enables failed by up to 0.455 ns at the tree stage and 1.023 ns on the
       first detailed route, and the read path into ``reg_rdata`` by 0.450
       and 0.791 ns, where release 1.1 had +0.10 and +0.11 ns at global route
       at 8.695 ns. Both paths started at the decode of ``address_q``, and
       the read path's launch and capture share a clock branch, so the tree
       gives it nothing back.
   * - ``pfb_filter``
     - The coefficient read for the register port is an AND-OR of the
       coefficients under their address compares, in place of a chain of
       overrides. The addresses are exclusive, so the read data are the same.
     - At 8.0 ns the register read of a coefficient (from ``u_regs`` through
       the coefficient select in ``u_filter`` and back into ``reg_rdata``)
       failed by 0.79 ns at global route (run grade-place, density 0.50).
       Synthesis had kept the overrides as a chain nine gates deep.
