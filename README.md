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

The block is **not signed off**. The whole sign-off run on the routed block of commit
0d5a5ac (run s03) ended with SIGNOFF PASS (28 checks passed, none failed), but one
target that the project's own checks measure is missed: partial-load power is 44.2% of
full load against 40% (run p01). It stands in `signoff/pending` with its figure. The RTL is not frozen yet,
because that miss may still call for RTL changes to the clock gating.

The following table gives each target against the measured result, with the run that
measured it. Runs are recorded under `runs/`; s03 is the whole sign-off, and the own
checks ran with `make checks CHECK_STAGE=6_final` on the same layout (commit 0d5a5ac).

| Target | Bound | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.904 ns | +17.4 ps worst slack | s03 |
| Hold at SS and FF, 10 ps uncertainty | met | +8.7 ps worst slack (FF) | s03 |
| Sustained input | 990 words per 1,000 cycles | 993 | s03, bench `test=workload` |
| Final LLR to first soft bit, no bank conflict | 16 cycles | 11 (23 when all final words fall in one bank) | s03, bench `test=workload` |
| Size | about 50,000 cells | 56,412 synthesized; 69,861 placed with clock tree, buffers, hold and port cells (limit 100,000) | s03 |
| Clock insertion delay, every corner | 350 ps | 330.9 ps (SS, with derates) | own check, commit 0d5a5ac |
| Clock skew, every register and SRAM pin | 80 ps | 69.1 ps (SS, with derates) | own check, commit 0d5a5ac |
| SLVT share | at most 28% of cells | 6.0% | own check, commit 0d5a5ac |
| Idle standard-cell power | at most 15% of full load | 11.3% | own check, p01 |
| Partial-load standard-cell power | at most 40% of full load | **44.2% (missed)** | own check, p01 |
| Flops behind clock gates | at least 90% | 98.8% | own check, commit 0d5a5ac |
| Static IR drop per rail | 2% | 0.72% (5.0 mV) | s03 |
| Starting utilization, aspect ratio | 46%, at most 1.3 | 46.0%, 1.081 | floorplan check, commit 0d5a5ac |
| DRC, LVS | clean | 0 router violations, DRC and LVS pass | s03 |

What sign-off judges only in part is listed in run s03: LVS traces metal to the cells'
pins (the kit has no LVS deck), DRC ran on a sample of windows, the SRAM's timing and
power views are typical only, so every figure that rests on them is an estimate, and IR
drop was fed from the block's M9 pins rather than from each bump of the 40 um array.

## Building and testing

The test command is `make ci`. It runs the model's self-test, checks that the case
files are what the generator writes, runs the sign-off groups that need only the
sources (lock, design, bench, coverage, mutants), synthesizes, floorplans and places
the block, holds the placed design to its constraints, macros and supplies and to the
floorplan and scan targets, proves the placed netlist equal to the RTL, and runs the
early sign-off on the placed design. It ends with a line `N passed, N failed`, and took
about 10 minutes on a clean clone of commit 70820cf.

`make signoff` rebuilds every stage from a clean build folder to GDS and the hand-off
views, runs the whole sign-off and then the project's own checks (`make checks`), and
prints where each result lies. `make views` writes the GDS, abstract LEF, Liberty at SS
and FF, the scan-inserted netlist, SPEF and SDC to `build/views/`. `make model-test`
runs the reference model's self-test, and `python3 model/generate_cases.py` rewrites
the test cases.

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
| `scripts/` | the project's own checks |
| `tools/` | the tool layer |
| `signoff/` | the sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
