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

![Routed layout of the L, eco-preroute](runs/layout.png)

The picture is the routed database of run eco-preroute (commit c84f95c on the
databases of run third-pass):
the log pair in the southwest corner, the eight histogram banks in two rows in
the south leg, the filter bank and FFT in the northwest quadrant, and the notch
left for the ADC.

## Status

The design is **not signed off**. `make signoff` has run once from a clean
checkout (run third-pass, layout of commit 0ae52ac, sign-off at commit 2967b43).
Its misses stand in `signoff/pending` with their figures and causes, and the run
is recorded in `runs/third_pass.rst`. The worst of them is that the ECO stage's
second detailed route left 275 clock nets with a non-default rule open, so LVS,
routing and parasitics fail on that layout and its timing figures rest on those
nets without wires. The ECO stage has since been rewritten to repair before the
one detailed route that is kept (see the record); that flow has not yet been
through sign-off.

RTL freeze is declared: the RTL stands as at commit 539bf54, and a later change
needs a reason from a report, a review or a failing test (specification, RTL
freeze). There is one level only, so no flat timing across levels is needed.

## Targets and measured results

Sign-off figures are from run third-pass unless another run is named.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| core clock 115 MHz, setup at slow 1.08 V 125 C | +0.075 ns (sign-off), but 275 clock nets had no parasitics; slack passes in every mode and corner with the ECO before the route | third-pass, 0ae52ac; eco-preroute, c84f95c |
| hold at slow and fast, 50 ps uncertainty | -0.062 ns at fast, one endpoint (a scan input in the register block); met with the ECO before the route | third-pass, 0ae52ac; eco-preroute, c84f95c |
| ADC clock 40 MHz asynchronous, crossings bounded at 8 ns | crossings and constrained pass | third-pass, 0ae52ac |
| scan shift 25 MHz, 8 chains, chain 7 on adc_clk | 8 chains shift exactly on the final netlist (own check) | third-pass, 0ae52ac |
| port budgets: ADC 9 ns, register port 4.3 ns, tx_active 3.9 ns, irq 4.3 ns | sdc and constrained pass in every mode | third-pass, 0ae52ac |
| modes func, shift, mbist | timed in all three at slow, typical and fast | third-pass, 0ae52ac |
| routing, antennas, placement, grid, macros, LVS | placement, grid, macros and antenna pass; routing and LVS fail on the 275 open clock nets; both pass with the ECO before the route | third-pass, 0ae52ac; eco-preroute, c84f95c |
| DRC (kit deck, no waiver) | 7 spacing and 503 minimum-area markers, all on the open clock nets; TM2.bR of the earlier passes gone | third-pass, 0ae52ac |
| utilization 53% of the routed L | 51.48% (own script: cells 1,179,754 um2, macros 1,009,153 um2, L core 4,251,754 um2) | third-pass, 0ae52ac |
| signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | routing check of layers passes | third-pass, 0ae52ac |
| static IR drop 1.6% per rail at the peak workload | 0.35% (VDD) and 0.38% (VSS), 4.6 mV worst | third-pass, 0ae52ac |
| supply EM under 70% of half the LEF limit at 1.25 x peak current | worst 0.719 of the limit (VDD Metal1 rail); worst via TopVia2 at a south tap 0.216; worst net VDD (own script) | third-pass, 0ae52ac |
| clock nets above the leaf buffers at double width | all 639 such nets carry the rule and are at double width away from pin tapers (own script) | third-pass, 0ae52ac |
| clock-path slew 0.2 ns (SDC) at every corner and mode | 0.233 ns at slow behind one register-block clock gate, and the 275 open nets unmeasured (own script); typical clock pins 150.5 ps against sign-off's 150 | third-pass, 0ae52ac |
| no dropped samples at 40 MS/s | 0 dropped in the workload run | third-pass, 0ae52ac |
| pulse update within 96 cycles | 43 cycles (longest over the runs) | third-pass, 0ae52ac |
| bench, coverage, mutants | 11 of 11 runs pass; coverage lines 98.9%, branches 96.8%; mutants pass | third-pass, 0ae52ac |
| about 32,000 placed cells, TAPS 3 to 6 | 74,198 cells routed with TAPS = 3 (nearest the plan); size check passes against the ceiling | third-pass, 0ae52ac; taps-synth |
| scan shift and MBIST on the final netlist | pass: 8 chains shift exactly, MBIST done in 18,438 cycles with no fail, stuck bits caught; four-state reset check passes | third-pass, 0ae52ac |
| power at the peak workload | 68.7 mW (plan estimate 35 mW) | third-pass, 0ae52ac |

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
| `make handoff` | the hand-off views (GDS, LEF abstract, Liberty at slow and fast, netlist, SPEF, SDC) in `build/handoff` |
| `make signoff` | the whole layout from a clean checkout, the sign-off command, the own checks and the hand-off views; it fails unless the verdict is SIGNOFF PASS and every own check passes |
| `make cases` | regenerates `tests/cases` from the model |

`.ci/run` installs what is missing and runs `make ci`.
