# dfs_detector

`dfs_detector` is the DFS radar pulse detector of a 5 GHz small-cell monitor
radio, a hard block in IHP SG13G2 that sits beside the ADC in an L-shaped
outline. It takes 12-bit I/Q samples at 40 MS/s across a clock-crossing FIFO,
splits them into eight 5 MHz bins with an odd-stacked polyphase filter bank and
an 8-point FFT, tracks the noise floor of each bin, and logs every radar pulse
(width, peak power, start and end bin, timestamp) to a 512-entry log in two SRAM
macros. A 4,096-bin interval histogram in eight SRAM macros is searched every
millisecond against eight programmed radar types, and a match raises `irq`. The
core runs at 115 MHz. A register port programs the block and reads the log, and
memory BIST, full scan and clock gating are built in.

![Routed layout of the L, run sixteenth-pass](runs/layout.png)

The picture is the routed layout of run sixteenth-pass, from which release 1.4
is built: the log pair in the southwest corner, the eight histogram banks in
two rows in the south leg, the filter bank and FFT in the northwest quadrant,
and the notch left for the ADC.

## Status

**Release 1.4 is the signed-off release.** It mends the antenna faults of
release 1.3's layout. That GDS breaks the antenna ratio on 13 SRAM inputs (up
to 262 on Metal3 against 200, on release 1.3's layout built again), since the
SRAMs' own wiring and gates are not in the abstract that `check_antennas`
reads, and the kit's antenna deck counts a diode or driver that only a higher
metal joins. Global route now puts a
diode beside every SRAM input whose driver stands more than 60 um from the pin,
and beside every gate that an SRAM output drives (implementation notes, Stages).
The own check `check-antenna-gds` runs the kit's deck, edited to count a diode
only from the metal that joins it, on the final GDS with the macros' layout: 0
markers on release 1.4.

Release 1.4 also adds the four-state register read bench (`make
bench-fourstate`, in CI), which catches a read mux in `reg_block` without its
default. That fault passes every two-state bench, since only HIST_DATA read
under MBIST shows it, as an unknown word (verification notes, Four-state
register reads).

The RTL, ports, register map, port budgets, outline, pins and taps are release
1.3's, and `clk` runs at 115 MHz. It carries the RTL changes and clock tree of
the 125 MHz speed grade, which is not closed (open items).

Its layout is run sixteenth-pass: `make flow-layout` in the working tree at
commit 9782945 on a new build folder, then `make signoff` in the same tree
(record `runs/sixteenth_pass.rst`). On that layout `signoff run` gave `SIGNOFF
PASS dfs_detector: 30 passed`, `signoff run --record` gave `SIGNOFF PASS
dfs_detector: 29 passed` and wrote `runs/signoff.csv`, `signoff run --release`
gave `SIGNOFF PASS dfs_detector: 30 passed`, and every own check passed (12 of
12). No clean build of the release commit was run.

| Release | Tag | Commit of the tag | Layout run | Flow inputs of the layout |
|---|---|---|---|---|
| 1.0 | `release-1.0` | 958b082 | seventh-pass | 9d861c8 |
| 1.1 | `release-1.1` | b6bbe04 | tenth-pass, eleventh-pass | 9b496e0 |
| 1.2 | `release-1.2` | b5e742f | fourteenth-pass | 0467535 through the first route's extraction, cc7a3d5 from the ECO on |
| 1.3 | `release-1.3` | b7811da | fifteenth-pass | ead4ab3 |
| 1.4 | `release-1.4` | 8a95f94 | sixteenth-pass | 9782945 |

A clone of `main` holds no tags unless they are fetched, so each release is
named by its commit too. Each release stays buildable from its commit.

RTL freeze is declared: the RTL stands as at commit 539bf54, and a later change
needs a reason from a report, a review or a failing test (specification, RTL
freeze). There is one level only, so no flat timing across levels is needed.
No ECO script or metal patch lies outside the flow: the ECO stage of the flow
is part of every layout.

## Open items

| Item | Figure | Run or test |
|---|---|---|
| `scan_en` in sign-off | mode `shift` holds `scan_en` at 1: free, it reaches chain 7 from its 16 ns budget on `clk` as a crossing, and no `set_max_delay` of at most 8 ns (the locked maximum) can bound it; `check-scan-enable` times it instead (+17.636 ns setup, +0.557 ns hold) | sixteenth-pass |
| antennas inside the SRAMs | the sign-off command's antenna check is `check_antennas`, which sees only the abstracts' Metal2 figures of the SRAMs and passed release 1.3's faults; the own check `check-antenna-gds` judges the GDS instead (0 markers). No pending row can stand for it, since the command's check passes | sixteenth-pass |
| SRAM inputs without a diode of their own | 1,326 of 2,096 inputs have a driver within 60 um of the pin (tie cells, macro clock buffers) and no diode; `check-antenna-gds` holds them on this layout, and any new layout is judged again | sixteenth-pass |
| overlong state under periodic transmission | after a lasting noise rise, each blanked frame ends the overlong state, so with our own transmission every 300 us the floors never learn and a long pulse is logged every 300 us (specified behaviour, a change is a new feature) | design review D7 |
| adjacent floors at about 1 LSB rms of noise | the adjacent floor sum is about 1.25 and `lg` of 1 equals `lg` of 0, so the adjacent decision's threshold is coarse there; `floor_noise_tb` skips its adjacent probes at that level | `floor_noise_tb` |
| DC term of the branch sums | rounding toward minus infinity in the specified filter arithmetic puts about 2 units of power into bin 3 (7.7 against about 5.5 in the other bins at 3 LSB rms); the model does the same | `floor_noise_tb` |
| mutant 10, the lost reset of `u_floor.delta_valid_q` | changes no port outside scan mode; set aside by rule in the release run, a survivor in some earlier runs | verification notes |
| mutant 11, `u_band.sample_read` stuck at 1 | the tags then run out in cycles instead of reads; the locked bench does not catch it and `floor_reset_tb` does, so at a release, where extra benches do not count, 29 of 30 are caught by the design's own bench (the bar is 26) | sixteenth-pass |
| mutant 99, an extra write of `fft8`'s work entry 4 | no port can show it: a one-off equivalence proof of `fft8` passed, and the command proved it equivalent in the release runs of 1.2, 1.3 and 1.4, but its proof did not finish in its minute in an earlier run, which counted a survivor | verification notes |
| checks not run on release 1.4 | density of the kit's DRC deck, and a clean build of the release commit (its flow inputs are 9782945's) | sixteenth-pass |
| what `tx_pause_tb` cannot catch | one kind of pause only, a FIFO that never fills, and a tag count several reads short of 25 or one frame short, since the filter's outer taps pass too little of the last own samples; the model's mask check holds the rule | verification notes |
| tags at 125 MHz | the 25 tagged reads reach up to 7 cycles past the reset `GUARD` at `TAPS` 6 and can blank one frame with no own sample; `58 + 25 x TAPS` avoids it | design review T1 |
| macro clock lead of bank 0 | 0.80 ns at slow in the final report's two decimals (0.81 ns on release 1.3), at the top of the 0.5 to 0.8 ns that the clock tree aims at; every macro path meets setup and hold | sixteenth-pass |
| 125 MHz speed grade | deferred; its RTL changes are carried, and its last whole pass missed setup by 0.234 ns on three register read data bits at 8.0 ns | twelfth-pass, skew-trial |
| locked `tones` case at 125 MHz | its transmit window is placed in 115 MHz cycles; `tones_125` carries it at 8.0 ns | verification notes |
| decision latency padding | one finishing stage of `band_detect` is spare, so a stage added to `fft8`, `bin_power` or `band_detect` may take one cycle at most | specification, Decision timing |
| databases of two clean builds | release 1.1's two builds differed in the pin access data of 96 antenna diodes; the DEF was equal, and the GDS differed only in KLayout's dates, which the stream stage no longer writes | tenth-pass, eleventh-pass |
| open items of release 1.1 | insertion and spread, the ECO's clock splits, the hold cells kept and its hand-off SDC's reference register stand in the README of commit b6bbe04 | tenth-pass, hold-probe |

## Release 1.4 against release 1.3

Release 1.3 is run fifteenth-pass, release 1.4 run sixteenth-pass. Figures are
the sign-off command's unless the row names an own check or the flow report.
Insertion is the mean `clk` register arrival, and the spread its range.

| Figure | Target | Release 1.3 (fifteenth-pass) | Release 1.4 (sixteenth-pass) |
|---|---|---|---|
| antenna markers on the GDS, macros included (own check) | none | not run | 0 |
| antenna diodes | | 298 | 1,177 (962 at the SRAMs) |
| setup at slow | met | +0.082 ns | +0.052 ns |
| hold at fast | met | +0.073 ns | +0.092 ns |
| `mbist_en` in mode `mbist` (flow's final parasitics) | 4.3 ns budget | setup +1.435 ns, hold +0.214 ns, 37 endpoints | setup +1.496 ns, hold +0.200 ns, 37 endpoints |
| power at the workload | at most 54 mW (goal) | 46.6 mW | 46.6 mW |
| clock network power | at most 15 mW (goal) | 10.4 mW | 10.5 mW |
| `clk` insertion and spread at slow (own check) | at most 2.5 ns and 0.5 ns | 2.068 ns, 0.391 ns | 2.083 ns, 0.383 ns |
| `clk` insertion and spread at fast (flow report) | | 0.900 ns, 0.167 ns | 0.916 ns, 0.157 ns |
| balancing buffers in series, ECO clock splits (own check) | at most 2, none | 0, 0 | 0, 0 |
| hold cells (tree stage and global route) | | 515 | 522 |
| decap cells | | 48,454, 1,606 pF | 48,249, 1,599 pF |
| static IR drop | at most 1.6% | 0.265% | 0.251% |
| supply EM at 1.25 x peak (own check) | under 1.0 of the derated limit | 0.439 | 0.438 |
| clock-path slew at slow (own check) | at most 0.2 ns | 0.158 ns | 0.150 ns |
| utilization of the routed L (own check) | 52.5 to 53.5% | 53.30% | 53.44% |
| cells, routed | | 1,184,990 um2 | 1,190,705 um2 |
| registers | | 7,762 | 7,762 |
| die box | at most 5,870,000 um2 | 5,848,174 um2 | 5,848,174 um2 |

Release 1.2 (run fourteenth-pass) drew 46.3 mW, 10.4 mW of it clock, release
1.1 (run tenth-pass) 47.6 mW, 13.1 mW of it clock, and release 1.0 (run
seventh-pass) 71.7 mW, 27.8 mW of it clock.

## Targets and measured results

Every figure is from run sixteenth-pass (release 1.4), from the sign-off
command unless the row names an own check.

| Target (specification) | Measured |
|---|---|
| core clock 115 MHz, setup at slow 1.08 V 125 C | +0.052 ns; every mode and corner passes |
| hold at slow and fast, 50 ps uncertainty | +0.092 ns at fast, +0.165 ns at typical |
| ADC clock 40 MHz asynchronous, crossings bounded at 8 ns | crossings (295), constrained and exceptions pass; the resets are timed by the maximum delay alone |
| scan shift 25 MHz, 8 chains, chain 7 on adc_clk | chains of 1,077 (0, 3), 1,078 (1, 2, 4, 5, 6) and 218 shift exactly on the final netlist (own check); `scan_en` into every chain +17.636 ns setup, +0.557 ns hold (own check) |
| port budgets: ADC 9 ns, register port 4.3 ns, tx_active 3.9 ns, irq 4.3 ns, test ports 4.3 ns | sdc and constrained pass in every mode; `mbist_en` timed in `mbist`; port skew 0.166 ns (clk, at most 0.5) |
| modes func, shift, mbist | timed in all three at slow, typical and fast |
| die box at most 5,870,000 um2 | 5,848,174 um2 (3033.60 x 1927.80 um), goal passes |
| power at the peak workload at most 54 mW, clock at most 15 mW | 46.6 mW, 10.5 mW of it clock (goals pass) |
| routing, antennas, placement, grid, macros, LVS | all pass; router violations 0, antenna violations 0 |
| antenna ratio on the GDS with the SRAMs' own wiring and gates | 0 markers, every diode counted only from the metal that joins it (own check) |
| DRC (kit deck, no waiver) | main deck (590 rules) 0 markers; with the extra rules (862 rules, `make drc-extra`, finished after the release commit) 0 markers; density not run |
| utilization 53% of the routed L (held to 52.5 to 53.5%) | 53.44% (cells 1,190,705 um2, macros 1,009,153 um2, L core 4,116,774 um2), own check |
| signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | routing check of layers passes |
| static IR drop 1.6% per rail at the peak workload | 0.251%, 3.01 mV worst (VDD at (2634.0, 449.3), VSS 2.94 mV) |
| supply EM under 70% of half the LEF limit at 1.25 x peak current | worst 0.438 of the limit, a VSS Metal1 rail at (496.53, 1542.24); worst strap Metal5 0.250 at (1280.72, 44.70); worst via arrays 0.150 (TopVia2) at (2457.04, 2.77) (own check) |
| clock nets above the leaf buffers at double width | 849 nets with the rule, 98 of them into clock gates, 0 narrow segments away from the pins, tapers at most 2.04 um from a pin (own check) |
| clock-pin slew 150 ps at typical | 79.8 ps, 0 of 7,762 pins over |
| clock-path slew 0.2 ns (SDC) at every corner and mode | worst 0.150 ns at slow, `clock_drive_buffer_268/A` (own check) |
| pin capacitance and slew within Liberty and SDC limits | electrical passes, 28 of 28 items |
| no dropped samples at 40 MS/s | 0 dropped in the workload run |
| pulse update within 96 cycles | 12 typical, 43 worst (goal passes) |
| bench, coverage, mutants | bench passes; lines 99.0%, branches 97.2%; mutants 100% caught (10 and 12 set aside by rule), 29 of 30 by the design's own bench |
| about 70,000 placed cells, 64,000 ceiling (synthesized logic at 1.5 times) | 78,741 cells placed, 64,398 logic cells; size check passes |
| scan shift and MBIST on the final netlist | pass: MBIST done after 18,438 cycles with no fail; four-state reset passes; four-state register reads of the RTL pass (own checks) |
| hand-off views read back | abstract and timing models pass at slow and fast, every group within 1 ps of the block (own check) |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dfs_detector` |
| `tb/` | the self-checking top-level testbench, five extra benches (resets, floors under weak noise, a lowered `MAX_WIDTH`, a paused sample stream, a pause after our own transmission) and the four-state register read bench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | cases generated by `model/gen_cases.py`, and the bad inputs of the own checks |
| `constraints/` | SDC for `func`, `shift` and `mbist` |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | the flow's helpers and own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, implementation flow, verification and integration notes |
| `runs/` | the table of runs and their records |

## Tools

The project needs `signoff`, the sign-off command installed on the machine (only
its SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, SymbiYosys with Z3, Verilator 5, Icarus
Verilog 13 or later, KLayout with its Python module (`$PYTHON_EXE`), Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test with its three bad cases, `signoff run --only lock,design,bench,coverage,mutants`, the transmit mask bench at `TAPS` 6, the four-state register read bench with its bad case, the gating proofs with their bad case, the GDS antenna check on its bad input, the flow through detailed placement with its checks, `signoff run --early` on the placed database, and the floorplan check on its bad inputs |
| `make bench` | the testbench under `signoff` |
| `make bench-taps6` | `tx_pause_tb` on a copy of the top with `TAPS` 6, which the sign-off command does not build |
| `make bench-fourstate` | `reg_read_tb` in Icarus on the RTL, every register read with no unknown bit; `bench-fourstate-bad` shows it failing on a read mux without its default |
| `make flow` | the flow through placement and its checks |
| `make flow-layout` | the whole layout to GDS and its report |
| `make checks`, `make check-own` | the own netlist checks (scan shift, MBIST, four-state reset) and layout checks (EM, clock-net width, utilization of the L, clock-path slew, clock tree, `scan_en` timed in shift, antennas on the GDS with the SRAMs' layout, about half an hour); `checks-bad` and `check-own-bad` show each failing on its bad input |
| `make handoff` | the hand-off views (GDS, LEF abstract, Liberty at slow and fast, netlist, SPEF, SDC) in `build/handoff`, read back by their own checks; `handoff-lef-bad` and `handoff-check-bad` show those failing |
| `make report-clock-tree`, `report-drop-map`, `report-integration` | clock insertion and spread by branch, drop maps per rail, the figures of the integration notes |
| `make report-paths` | the five worst setup endpoints at slow and hold endpoints at fast by mode and path group, with both clock arrivals and the pin where the clock paths part; `report-paths-bad` shows it failing |
| `make prove-gating` | formal proofs that the clock gates change nothing a reader takes; `prove-gating-bad` shows one failing on a broken enable |
| `make flow-power` | power at global route from the locked bench's workload on the routed netlist, beside setup, hold, the gating checks and the clock slew on the same database; `flow-power-bad` shows it failing on a wrong window or scope |
| `make report-power` | the sign-off command's power per instance split by class and unit; `report-power-bad` shows it failing on a bad table |
| `make report-pin-moves PIN_MOVES_OLD=...` | every pin and tap move and the notch between two abstracts; `report-pin-moves-bad` shows it failing on a missing pin |
| `make signoff` | the whole layout from a clean checkout, the sign-off command, the own checks, the hand-off views, the gating proofs, `bench-taps6` and `bench-fourstate`; it fails unless the verdict is SIGNOFF PASS and every own check passes |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, which the configuration leaves out as the release bar does above 10,000 cells (about three hours) |
| `make cases` | regenerates `tests/cases` from the model |

`.ci/run` installs what is missing and runs `make ci`.
