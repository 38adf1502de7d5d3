# harq_combiner

`harq_combiner` is the multi-TRP PDSCH repetition soft combiner of a 5G NR URLLC
handset modem. It weights the LLRs of each slot or minislot repetition, inverts the
bit interleaving and bit selection of 3GPP TS 38.212 section 5.4.2, accumulates them
with saturation into a circular buffer of 32,768 soft bits held in eight 256x128
SRAMs, and streams the combined buffer to the LDPC decoder with the fillers at full
confidence. It runs at 1,105.92 MHz (0.904 ns) in ASAP7, hardened flat, and takes one
128-bit LLR word a cycle. The specification is `doc/specification.rst`, and everything
seen at the ports and registers is in `doc/interface.rst`.

![Routed block](runs/final.png)

## Status

The block is **not signed off**. `make signoff` at commit 6bf78e3 (run s05) built the
block with the M9 straps of run i02 and ended with SIGNOFF PASS (28 checks passed, none
failed), with IR drop fed from the bump array that the block expects above it. One
target that the project's own checks measure is missed: partial-load power is 44.4% of
full load against 40%. It stands in `signoff/pending` with its figure. Run p02 shows why,
and s05 confirms it: the partial-load run does 0.37 of the workload's work above idle, so
the share is the idle floor (1.232 mW in s05, 0.790 mW of it the ungated part of the
clock tree) plus 0.37 of the rest, and it reaches 40% only with a floor of 0.445 mW.
Gating more of the work does not move it; only a lower floor does, which needs a new
clock-gating plan across the units (p02, section 5).

**RTL freeze** is declared at commit 6077aa1 (run s04); the RTL last changed in commit
0ca3d08. The core outline, 203.58 x 220.05 um in a die of 207.90 x 224.37 um, is fixed
with it. A later RTL change needs a reason from a report, a review or a failing test,
named in its commit message; the partial-load miss (p02) is the one open reason.

The following table gives each target against the measured result, with the run that
measured it. Runs are recorded under `runs/`; s05 is the whole sign-off run of the block
as it stands (the frozen RTL, the power grid of commit 6e887e0), and the own checks ran
inside its `make signoff` on the final database.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.904 ns | +36.3 ps worst slack | s05 |
| Hold at SS and FF, 10 ps uncertainty | met | +7.8 ps worst slack (FF) | s05 |
| Sustained input | 990 words per 1,000 cycles | 993 | s05, bench `test=workload` |
| Final LLR to first soft bit, no bank conflict | 16 cycles | 11 (23 when all final words fall in one bank) | s05, bench `test=workload` |
| Size | about 50,000 cells | 56,412 synthesized; 70,061 placed with clock tree, buffers, hold and port cells (limit 100,000) | s05 |
| Clock insertion delay, every corner | 350 ps | 338.5 ps (SS, with derates) | own check, s05 |
| Clock skew, every register and SRAM pin | 80 ps | 75.4 ps (SS, with derates) | own check, s05 |
| SLVT share | at most 28% of cells | 8.7% | own check, s05 |
| Idle standard-cell power | at most 15% of full load | 11.5% | own check, s05 |
| Partial-load standard-cell power | at most 40% of full load | **44.4% (missed)** | own check, s05; analysis p02 |
| Flops behind clock gates | at least 90% | 98.8% | own check, s05 |
| Static IR drop per rail, from the bumps | 2% | 1.50% (10.5 mV) VDD, 0.72% VSS | i02, s05 |
| Starting utilization, aspect ratio | 46%, at most 1.3 | 46.0%, 1.081 | floorplan check, s05 |
| DRC, LVS | clean | 0 router violations, DRC and LVS pass | s05 |

What sign-off judges only in part is listed in run s03: LVS traces metal to the cells'
pins (the kit has no LVS deck), DRC ran on a sample of windows (97 of 483 in s05), and
the SRAM's timing and power views are typical only, so every figure that rests on them is
an estimate. IR drop is fed from a bump array whose phase over the block the
specification does not fix; the one taken is given in the integration notes, section 5
(Power).

## Building and testing

The test command is `make ci`. It runs the model's self-test, checks that the case
files are what the generator writes, runs the sign-off groups that need only the
sources (lock, design, bench, coverage, mutants), synthesizes, floorplans and places
the block, holds the placed design to its constraints, macros and supplies and to the
floorplan and scan targets, proves the placed netlist equal to the RTL, and runs the
early sign-off on the placed design. It also checks that the IR sources in the sign-off
configuration match the placed design's M9 straps. It ends with a line `N passed, N
failed`, and took 11 minutes on a clean clone of commit c6cefc9 (12 passed, 0 failed).

`make signoff` rebuilds every stage from a clean build folder to GDS and the hand-off
views, runs the whole sign-off, then the project's own checks on the final database
(`make checks CHECK_STAGE=6_final`) and the bad-input test of each (`make test-checks`),
and prints where each result lies; it took 60 minutes with 8 threads (run s05) and exits
1 while the partial-load check fails. `make power-breakdown CHECK_STAGE=6_final`, after
the checks, splits the three power runs by part and unit (run p02). `make views` writes
the GDS, abstract LEF, Liberty at SS and FF, the scan-inserted netlist, SPEF and SDC to
`build/views/`. `make model-test` runs the reference model's self-test, and
`python3 model/generate_cases.py` rewrites the test cases.

## Tools

The sign-off is the installed `signoff` command, configured in
`signoff/harq_combiner.toml` with the locked limits of the specification in
`signoff/harq_combiner.limits.toml`. Synthesis, place and route, simulation and
equivalence run on the installed tools named in `tools/README.rst`, which also gives
their versions and which tool runs each step; nothing outside `tools/` names them.
Beside them the project uses OpenROAD (pictures), Verilator, KLayout (GDS merge) and
Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, the SRAM and cell simulation models, the mutant notes |
| `model/` | the bit-exact reference model, its self-test, the case generator and the cycle model |
| `tests/` | case files (`tests/cases/`), own-check harnesses and their bad inputs |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final, views |
| `scripts/` | the project's own checks and the power breakdown |
| `tools/` | the tool layer |
| `signoff/` | the sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
