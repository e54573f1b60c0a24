Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults they could show. A second review of the same kind followed, and
later faults found while building the design are listed after it. Each row
gives the failing case, its severity, the fix now in the specification or the
reason for none, and the test or run that covers it. Bench runs are named by
their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The decision came 64 cycles after the read of a frame's last sample, so
       at 40 MS/s its first sample reached it after about 84 cycles.
     - serious
     - The decision comes a fixed 42 cycles after the last read, and a frame is
       blanked when any tap 42 to 64 of the ``tx_active`` delay line is high.
     - RTL assertions on the 42-cycle offset in ``band_detect`` and, for a
       frame written without a pause, on the 64 cycles from its first read in
       ``dfs_detector``; bench run
       ``blanking`` (burst beside ``tx_active`` wholly blanked at the minimum
       guard, the same burst one guard later logged).
   * - R2
     - A plain 8-point FFT centers bins on 0, 5 and 10 MHz, so a radar at
       -9 MHz counts as adjacent and a signal at +11 MHz as in-band.
     - serious
     - Odd-stacked bank with bins at plus and minus 2.5, 7.5, 12.5 and
       17.5 MHz.
     - Model self-test; bench run ``cases`` with the tones case (plus
       and minus 9 MHz in-band, 11 MHz adjacent).
   * - R3
     - Floors updated before the delayed ``tx_active`` reached them, so our own
       signal raised the floor by about 36 dB and blinded the detector.
     - serious
     - Floors update at the decision point and freeze on the same blank.
     - Bench run ``blanking`` (strong own transmission, weak pulse right after
       the guard still logged).
   * - R4
     - MBIST in mid-operation left March data in the macros, so a remove took a
       bin from 0 to 65,535, and the hold-off ended one cycle too early.
     - serious
     - Exit with an idle cycle each side of ``BIST_EN``, then restart the block
       as after reset.
     - Bench run ``mbist``; assertion of the ``BIST_EN`` rule in each SRAM
       wrapper.
   * - R5
     - A burst of one-frame pulses every 46 cycles kept the engine busy for
       2 ms, and searches that waited for an idle engine never ran.
     - serious
     - A due search starts at the next boundary between updates, and the
       backlog restart protects the log.
     - Bench run ``burst`` (a search completes every interval, ``RESTARTS`` as
       predicted).
   * - R6
     - An L sized to 53% at placement reads 56 to 57% after the tree, repair
       and scan.
     - serious
     - The 53% applies to the routed layout, and the placement check uses the
       matching pre-tree figure.
     - Utilization script on the routed layout in ``make signoff``; floorplan
       check in CI at placement.
   * - R7
     - The guard minimum was right only for ``TAPS`` = 4, so at ``TAPS`` = 6
       two frames after a minimal guard still carried our own signal.
     - serious
     - ``GUARD_MIN = 58 + 23 x TAPS``, and ``GUARD`` resets to it.
     - Bench run ``blanking`` with the guard at its reset value.
   * - R8
     - A disable and enable with a full window cleared the bins, and the next
       remove of a pulse added before the clear wrapped a bin to 65,535.
     - serious
     - Every clear restarts the window, and no remove is made for a pulse added
       before it.
     - Bench run ``update`` (disable and enable with a full window);
       assertion in ``hist_bank`` that a decrement never meets zero.
   * - R9
     - A pulse could overwrite an entry between the host's reads of its two
       words, giving a torn record.
     - minor
     - A word-0 read captures both words and the word-1 read returns the held
       one.
     - Bench run ``burst`` (entry written between the two reads).
   * - R10
     - An ADC reset with both Gray pointers at 5 let the read side see 15 words
       in an 8-word FIFO for one cycle before the flush.
     - minor
     - Each side of the FIFO is reset or flushed from both resets, and the
       write pointer copy is longer than the flush (see S1).
     - Bench run ``reset_sweep`` (resets swept over the cycles of a
       transfer).
   * - R11
     - The macro read-path margin was 1.35 ns and the hold figures came from
       typical data.
     - minor
     - The budget uses the kit's slow and fast figures (1.10 ns), and hold delay
       is planned on the log's port A inputs.
     - Placed timing now, routed timing at both corners in the first full pass.
   * - R12
     - A clock edge with MEN low but WEN or REN high still costs 0.53 to
       1.22 pJ, about 3.9 mW over ten ungated macros.
     - minor
     - The wrappers drive REN and WEN low whenever MEN is low.
     - Power check's per-instance macro figures (first full pass).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An ADC reset cleared the FIFO's read side asynchronously while the
       filter and counters behind it kept running, so some saw valid high and
       others low in one cycle, and the frame alignment was lost until a core
       reset.
     - serious
     - The ADC reset reaches the read side only through a two-stage
       synchronizer, as a synchronous flush. The write pointer copy has four
       stages so that the flush still arrives first.
     - Bench run ``resets`` (ADC reset just before a ``clk`` edge with a
       sample ready only drops samples).
   * - S2
     - A backlog restart cleared the histogram but left the backlog, so the
       engine either cleared for ever or later removed entries that had been
       overwritten, wrapping bins to 65,535.
     - serious
     - At the end of the restart clear the engine moves its next pulse to the
       log write pointer and starts the new window there. Skipped pulses are
       never added or removed.
     - Bench run ``burst`` (restarts stop once the burst ends, no bin wraps).
   * - S3
     - An ADC reset alone stopped the sample count, so an interval across it
       was 16,000 samples short, and an open pulse and a partial frame spanned
       the lost time.
     - serious
     - The first sample after the reset carries a discontinuity mark. The core
       discards its partial frame and open pulse, blanks the ``TAPS`` frames
       from the marked one, and sets the break flag on the next record, so no
       interval reaches back over it.
     - Bench run ``resets`` (ADC reset between pulses of a 1 ms radar, no
       count in the short bins).
   * - S4
     - With a search interval of 512 cycles or less a new search was due
       whenever one ended, so updates never ran and the backlog grew.
     - serious
     - After a search, at least one waiting update or clear runs before the
       next search may start.
     - Bench run ``update`` with an interval of 400 cycles
       (``ENGINE_STATUS`` follows ``LOG_STATUS``).
   * - S5
     - The 32-bit timestamp wraps after 107.37 s, so a burst repeated
       2^32 + 40,000 samples later counted as 1 ms intervals.
     - serious
     - A record carries a break flag when it starts 5.12 ms or more after the
       previous logged pulse, measured by a saturating counter, and the engine
       takes no predecessor from before the latest break.
     - Bench run ``cases`` with the gap case (break flag after a
       long gap, no interval counted across it).

Found while building
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Floors that learn from every unblanked frame rise during a 100 us chirp
       (500 frames) to the pulse's own level at a gain of 1/256, which ends the
       pulse early.
     - serious
     - Floors freeze in frames whose in-band decision is high. A
       pulse that reaches ``MAX_WIDTH`` frames is discarded, and the floors
       then update again until the decision falls, so a lasting rise of the
       noise cannot hold the decision high for ever.
     - Model cases; bench run ``cases`` with the chirp and
       overlong cases.
   * - B2
     - Both ports of a log macro would need capture registers if the March
       tested every direction of every port.
     - minor
     - The March writes on each macro's functional write port and reads on its
       functional read port. The unused directions are not tested, and are
       never used.
     - Bench run ``mbist``.
   * - B3
     - With floors frozen by the adjacent decision too, a lasting carrier in the
       adjacent channel froze every floor, in-band included, for good, since the
       overlong release follows the in-band decision only.
     - serious
     - The adjacent decision no longer freezes the floors.
     - Bench run ``cases`` with the overlong and tones cases.

Review of the power-recovery job
--------------------------------

The plan for release 1.1 (the same function and outline class at much lower
power) was reviewed in the same way, by a reviewer who read the requirements,
the plan and parts of the implementation of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Gating a bank's staging registers only during updates leaves the
       capture register stale for searches and for the MBIST comparator, and
       misses the clears after reset, on enable, on leaving MBIST and on a
       backlog restart.
     - serious
     - Each enable is the register's own load condition from the RTL, and a
       gate is added only where the measured activity shows a saving. The
       capture register stays on the free clock. The enables and the cases
       they keep are listed in the specification (RTL freeze, Power recovery
       changes).
     - Locked bench (searches, clears, MBIST in mid-traffic), mutants, and
       the gate-level MBIST and scan checks of the next full pass.
   * - P2
     - A placed database has no tree and the timer's default activity ignores
       gate enables, so a step shows no saving or a false one while setup,
       hold and clock slew sit at their edges.
     - serious
     - A power stage runs the locked workload on each step's netlist after
       global route, reports power with that activity and the global-route
       parasitics, and times setup, hold, the gating checks and the clock slew
       on the same database.
     - ``make flow-power`` (report ``9_power.txt``), in run tree-sizing and
       each later run record.
   * - P3
     - A leaf drives at most 8 sinks, so leaves of 10 to 20 registers cannot
       exist. The ``delaybuf_*`` cells are the tree builder's balancing
       buffers on the root cell, and removing the flow's early-gate buffers
       would add hold cells.
     - serious
     - Leaves of ``sg13g2_buf_4``, upper buffers and balancing buffers of
       ``sg13g2_buf_8`` except on nets over 300 um, each size chosen by the
       slew of its loads. The early-gate buffers stay, and hold cells are
       counted in every run.
     - Clock tree report and hold-cell count of run tree-sizing and the next
       full pass.
   * - P4
     - Smaller clock buffers save about 87,000 um2, so the release 1.0 L falls
       to about 51% against 52.5 to 53.5%, and the notch, pins and taps of a
       released block move.
     - serious
     - The placement growth factor is derived again from a routed pass of the
       new design before the outline, and the notch scales with the L. The
       integration notes list the new notch and every pin and tap move.
     - Utilization and floorplan checks, the abstract read-back of the
       release run.
   * - P5
     - With a power goal open after three attempts, notes and views would
       still be rebuilt from the unsigned layout and tagged.
     - serious
     - No new release tag until sign-off passes with both power goals. Until
       then the integration notes and views stay on release 1.0, and the
       README marks the new figures as not signed off.
     - README and the tag list.

Findings on release 1.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The own clock-path slew check read the slow and fast corners only,
       where the specification asks for every corner and mode.
     - minor
     - The check also runs at typical, one session for each mode and corner.
     - ``check-clock-slew`` and its bad case at all three corners (release
       1.0: 0.186, 0.160 and 0.147 ns).
   * - F2
     - The kit's extra DRC rules had never been run on the layout.
     - minor
     - ``make drc-extra`` runs on the first routed layout of release 1.1 and
       on the release GDS.
     - Runs ninth-pass (first routed layout on the 1.1 outline) and tenth-pass
       (release GDS): 862 rules, 0 markers on each.
   * - F3
     - The flow's final report read hold at fast 13 ps below sign-off
       (+0.052 against +0.065 ns).
     - minor
     - The fast SPEF was extracted a second time in a session that had
       scaled the slow one, and ``adjust_rc`` scales by the ratio to its last
       factor, so it held 0.88 / 1.12 of the capacitance. One extraction is
       now scaled for each corner.
     - Implementation notes (Flow report against sign-off); +0.065 ns on the
       same layout with the fix.
   * - F4
     - Stage hashes held the absolute RTL path and the netlist the RTL's
       path in ``src`` attributes, so a build folder served only a checkout
       at the same path.
     - minor
     - Hashes use paths relative to the checkout, and synthesis drops the
       ``src`` attributes.
     - Two checkouts at different paths gave the same synthesis and
       floorplan stamps and a byte-identical netlist.
   * - F5
     - The integration report printed "run not named" unless told, and the
       clock tree report printed 999999997 where a macro has no launching
       register.
     - minor
     - The report names the checkout's commit when no run is given, and the
       tree report prints "none".
     - ``make report-integration``; ``8_cts_clock.txt`` of run tree-sizing.
   * - F6
     - The ``clk`` spread grew from 0.686 to 0.843 ns without a traced cause.
     - minor
     - The clock tree report names the branches at each end of the spread,
       with the stages of one path each. On release 1.0 the early end is
       ``u_search.u_sum_gate`` behind an ECO sibling and the late end the
       ``u_pri_gate`` branches behind chains of seven balancing buffers.
       The growth from run fifth-pass could not be traced, since its database
       no longer exists.
     - ``report-clock-tree`` on release 1.0 and on each later run.

Review of the clock-gating changes
----------------------------------

The gates added for release 1.1 (specification, RTL freeze, Power recovery
changes) were reviewed by a reviewer who had no part in them, with formal
proofs of each changed unit against its release 1.0 form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``hist_bank``: an increment followed 0, 1, 2, 3 and 10 cycles later by
       updates to the same and to another bin, with and without a search read
       between, decrements back to back, clears right behind an update, MBIST
       starting with an update in flight, MBIST exit and its clears, reset in
       mid-update. No fault found.
     - none
     - None needed. Held match flags are cleared by the edge that loads the
       next request, a cycle before any write reads them.
     - Equivalence proof of the gated and the release 1.0 bank (abc pdr, the
       gate as a latch and an AND, every input free); directed simulation of
       the cases, 75 writes; locked bench.
   * - G2
     - Filter, FFT, bin power and floor stages: every reader of a gated
       register, the frame boundary, the FFT's hold register and transform
       steps, reset and an ADC flush in mid-frame, samples on consecutive
       cycles. No fault found. ``bin_last`` and ``power_last`` now stay high
       between frames, and are read only with their valid bits.
     - none
     - None needed.
     - Proofs of each unit against release 1.0 with data compared while valid,
       and of each reader ignoring its data inputs while their valid bit is
       low; locked bench.
   * - G3
     - Scan and reset: every new gate has ``scan_en`` on its test enable and
       is open in reset, and every register behind it has an asynchronous
       reset. No fault found.
     - none
     - None needed.
     - Gate-level scan shift and four-state reset checks of the release run.
   * - G4
     - The specification said that every valid bit stays on the free clock,
       but the bank's valid bits are behind its gate.
     - minor
     - The specification now says so and why they hold.
     - The ``hist_bank`` proof of G1.
   * - G5
     - ``last_valid_q`` in the bank's enable is not needed: the proof passes
       without it. It keeps the gate open one more cycle after each run of
       writes, and no functional test can tell it is there.
     - minor
     - Kept, since the RTL of the release run has it. It costs one gated cycle
       of 68 registers a bank after each write burst.
     - The ``hist_bank`` proof of G1; mutants pass.


Review of the speed-grade job
-----------------------------

The plan for the 125 MHz speed grade (``clk`` at 8.0 ns with every other
target unchanged) was reviewed in the same way, by a reviewer who read the requirements, the
plan's speed-grade section, the earlier findings, the landed specification,
implementation notes, constraints, tree script and README, and the tree-stage
and global-route reports of a clean build of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At 8.0 ns a sample lasts 3.125 cycles, so a frame's first sample is
       read up to 22 cycles before its last. With the decision 43 cycles after
       the last read, the first sample reaches it after 65 cycles, beyond the
       64 that the requirements fix, and outside the mask's taps 43 to 64.
       ``SEARCH_INTERVAL``'s reset value of 115,000 cycles is 0.92 ms at
       125 MHz.
     - serious
     - The decision comes 42 cycles after the last read, with the mask on
       taps 42 to 64 (64 cycles at 125 MHz, 63 at 115 MHz). An assertion
       counts from each frame's first read. The reset value of
       ``SEARCH_INTERVAL`` stays, and software writes 125,000 for 1 ms at
       125 MHz (specification, Search; integration notes). Only one finishing
       stage of ``band_detect`` is spare, so a stage added to ``fft8``,
       ``bin_power`` or ``band_detect`` may take at most one cycle.
     - The assertion in ``dfs_detector`` in every bench run: the longest
       distance is exactly 64 cycles at 8.0 ns and 63 at 8.695 ns. It fires
       on release 1.1's ``band_detect`` at 8.0 ns. Bench runs ``blanking`` and
       ``cases`` at 8.0 ns.
   * - S2
     - ``design.json`` gave ``clk`` 8.695 ns and the sign-off command adds that
       period to every bench run, so the bench, gate-level runs, coverage and
       mutants would stay at 115 MHz and S1 would pass every test.
     - serious
     - Period and target in ``design.json`` at 8.0 ns, and one bench run kept
       at 8.695 ns. The locked ``tones`` case places its transmit window in
       cycles for 115 MHz, so it is that run, and ``tones_125`` carries the
       same case with its window for 125 MHz.
     - The bench's first line names each run's period (``clk 8.695 ns`` for
       ``tones``, 8.0 ns for the others).
   * - S3
     - ``reg_rdata`` and the threshold gates' enables are decoded from
       ``address_q`` in the access's second cycle. Launch and capture share
       a branch, and the interface acknowledges in the second cycle, so
       neither a tree change nor a stage can help.
     - serious
     - The region and word compares of ``reg_addr`` are registered beside
       ``address_q`` in the request cycle; the second cycle keeps only the
       select, the read AND-OR and the write enables (specification, RTL
       freeze, Speed grade changes).
     - The locked bench's register runs; an equivalence proof of the new
       against the old ``reg_block`` (all outputs, reset free); the paths'
       slack in the release 1.2 run records.
   * - S4
     - Routed cells of 1,118,750 um2 sit at 52.98%, and 20,800 um2 more
       reach the band's top of 53.5%. One pipeline stage on the search sums
       and FFT products alone adds about 20,000 um2 before sizing and hold
       cells, so the outline, notch, pins and taps would move again.
     - serious
     - The job's net additions are budgeted at 20,000 um2 with the removed
       balancing chains counted against them (specification, Budgets); the
       growth factor is measured again on the first routed 8.0 ns pass, and
       any larger growth derives the L again within the die box.
     - The utilization and floorplan checks; ``make report-pin-moves``
       against release 1.1.

Findings on release 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F7
     - The README did not say what is open: the missed aims of release 1.1,
       the hold cells kept and the untraced differences stood only in run
       records. It named tags, which a clone of the repository does not
       carry, and no commits.
     - minor
     - The README has a section of open items, each with its figure and run,
       and names the commit of each release beside its tag.
     - README, Open items and Status.
   * - F8
     - The specification's Budgets table still gave the plan's 35 mW and
       30 mA and the 8.695 ns read path.
     - minor
     - The table gives each release's figures with its run and the 8.0 ns
       budgets of release 1.2.
     - Specification, Budgets.
   * - F9
     - The release run records gave no worst paths.
     - minor
     - ``make report-paths`` lists the five worst setup endpoints at slow and
       hold endpoints at fast for each mode and path group, with both clock
       arrivals and the pin where the clock paths part, one session for each
       mode and corner.
     - Run tenth-pass, section Worst paths; every later release record.
   * - F10
     - Two clean builds of the same flow inputs gave GDS files that differ
       while the DEF does not (runs tenth-pass and eleventh-pass).
     - minor
     - The difference was 338 date records that KLayout writes. The stream
       stage now writes none and fails if the library record carries a date.
       The databases differ after global route in the pin access data of 96
       antenna diodes, which the DEF does not carry.
     - Two streams of tenth-pass's DEF compared byte for byte (implementation
       notes, Reproducible GDS).
   * - F11
     - The flow's final report read fast setup at ``mbist_done`` 20 ps above
       sign-off.
     - minor
     - The report stage read the SDC before the parasitics, so
       ``at_mean_arrival`` chose a reference register 0.021 ns later at fast
       than sign-off's. The report and hand-off stages now read the SPEF
       first.
     - Implementation notes (Flow report against sign-off); +3.278 ns and
       every output port within 0.001 ns of sign-off on tenth-pass's layout.
   * - F12
     - The block had no decoupling capacitance, on the statement that the
       kit's decap cells break M1.b, which no run record showed.
     - minor
     - Decap cells go into the free rows at the end of global route, every
       second row and two sites beside each cell left for the ECO, reported
       by region. M1.b stayed clean with decap placed before detailed
       routing and with decap added after it.
     - Run decap-trial (1,519 pF on release 1.1's database, Metal1 0
       markers); ``reports/9_decap.txt`` of every run.
   * - F13
     - The gating proofs ran in neither CI nor ``make signoff``.
     - minor
     - Both run them with their bad case.
     - ``make ci`` and ``make signoff`` (``prove-gating``,
       ``prove-gating-bad``).
   * - F14
     - The lost reset of ``u_floor.delta_valid_q`` (mutant 10) survived in one
       clean build, and the README's mutant figures came from release 1.0's
       RTL.
     - minor
     - The extra bench ``floor_reset_tb`` resets the block in every phase of
       a frame and checks floors, decisions, records and reset values at the
       ports. It does not catch the mutant: a stale step after reset writes
       0 into bin 0's candidate, which every frame rewrites before its
       decision commits it, so no port differs outside scan mode. The
       sign-off command sets that mutant aside by rule in our runs.
     - Verification notes (Results); mutant runs of the release 1.2 work.

Findings on the speed-grade work
--------------------------------

Faults of the design as it stood after the speed-grade work, found after its
layout. Release 1.2 carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Reset shaping values (``FLOOR_SHIFT`` 8), ``TAPS`` 3, 3 LSB rms of
       noise and no signal: the integer floors walk down to 0, since every
       frame with ``P < F`` lowers a floor by at least one, and the in-band
       decision is high in 69% of the frames (model, 20,000 frames).
     - serious
     - Floors with fraction bits (Power, floors and decisions; see D1 and D2
       for their number and the sums).
     - ``floor_noise_tb`` (384 records in 4,000 frames before, none after);
       the model's floor check.
   * - E2
     - A pulse open at width 10 when ``MAX_WIDTH`` is lowered to 5 is logged
       with width 12, since the discard compared for equality.
     - minor
     - Discard at or above ``MAX_WIDTH`` (Pulse detector).
     - ``width_limit_tb``.
   * - E3
     - ``adc_valid`` low for one to twelve periods after one of a frame's
       first seven words: the 64-cycle latency assertion stops the
       simulation, although the frame is processed correctly.
     - minor
     - The bound is asserted on frames written without a pause, and the
       specification (Decision timing) states what holds with a pause.
     - ``stream_pause_tb`` (all 84 positions and lengths).
   * - E4
     - ``mbist_en`` was held by case analysis in ``func`` and ``mbist`` and
       timed only in ``shift``, about +0.35 ns at 8.695 ns against its 4.3 ns
       budget by estimate, and ``scan_en`` was timed in no mode.
     - serious
     - ``mbist_en`` is free in ``mbist``, and the flow's timing stages work
       in ``mbist``. ``scan_en`` stays at 1 in ``shift``: free, it reaches
       chain 7 from its budget on ``clk`` as a crossing that no bound of at
       most 8 ns covers with 16 ns of budget, so an own check times it into
       each chain from that chain's own clock.
     - Run test-mode-trial (+1.47 ns and +16.66 ns before repair); sign-off's
       timing in every mode and ``check-scan-enable`` on the release layout.
   * - E5
     - The clock-width check judged only nets whose loads were all buffers,
       so the trunk's tap nets and every net into a clock gate went unjudged.
     - minor
     - It judges the tree stage's own choice, buffers or clock gates, and
       fails when no judged net feeds a gate.
     - ``check-clock-width`` and its new bad case (a net into a gate
       narrowed).

Review of the release 1.2 fixes
-------------------------------

The changed plan (floors, the pulse discard, decision timing with a pause,
the timing modes and the outline) was reviewed in the same way, by a reviewer
who read only the requirements and the specification and interface as
changed, and who modelled the floor and decision loop over millions of
frames. The rows give the review's figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Decisions on the sum of the floors' integer parts: at a mean bin power
       of 0.95 (about 1 LSB rms) every part is 0, ``F_in`` is 0, the
       threshold falls to ``S_in`` of about 11, and noise gives about
       2 x 10^-2 detections a frame.
     - serious
     - The sums are taken with the fraction bits and cut to integers once.
     - ``floor_noise_tb`` at weak noise.
   * - D2
     - With 15 fraction bits at ``FLOOR_SHIFT`` 15 the step keeps a dead band
       of one unit: a mean power of 0.88 leaves the floor at 0 and one of
       1.67 at 1.0.
     - serious
     - 19 fraction bits, within 1/16 of the mean at every ``FLOOR_SHIFT``.
     - The model's floor check (``make model-check``, with 15 bits seen to
       fail); the bench matches the model bit for bit.
   * - D3
     - ``tx_active`` falls, then ``adc_valid`` pauses for 1 us: frames holding
       samples of our own transmission are decided after the guard has
       ended and are logged. A pause of more than about 24 cycles at 115 MHz
       right after a transmission is enough. A one-sample gap beside a strong
       adjacent carrier also raises the in-band power of the frame across it
       by 24 to 28 dB.
     - serious
     - FIFO reads are tagged while ``tx_active`` is high and for 25 reads
       after, counted in reads, and a frame with a tagged read is blanked with
       the ``TAPS - 1`` frames after it (specification, Decision timing and
       the transmit mask). The rise across a gap beside a carrier is not
       changed: with no sample lost the stream carries no mark, and the
       filter sees the carrier's phase step.
     - ``tx_pause_tb`` at ``TAPS`` 3 and 6, the model's mask check.
   * - D4
     - ``mbist`` is fixed at 115 MHz while a 125 MHz grade would need 8.0 ns
       there too.
     - minor
     - Release 1.2 runs at 115 MHz in every mode. A speed grade sets both
       periods.
     - Sign-off modes of the release layout.
   * - D5
     - The text did not say that ``mbist`` defines ``adc_clk`` and the sample
       bus budgets as ``func`` does.
     - minor
     - Stated in the specification's modes paragraph; the SDC shares them.
     - ``flow-check`` in every mode (no unconstrained endpoint).
   * - D6
     - A pulse open at width 100 while ``MAX_WIDTH`` is lowered to 50 and the
       next frame is low: the text did not say whether a record of width 100
       is logged, and the RTL logged it.
     - minor
     - A pulse that closes at or above ``MAX_WIDTH`` is discarded.
     - ``width_limit_tb`` (second case).
   * - D7
     - A lasting noise rise of 30 dB with our own transmission every 300 us:
       each blank ends the overlong state, so the floors never learn, and a
       pulse of about 1,400 frames is logged every 300 us.
     - minor
     - None: the overlong state ends at a blanked frame as specified since
       release 1.0, and changing it is a new feature. Listed as an open item.
     - Open item in the README.
   * - D8
     - The Budgets row still capped release 1.2 at 20,000 um2 of additions
       on release 1.1's outline.
     - minor
     - The row gives the speed grade's cap and release 1.2's outline.
     - Specification, Budgets.

Review of the transmit mask change
----------------------------------

The tags on the FIFO reads were reviewed by a reviewer who read only the
requirements and the specification and interface as changed. The review ran
about 7,700 simulated cases against a model of the rule and the truth of which
frames hold our own samples: single pauses of 1 to 200 periods from 4 us before
``tx_active`` falls to 1.2 us after it, several pauses and a second
transmission 1 to 300 cycles later, ``GUARD`` at 0 and at its reset value, ADC
resets of 200 ns and 1 us around the fall, core resets after it, ``TAPS`` 3 and
6, at 115 and 125 MHz. Under the specification's allowances no frame with an
own sample was decided unblanked, where the cycle mask alone missed frames in
792 of 3,264 single-pause cases. Each frame's tag reached exactly its decision
and the ``TAPS - 1`` frames after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - 125 MHz, ``TAPS`` 3, 16 samples of ADC latency, no pause, ``GUARD``
       127: the 25th tagged read is decided after the guard, and the frame
       after the last own frame, which holds no own sample, is blanked. A
       pulse starting there is logged one frame short. In random runs 5 of 93
       transmissions at ``TAPS`` 3 and 29 of 108 at ``TAPS`` 6 lost a frame
       so.
     - minor
     - None at 115 MHz, where the guard outlasts the tags by at least 11
       cycles. The specification states the overrun at 125 MHz and the
       ``GUARD`` of ``58 + 25 x TAPS`` that avoids it, for the deferred speed
       grade.
     - Specification, Decision timing and the transmit mask.
   * - T2
     - ``rst_n`` rises as ``tx_active`` falls after 2,708 cycles, with 16
       samples held by the ADC: the count left reset at zero, the held samples
       filled frames 0 and 1, the mark blanked frames 0 to 2, and frame 3,
       which reaches back to frame 1, was decided unblanked. Read literally,
       the text tagged the first 25 reads instead.
     - minor
     - The count resets full, so the first 25 reads after a core reset are
       tagged (specification, Resets).
     - ``floor_reset_tb`` predicts frames 0 to ``TAPS`` + 2 blanked after each
       reset.
   * - T3
     - The text derived the reset ``GUARD`` from the fall of ``tx_active``
       at 115 MHz and from tap 64 at 125 MHz. Counted from tap 64, 115 MHz
       needs 22 cycles less, and that surplus is what keeps the tags inside
       the guard there.
     - minor
     - The specification says so and that the reset value must not be
       trimmed to the allowances.
     - Specification, Decision timing and the transmit mask.
   * - T4
     - The rule counts FIFO reads, which a testbench at the ports cannot see,
       and the ADC allowance and the alignment of ``tx_active`` were not in
       the interface.
     - minor
     - The interface states both conditions, and the specification gives the
       read delay in ``clk`` edges (Sample FIFO).
     - Interface, Ports.

