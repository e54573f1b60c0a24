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

![Routed layout of the L, clock-leaves](runs/layout.png)

The picture is the routed database of run clock-leaves (commit 7a7088d less its
last tree step): the log pair in the southwest corner, the eight histogram banks in two rows in
the south leg, the filter bank and FFT in the northwest quadrant, and the notch
left for the ADC.

## Status

The design is **not signed off**. The latest layout is run clock-leaves (the
53% outline of run fourth-pass, rebuilt from the clock tree on), checked by the
sign-off command with every check but the kit's extra DRC rules (a development
configuration, so that a run takes 20 minutes; the project's configuration runs
them): `SIGNOFF OPEN`, 27 checks passed, among them routing, DRC of the main
deck, LVS, parasitics and setup and hold in every mode and corner. Its misses
stand in `signoff/pending`: one pin at 320 fF against 300 fF, 4 clock pins at up
to 160 ps at typical against 150 ps, the own clock-path slew, clock-net width
and utilization checks, and `runs/signoff.csv`, which is to be written from the
layout that passes. The records are `runs/fourth_pass.rst` and
`runs/clock_leaves.rst`. The flow at the head of `main` adds one tree step that
has not been routed yet, and no `make signoff` from a clean checkout has run on
this flow; the last one was run third-pass.

RTL freeze is declared: the RTL stands as at commit 539bf54, and a later change
needs a reason from a report, a review or a failing test (specification, RTL
freeze). There is one level only, so no flat timing across levels is needed.

## Targets and measured results

Figures are from run fourth-pass (flow of commit 829e584) and run clock-leaves
(commit 7a7088d less its last tree step), as named.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| core clock 115 MHz, setup at slow 1.08 V 125 C | +0.178 ns, every mode and corner passes (fourth-pass +0.189) | clock-leaves, 7a7088d |
| hold at slow and fast, 50 ps uncertainty | +0.046 ns; no scan input misses (fourth-pass +0.088) | clock-leaves, 7a7088d |
| ADC clock 40 MHz asynchronous, crossings bounded at 8 ns | crossings, constrained and exceptions pass; the resets are timed by the maximum delay alone | fourth-pass, 829e584 |
| scan shift 25 MHz, 8 chains, chain 7 on adc_clk | 8 chains shift exactly on the final netlist (own check) | fourth-pass, 829e584 |
| port budgets: ADC 9 ns, register port 4.3 ns, tx_active 3.9 ns, irq 4.3 ns | sdc and constrained pass in every mode | fourth-pass, 829e584 |
| modes func, shift, mbist | timed in all three at slow, typical and fast | fourth-pass, 829e584 |
| die box at most 5,870,000 um2 | 5,848,200 um2 (3033.6 x 1927.8 um), goal passes | fourth-pass, 829e584 |
| routing, antennas, placement, grid, macros, LVS | all pass; 0 opens of 72,643 nets | fourth-pass, 829e584 |
| DRC (kit deck, no waiver) | main deck: no marker; the extra rules were not run on these layouts | fourth-pass, 829e584; clock-leaves, 7a7088d |
| utilization 53% of the routed L (held to 52.5 to 53.5%) | 53.82%, fail (cells 1,206,518 um2, macros 1,009,153 um2, L core 4,116,774 um2); fourth-pass 52.49% | clock-leaves, 7a7088d |
| signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | routing check of layers passes | fourth-pass, 829e584 |
| static IR drop 1.6% per rail at the peak workload | 0.378% (VDD), 0.411% (VSS), 4.93 mV worst | clock-leaves, 7a7088d |
| supply EM under 70% of half the LEF limit at 1.25 x peak current | worst 0.759 of the limit, a VSS Metal1 rail at (334.83, 461.16); fourth-pass 0.907 in the dense band (own script) | clock-leaves, 7a7088d |
| clock nets above the leaf buffers at double width | one Metal2 segment at single width 2.80 um from its pin, fail; fourth-pass passed (own script) | clock-leaves, 7a7088d |
| clock-pin slew 150 ps at typical (sign-off) | 159.97 ps, 4 of 7,254 pins over, fail (fourth-pass 17 pins) | clock-leaves, 7a7088d |
| clock-path slew 0.2 ns (SDC) at every corner and mode | 1.04 ns behind one clock gate, 0.31 ns in one gated subtree, fail (own script) | clock-leaves, 7a7088d |
| pin capacitance and slew within Liberty and SDC limits | slew passes (DIN pins of the log too); 1 pin at 320 fF against 300 fF (fourth-pass 2) | clock-leaves, 7a7088d |
| no dropped samples at 40 MS/s | 0 dropped in the workload run | fourth-pass, 829e584 |
| pulse update within 96 cycles | passes (goal) | fourth-pass, 829e584 |
| bench, coverage, mutants | bench, coverage and mutants pass; the log's MBIST hold-off mutant is now caught | fourth-pass, 829e584 |
| about 70,000 placed cells, 64,000 ceiling (synthesized logic at 1.5 times) | 73,790 cells routed; size check passes | clock-leaves, 7a7088d |
| scan shift and MBIST on the final netlist | pass: 8 chains shift exactly, MBIST passes with no fail, stuck bits caught; four-state reset passes | fourth-pass, 829e584 |
| hand-off views read back | abstract and timing models pass at slow and fast (every group within 1 ps of the block), bad inputs caught | fourth-pass, 829e584 |
| power at the peak workload | 73.6 mW (fourth-pass 69.6 mW, plan estimate 35 mW) | clock-leaves, 7a7088d |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dfs_detector` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | cases generated by `model/gen_cases.py`, and the bad inputs of the own checks |
| `constraints/` | SDC for `func`, `shift` and `mbist` |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | the flow's helpers and own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, implementation flow |
| `runs/` | the table of runs and their records |

## Tools

The project needs `signoff`, the sign-off command installed on the machine (only
its SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator 5, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its checks, `signoff run --early` on the placed database, and the floorplan check on its bad inputs |
| `make bench` | the testbench under `signoff` |
| `make flow` | the flow through placement and its checks |
| `make flow-layout` | the whole layout to GDS and its report |
| `make checks`, `make check-own` | the own netlist checks (scan shift, MBIST, four-state reset) and layout checks (EM, clock-net width, utilization of the L, clock-path slew); `checks-bad` and `check-own-bad` show each failing on its bad input |
| `make handoff` | the hand-off views (GDS, LEF abstract, Liberty at slow and fast, netlist, SPEF, SDC) in `build/handoff`, read back by their own checks; `handoff-lef-bad` and `handoff-check-bad` show those failing |
| `make report-clock-tree`, `report-drop-map`, `report-integration` | clock insertion and spread by branch, drop maps per rail, the figures of the integration notes |
| `make signoff` | the whole layout from a clean checkout, the sign-off command, the own checks and the hand-off views; it fails unless the verdict is SIGNOFF PASS and every own check passes |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, which the configuration leaves out as the release bar does above 10,000 cells (about three hours) |
| `make cases` | regenerates `tests/cases` from the model |

`.ci/run` installs what is missing and runs `make ci`.
