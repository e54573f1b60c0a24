DFS pulse detector interface
============================

This is what the chip sees of ``dfs_detector`` at its ports and registers. It is
meant to be complete enough to verify the block from, and it gives the outcome,
or states that the order is free, wherever requests can meet on one address or
resource. The function behind the registers is described in the specification
(*DFS radar pulse detector*).

Ports
-----

=========== ==== ===== ========== ===========================================
Port        Dir  Width Clock      Description
=========== ==== ===== ========== ===========================================
clk         in   1                core clock, 115 MHz
rst_n       in   1                core reset, active low
adc_clk     in   1                ADC clock, 40 MHz, asynchronous to clk
adc_rst_n   in   1                ADC reset, active low
adc_valid   in   1     adc_clk    sample strobe
adc_i       in   12    adc_clk    in-phase sample, two's complement
adc_q       in   12    adc_clk    quadrature sample, two's complement
reg_req     in   1     clk        transfer request
reg_write   in   1     clk        1 for a write, 0 for a read
reg_addr    in   12    clk        word address
reg_wdata   in   32    clk        write data
reg_ack     out  1     clk        transfer acknowledge
reg_rdata   out  32    clk        read data, valid while reg_ack is high
tx_active   in   1     clk        own transmission in progress
irq         out  1     clk        interrupt, active high
test_mode   in   1     static     test mode, reset synchronizers bypassed
scan_en     in   1                scan shift enable
scan_in     in   8                scan chain inputs (chain 7 on adc_clk)
scan_out    out  8                scan chain outputs
mbist_en    in   1     clk        run memory BIST while high
mbist_done  out  1     clk        memory BIST finished
mbist_fail  out  1     clk        memory BIST found a fault
=========== ==== ===== ========== ===========================================

Timing at the ports counts from the mean clock arrival at the registers. Inputs
of the sample bus arrive up to 9.0 ns after ``adc_clk``. The register port,
``tx_active``, ``irq`` and the BIST ports have 4.3 ns in and out (3.9 ns for
``tx_active``), and every port has 16 ns in ``shift``. Inputs are driven by
``sg13g2_buf_2`` and outputs load 20 fF.

``adc_valid`` may be low in any period, and samples keep their order across a
pause. The ADC may hold up to 16 samples, so that at most 16 samples taken
before any instant are written after it. ``tx_active`` must be high, to within
one ``clk`` cycle, whenever the ADC takes a sample of our own transmission.
Under these two conditions no frame that holds or reaches back to such a
sample is decided unblanked, whatever the pauses.

Reset lengths
~~~~~~~~~~~~~

Both resets must be held low for at least 8 ``adc_clk`` periods (200 ns), alone
or together, at any time. After ``rst_n`` rises the core leaves reset on the
second ``clk`` edge. Samples are taken from the third ``adc_clk`` edge after
either reset rises.

Both resets assert asynchronously and are released through the reset
synchronizers, so they take no port budget. Their delay is stated at the clock's
edge at the pin, and every path from them is bounded by 8.0 ns from the pin
without clock latency, like the clock-domain crossings. Neither has a removal
check.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write,
``reg_wdata``, and holds them until ``reg_ack``. A transfer completes in the
cycle in which ``reg_req`` and ``reg_ack`` are both high, and ``reg_rdata`` is
valid in that cycle. ``reg_ack`` is high for one cycle. The block registers the
request in the first cycle it is high and decodes it in the next, so a register
access is acknowledged in the second cycle after the request is first seen. A
log or histogram read may wait longer (see below). If ``reg_req`` stays high
after an acknowledge, it is a new transfer, acknowledged no earlier than the
third cycle after the previous one. No acknowledge is given while the core is in
reset, so a request made during reset or in the first cycle after ``rst_n``
rises completes after the core has left reset.

Writes to read-only registers and to unmapped addresses are acknowledged and
ignored. Unmapped addresses read as zero.

Address map
~~~~~~~~~~~

============= ==================== ====================================
Word address  Block                Notes
============= ==================== ====================================
0x000-0x03F   control and status
0x040-0x05F   radar types          4 words for each of 8 types
0x100-0x13F   filter coefficients  ``c[r][p]`` at 0x100 + 8r + p
0x800-0xBFF   pulse log            entry e, word w at 0x800 + 2e + w
============= ==================== ====================================

Control and status registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shaping registers (S in the table) change how pulses are detected, and so what
enters the histogram. They are written only while ``CTRL.enable`` is 0. A write
to one while the detector is enabled is ignored and sets
``STATUS.write_ignored``. The filter, the floors and the pulse detector keep
running while the detector is disabled, and a frame in the pipeline while a
shaping register is written may use the old or the new value.

======= =============== ==== ========== =================================================
Address Name            Type Reset      Fields
======= =============== ==== ========== =================================================
0x000   ID              RO   0x0DF50100 block identifier
0x001   CTRL            RW   0          [0] enable
0x002   STATUS          RO   0          [0] enabled (``CTRL.enable``), [1] clear
                                        running, [2] search running, [3] update
                                        running, [4] write_ignored (sticky, write 1
                                        to bit 4 of STATUS to clear), [5] MBIST
                                        running
0x003   IRQ_STATUS      W1C  0          [7:0] type matched since last cleared
0x004   IRQ_ENABLE      RW   0          [7:0] interrupt enable per type
0x005   SEARCH_INTERVAL RW   115000     [23:0] search period in clk cycles, 0 stops
                                        the timer
0x006   GUARD           RW,S 58+23T     [15:0] blank hold after tx_active, clk cycles
0x007   FLOOR_SHIFT     RW,S 8          [3:0] floor tracker gain shift (1 to 15)
0x008   INBAND_OFFSET   RW,S 53         [9:0] in-band threshold over floor, lg units
0x009   ADJ_OFFSET      RW,S 53         [9:0] adjacent threshold over floor, lg units
0x00A   MAX_WIDTH       RW,S 2048       [11:0] width in frames at which a pulse is
                                        discarded as overlong
0x00B   SAMPLE_COUNT    RO   0          [31:0] samples read from the FIFO since reset
0x00C   LOG_STATUS      RO   0          [8:0] next log entry to be written,
                                        [31:16] pulses logged since reset (wraps)
0x00D   ENGINE_STATUS   RO   0          [8:0] next log entry the engine handles,
                                        [24:16] pulses in the window (0 to 256)
0x00E   RESTARTS        RO   0          [15:0] backlog restarts since reset
0x00F   UPDATE_MAX      RO   0          [7:0] longest pulse update in clk cycles since
                                        last cleared; any write clears it
0x010   SEARCH_COUNT    RO   0          [15:0] searches completed since reset
0x011   SEARCH_RESULT   RO   0          [7:0] types matched by the latest search
0x012   CHIRP_COUNT     RO   0          [8:0] chirped pulses in the window
0x013   MBIST_STATUS    RO   0          [9:0] fail per macro (banks 0 to 7, log word
                                        0, log word 1), [16] done
0x014   HIST_INDEX      RW   0          [11:0] histogram bin for HIST_DATA
0x015   HIST_DATA       RO   0          [15:0] count of bin HIST_INDEX
======= =============== ==== ========== =================================================

``GUARD`` resets to ``58 + 23 x TAPS`` (127 with ``TAPS`` = 3). Frames that
hold or reach back to samples read while ``tx_active`` is high, or within 25
reads after it falls or after the core reset, are blanked at any ``GUARD`` and
through any pause of ``adc_valid`` (specification, Decision timing and the
transmit mask).
``FLOOR_SHIFT`` of 0 is taken as 1. ``INBAND_OFFSET`` and ``ADJ_OFFSET`` are in
steps of 1/16 octave, so 53 is about 10 dB. ``MAX_WIDTH`` of 0 is taken as 1.
Bits outside the fields read as 0. ``FLOOR_SHIFT`` and ``MAX_WIDTH`` read back
as written, 0 included.

From the start of a histogram clear the window count in ``ENGINE_STATUS`` reads
0, and at the end of the clear the next entry becomes the log write pointer as it
stood when the clear was asked for.

Radar types
~~~~~~~~~~~

Type ``t`` (0 to 7) has four words at 0x040 + 4t. All reset to 0.

======== =========== ====================================================
Offset   Name        Fields
======== =========== ====================================================
0        TYPE_CTRL   [0] PRI test enable, [1] stagger test enable, [2] chirp
                     test enable, [16:8] chirp count threshold
1        PRI_WINDOW  [11:0] first bin, [27:16] last bin
2        STAG_WINDOW [11:0] first bin, [27:16] last bin
3        THRESHOLDS  [15:0] PRI sum threshold, [31:16] stagger sum threshold
======== =========== ====================================================

A window with its first bin above its last bin is empty. A test passes when its
sum (or the chirp count) is at least its threshold.

Filter coefficients
~~~~~~~~~~~~~~~~~~~

``c[r][p]`` for branch r (0 to 7) and tap p (0 to ``TAPS`` - 1) is at
0x100 + 8r + p, signed 16-bit in bits [15:0], read back sign-extended. Other
addresses of the block read as zero. Writes to them are ignored and never set
``STATUS.write_ignored``. Coefficients are shaping registers and
reset to 0, so the host programs a prototype filter before enabling.

Pulse log
~~~~~~~~~

Entry e (0 to 511), word w (0 or 1) is read at 0x800 + 2e + w; the record format
is in the specification. Writes are ignored. Entries not yet written since the
last reset read as undefined data. After a complete MBIST run every entry not yet
written again holds the March's last background, 0x55555555 in both words of an
even entry and 0xAAAAAAAA in both words of an odd one.

Requests that meet
------------------

================================ ===============================================
Case                             Outcome
================================ ===============================================
host log read and engine on      The engine has priority on port B. A host read
log port B                       waits at most for the log reads of one pulse
                                 update (34 cycles), and reg_ack comes at most 40
                                 cycles after the request.
host read of an entry while      The read is never made in the cycle in which port
that entry is written            A writes the same entry. It is delayed by one
                                 cycle and returns the new record.
host reads word 0 then word 1    A read of word 0 reads both macros and holds word
of one entry                     1. The next read of word 1 of that entry returns
                                 the held word, even if a pulse has overwritten the
                                 entry in between, so a record is never torn. A read
                                 of word 1 of any other entry reads the macro.
both ports of one macro on one   A hist_bank forwards from its two writes in flight
word in one cycle                and ignores the memory's data. The log never reads
                                 the entry that port A writes in the same cycle.
                                 The result is as if the write came first.
register write during an update  Shaping registers are refused while enabled. A
or a search                      write to a type register during a search makes
                                 that search's result unspecified for that type
                                 only; the other types and the histogram are not
                                 affected. IRQ_ENABLE, IRQ_STATUS and
                                 SEARCH_INTERVAL take effect in the next cycle. A
                                 SEARCH_INTERVAL at or below the count the timer
                                 has reached makes a search due in the next
                                 cycle. A search result and a W1C write to the
                                 same bit in one cycle leave the bit set.
CTRL.enable cleared during an    The running operation finishes, then the engine
operation                        stops. Counts are kept. Pulses closing while
                                 disabled are not logged.
CTRL.enable set                  The histogram is cleared (512 cycles) and the
                                 window restarts at the next pulse logged. A
                                 write of 1 while enabled changes nothing.
search timer against updates     A due search starts at the next boundary between
                                 operations. Updates wait for it. After a search
                                 at least one waiting update or clear runs before
                                 the next search starts.
search timer during a search     A search that falls due while one runs is
                                 dropped. One that falls due while one is pending
                                 merges with it.
HIST_DATA read                   The read uses bank port A between engine
                                 operations, so it may wait for a running clear,
                                 update or search (at most 600 cycles).
mbist_en rises during traffic    Functional requests are held off from one cycle
                                 before BIST_EN rises. Pulses closing during MBIST
                                 are not logged, log and histogram reads return 0,
                                 and no search runs. Registers stay accessible.
mbist_en falls                   After one idle cycle BIST_EN falls, and one cycle
                                 later the block restarts its log, histogram and
                                 window as after reset. Configuration is kept,
                                 and so are SAMPLE_COUNT, RESTARTS, SEARCH_COUNT,
                                 SEARCH_RESULT, IRQ_STATUS and the floors.
                                 UPDATE_MAX and CHIRP_COUNT return to 0.
first cycle after rst_n rises    Not acknowledged until the core has left reset
                                 (two clk edges), then served normally.
first cycle after adc_rst_n      Samples are taken from the third adc_clk edge
rises                            after either reset rises. The first one carries
                                 the discontinuity mark.
================================ ===============================================

Interrupt
---------

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered. It falls in the
cycle after the W1C write that clears the last enabled pending bit.
