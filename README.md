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

![Routed layout of the L, run fourteenth-pass](runs/layout.png)

The picture is the routed layout of run fourteenth-pass, from which release 1.2
is built: the log pair in the southwest corner, the eight histogram banks in
two rows in the south leg, the filter bank and FFT in the northwest quadrant,
and the notch left for the ADC.

## Status

**Release 1.2 is the signed-off release.** It mends five faults of the design as
it stood after the speed-grade work and three that a review of their fixes
found (specification, RTL freeze, Release 1.2 fixes; design review E1 to E5 and
D1 to D8):

- The noise floors keep 19 fraction bits, and the decisions read the floors
  summed with them, so a floor follows the mean power of its bin at every
  `FLOOR_SHIFT`, however weak the noise.
- A pulse whose width reaches or passes `MAX_WIDTH`, lowered while it was open,
  is discarded, whether the next frame extends or closes it.
- The 64-cycle latency assertion holds for frames written without a pause of
  `adc_valid`, and a paused frame is processed like any other.
- `mbist_en` is timed at the core clock in mode `mbist`, and `scan_en`'s rise
  and fall by the own check `check-scan-enable`.
- The clock-width check judges every clock net into a clock gate.

It keeps the function at the ports, the register map, the port budgets and
`clk` at 115 MHz, and it carries the RTL changes and clock tree of the 125 MHz
speed grade, which is not closed (open items). The floors take about 33,000 um2
more cells, so the outline goes back to release 1.0's L (specification,
Floorplan), and every pin and tap moves against release 1.1 (integration notes).

Its layout is run fourteenth-pass: `make signoff` from a clean clone of commit
0467535 through the extraction of the first route, then from commit cc7a3d5
(a new ECO rule) from the ECO stage on, in the same build folder. The sign-off
command, the own checks, the hand-off views and the gating proofs then ran from
the release commit on that build folder, whose constraints differ from the
layout's only in `shift.sdc`, which no flow stage reads (record
`runs/fourteenth_pass.rst`). On that layout `signoff run --record` gave
`SIGNOFF PASS dfs_detector: 29 passed` and wrote `runs/signoff.csv`, `signoff
run --release` gave `SIGNOFF PASS dfs_detector: 30 passed`, and every own check
passed (9 of 9). No clean build of the release commit was run.

| Release | Tag | Commit of the tag | Layout run | Flow inputs of the layout |
|---|---|---|---|---|
| 1.0 | `release-1.0` | 958b082 | seventh-pass | 9d861c8 |
| 1.1 | `release-1.1` | b6bbe04 | tenth-pass, eleventh-pass | 9b496e0 |
| 1.2 | `release-1.2` | b5e742f | fourteenth-pass | 0467535 through the first route's extraction, cc7a3d5 from the ECO on |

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
| `scan_en` in sign-off | mode `shift` holds `scan_en` at 1: free, it reaches chain 7 from its 16 ns budget on `clk` as a crossing, and no `set_max_delay` of at most 8 ns (the locked maximum) can bound it; `check-scan-enable` times it instead (+17.471 ns setup, +0.538 ns hold) | fourteenth-pass |
| overlong state under periodic transmission | after a lasting noise rise, each blanked frame ends the overlong state, so with our own transmission every 300 us the floors never learn and a long pulse is logged every 300 us (specified behaviour, a change is a new feature) | design review D7 |
| adjacent floors at about 1 LSB rms of noise | the adjacent floor sum is about 1.25 and `lg` of 1 equals `lg` of 0, so the adjacent decision's threshold is coarse there; `floor_noise_tb` skips its adjacent probes at that level | `floor_noise_tb` |
| DC term of the branch sums | rounding toward minus infinity in the specified filter arithmetic puts about 2 units of power into bin 3 (7.7 against about 5.5 in the other bins at 3 LSB rms); the model does the same | `floor_noise_tb` |
| mutant 10, the lost reset of `u_floor.delta_valid_q` | changes no port outside scan mode; set aside by rule in the release run, a survivor in some earlier runs | verification notes |
| mutant 99, an extra write of `fft8`'s work entry 4 | no port can show it: a one-off equivalence proof of `fft8` passed, and the command proved it equivalent in the release run, but its proof did not finish in its minute in an earlier run, which counted a survivor | verification notes |
| checks not run on release 1.2 | the kit's extra DRC rules and density (`make drc-extra`), the flow's power stage (`make flow-power`), and a clean build of the release commit | fourteenth-pass |
| 125 MHz speed grade | deferred; its RTL changes are carried, and its last whole pass missed setup by 0.234 ns on three register read data bits at 8.0 ns | twelfth-pass, skew-trial |
| locked `tones` case at 125 MHz | its transmit window is placed in 115 MHz cycles; `tones_125` carries it at 8.0 ns | verification notes |
| decision latency padding | one finishing stage of `band_detect` is spare, so a stage added to `fft8`, `bin_power` or `band_detect` may take one cycle at most | specification, Decision timing |
| databases of two clean builds | release 1.1's two builds differed in the pin access data of 96 antenna diodes; the DEF was equal, and the GDS differed only in KLayout's dates, which the stream stage no longer writes | tenth-pass, eleventh-pass |
| open items of release 1.1 | insertion and spread, the ECO's clock splits, the hold cells kept and its hand-off SDC's reference register stand in the README of commit b6bbe04 | tenth-pass, hold-probe |

## Release 1.2 against release 1.1

Release 1.1 is run tenth-pass (commit 9b496e0), release 1.2 run
fourteenth-pass. Figures are the sign-off command's unless the row names an own
check or the flow report. Insertion is the mean `clk` register arrival, and the
spread its range.

| Figure | Target | Release 1.1 (tenth-pass) | Release 1.2 (fourteenth-pass) |
|---|---|---|---|
| `clk` period | 8.695 ns | 8.695 ns | 8.695 ns |
| setup at slow | met | +0.097 ns | +0.170 ns |
| hold at fast | met | +0.075 ns | +0.093 ns |
| `mbist_en` in mode `mbist` (flow's final parasitics) | 4.3 ns budget | not timed | setup +1.493 ns, hold +0.196 ns, 37 endpoints |
| power at the workload | at most 54 mW (goal) | 47.6 mW | 46.3 mW |
| clock network power | at most 15 mW (goal) | 13.1 mW | 10.4 mW |
| `clk` insertion and spread at slow (own check) | at most 2.5 ns and 0.5 ns | 3.117 ns, 0.922 ns | 2.059 ns, 0.302 ns |
| `clk` insertion and spread at fast (flow report) | | 1.351 ns, 0.362 ns | 0.894 ns, 0.141 ns |
| balancing buffers in series (own check) | at most 2 | 12 | 0 |
| clock nets split by the ECO (own check) | none | 7 | 0 |
| hold cells (tree stage and global route) | | 795 | 390 |
| decap cells | | none | 49,186, 1,633 pF |
| static IR drop | at most 1.6% | 0.306% | 0.271% |
| supply EM at 1.25 x peak (own check) | under 1.0 of the derated limit | 0.544 | 0.421 |
| clock-path slew at slow (own check) | at most 0.2 ns | 0.168 ns | 0.140 ns |
| utilization of the routed L (own check) | 52.5 to 53.5% | 52.98% | 53.03% |
| cells, routed | | 1,118,750 um2 | 1,173,873 um2 |
| die box | at most 5,870,000 um2 | 5,709,873 um2 | 5,848,174 um2 (release 1.0's outline) |

Release 1.0 (run seventh-pass) drew 71.7 mW, 27.8 mW of it clock, with a
`clk` insertion of 2.380 ns and a spread of 0.843 ns at slow.

## Targets and measured results

Every figure is from run fourteenth-pass (release 1.2), from the sign-off
command unless the row names an own check.

| Target (specification) | Measured |
|---|---|
| core clock 115 MHz, setup at slow 1.08 V 125 C | +0.170 ns; every mode and corner passes |
| hold at slow and fast, 50 ps uncertainty | +0.093 ns at fast, +0.154 ns at typical |
| ADC clock 40 MHz asynchronous, crossings bounded at 8 ns | crossings (271), constrained and exceptions pass; the resets are timed by the maximum delay alone |
| scan shift 25 MHz, 8 chains, chain 7 on adc_clk | chains of 1,070 (0, 1, 3, 5), 1,071 (2, 4, 6) and 218 shift exactly on the final netlist (own check); `scan_en` into every chain +17.471 ns setup, +0.538 ns hold (own check) |
| port budgets: ADC 9 ns, register port 4.3 ns, tx_active 3.9 ns, irq 4.3 ns, test ports 4.3 ns | sdc and constrained pass in every mode; `mbist_en` timed in `mbist`; port skew 0.133 ns (clk, at most 0.5) |
| modes func, shift, mbist | timed in all three at slow, typical and fast |
| die box at most 5,870,000 um2 | 5,848,174 um2 (3033.60 x 1927.80 um), goal passes |
| power at the peak workload at most 54 mW, clock at most 15 mW | 46.3 mW, 10.4 mW of it clock (goals pass) |
| routing, antennas, placement, grid, macros, LVS | all pass; router violations 0, antenna violations 0 |
| DRC (kit deck, no waiver) | main deck (590 rules) 0 markers; the extra rules and density were not run on this layout |
| utilization 53% of the routed L (held to 52.5 to 53.5%) | 53.03% (cells 1,173,873 um2, macros 1,009,153 um2, L core 4,116,774 um2), own check |
| signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | routing check of layers passes |
| static IR drop 1.6% per rail at the peak workload | 0.271%, 3.25 mV worst (VDD at (2168.6, 797.1), VSS 3.09 mV) |
| supply EM under 70% of half the LEF limit at 1.25 x peak current | worst 0.421 of the limit, a VDD Metal1 rail at (1977.80, 797.58); worst strap Metal5 0.253 at (1280.72, 44.70); worst via arrays 0.150 (TopVia2) at (2457.04, 2.77) (own check) |
| clock nets above the leaf buffers at double width | 902 nets with the rule, 97 of them into clock gates, 0 narrow segments away from the pins, tapers at most 2.04 um from a pin (own check) |
| clock-pin slew 150 ps at typical | 80.6 ps, 0 of 7,711 pins over |
| clock-path slew 0.2 ns (SDC) at every corner and mode | worst 0.140 ns at slow, `clock_drive_buffer_215/A` (own check) |
| pin capacitance and slew within Liberty and SDC limits | electrical passes, 28 of 28 items |
| no dropped samples at 40 MS/s | 0 dropped in the workload run |
| pulse update within 96 cycles | 12 typical, 43 worst (goal passes) |
| bench, coverage, mutants | bench passes; lines 99.0%, branches 97.1%; mutants 100% caught (10 and 11 set aside by rule) |
| about 70,000 placed cells, 64,000 ceiling (synthesized logic at 1.5 times) | 77,181 cells placed, 63,675 logic cells; size check passes |
| scan shift and MBIST on the final netlist | pass: MBIST done after 18,438 cycles with no fail; four-state reset passes (own checks) |
| hand-off views read back | abstract and timing models pass at slow and fast (own check) |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dfs_detector` |
| `tb/` | the self-checking top-level testbench and five extra benches (resets, floors under weak noise, a lowered `MAX_WIDTH`, a paused sample stream, a pause after our own transmission) |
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
`$FLOW_HOME`, Yosys with read_slang, SymbiYosys with Z3, Verilator 5, KLayout
with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT`.
## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test with its three bad cases, `signoff run --only lock,design,bench,coverage,mutants`, the transmit mask bench at `TAPS` 6, the gating proofs with their bad case, the flow through detailed placement with its checks, `signoff run --early` on the placed database, and the floorplan check on its bad inputs |
| `make bench` | the testbench under `signoff` |
| `make bench-taps6` | `tx_pause_tb` on a copy of the top with `TAPS` 6, which the sign-off command does not build |
| `make flow` | the flow through placement and its checks |
| `make flow-layout` | the whole layout to GDS and its report |
| `make checks`, `make check-own` | the own netlist checks (scan shift, MBIST, four-state reset) and layout checks (EM, clock-net width, utilization of the L, clock-path slew, clock tree, `scan_en` timed in shift); `checks-bad` and `check-own-bad` show each failing on its bad input |
| `make handoff` | the hand-off views (GDS, LEF abstract, Liberty at slow and fast, netlist, SPEF, SDC) in `build/handoff`, read back by their own checks; `handoff-lef-bad` and `handoff-check-bad` show those failing |
| `make report-clock-tree`, `report-drop-map`, `report-integration` | clock insertion and spread by branch, drop maps per rail, the figures of the integration notes |
| `make report-paths` | the five worst setup endpoints at slow and hold endpoints at fast by mode and path group, with both clock arrivals and the pin where the clock paths part; `report-paths-bad` shows it failing |
| `make prove-gating` | formal proofs that the clock gates change nothing a reader takes; `prove-gating-bad` shows one failing on a broken enable |
| `make flow-power` | power at global route from the locked bench's workload on the routed netlist, beside setup, hold, the gating checks and the clock slew on the same database; `flow-power-bad` shows it failing on a wrong window or scope |
| `make report-power` | the sign-off command's power per instance split by class and unit; `report-power-bad` shows it failing on a bad table |
| `make report-pin-moves PIN_MOVES_OLD=...` | every pin and tap move and the notch between two abstracts; `report-pin-moves-bad` shows it failing on a missing pin |
| `make signoff` | the whole layout from a clean checkout, the sign-off command, the own checks, the hand-off views, the gating proofs and `bench-taps6`; it fails unless the verdict is SIGNOFF PASS and every own check passes |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, which the configuration leaves out as the release bar does above 10,000 cells (about three hours) |
| `make cases` | regenerates `tests/cases` from the model |

`.ci/run` installs what is missing and runs `make ci`.
