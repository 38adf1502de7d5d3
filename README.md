# harq_combiner

`harq_combiner` is the multi-TRP PDSCH repetition soft combiner of a 5G NR URLLC
handset modem. It weights the LLRs of each slot or minislot repetition, inverts the
bit interleaving and bit selection of 3GPP TS 38.212 section 5.4.2, accumulates them
with saturation into a circular buffer of 32,768 soft bits held in eight 256x128
SRAMs, and streams the combined buffer to the LDPC decoder with the fillers at full
confidence. It runs at 1,105.92 MHz (0.904 ns) in ASAP7, hardened flat, and takes one
128-bit LLR word a cycle. The specification is `doc/specification.rst`, and everything
seen at the ports and registers is in `doc/interface.rst`.

<img src="runs/final.png" alt="Routed harq_combiner, run s09" width="320">

The routed block of release 1.0 (run s09): 207.90 x 224.37 um, the eight SRAMs in two
rows along the south and north edges, the input logic in the west band.

## Targets

The following table gives each target against the result of the release run s09, a
`make signoff` on a clean clone of the release commit 6786b1d. Sign-off figures come from
the `signoff` command, the others from the project's own checks on the same database.

| Target | Bound | Measured (run s09) |
|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.904 ns | +28.3 ps worst slack |
| Hold at SS and FF, 10 ps uncertainty | met | +7.1 ps worst slack |
| Sustained input | 990 words per 1,000 cycles | 993 (bench `test=workload`) |
| Final LLR to first soft bit, no bank conflict | 16 cycles | 11 (23 when all final words fall in one bank) |
| Size | about 50,000 cells | 57,217 synthesized; 68,789 placed with clock tree, buffers, hold and port cells (limit 100,000) |
| Clock insertion delay, every corner | 350 ps | 339.0 ps (SS, with derates) |
| Clock skew, every register and SRAM pin | 80 ps | 76.2 ps (SS, with derates) |
| SLVT share | at most 28% of cells | 6.0% |
| Idle standard-cell power | at most 15% of full load | 5.3% |
| Partial-load standard-cell power | at most 40% of full load | **41.2% (missed)** |
| Flops behind clock gates | at least 90% | 99.4% |
| Static IR drop per rail, from the bumps | 2% | 1.51% (10.5 mV) VDD, 0.59% VSS; worst phase of the bump array 1.60% VDD, 1.26% VSS (i04, same layout) |
| Starting utilization, aspect ratio | 46%, at most 1.3 | 46.1%, 1.081 |
| Die area at RTL freeze | 46,640 to 46,650 um2 | 46,646.5 um2 |
| DRC, LVS | clean | 0 router violations, DRC and LVS pass (judged in part, see below) |
| Mutants caught | 85% of 30, 70% of 20 in control | **25 of 30 (open)**, 17 of 20 |

## Release 1.0

Release 1.0 is commit 6786b1d. Run s09 built it from a clean clone with `make signoff` in
one piece (47.5 minutes at 8 threads) and rebuilt the layout of run s08 bit for bit. The
record is `runs/s09_release.rst`.

The block is **not signed off**. The sign-off ended SIGNOFF OPEN: 27 checks passed and one
is open under its row in `signoff/pending`. `signoff run signoff/harq_combiner.toml
--release` on the same database, where nothing may be open, ended **SIGNOFF FAIL** with 28
checks passed and one failed, mutants, the open item; its `record` check found every main
figure within 2% of `runs/signoff.csv`. The items that stay open are the following.

| Item | Figure | Cause |
|---|---|---|
| `harq_combiner:mutants:all` (sign-off) | 25 of 30 caught against 26 | The five survivors change no output, each argued in `tb/mutants.rst`, and the command's equivalence proof leaves them undecided; its row starts with 'tool:'. Tried again with the sign-off at 1.6d, with the same result. |
| `harq_combiner_partial_power` (own check) | 41.2% of full load (4.078 of 9.897 mW) against 40% | The idle floor (the ungated tree to the ports, control, crossbar and dispatch, and logic leakage) plus 0.38 to 0.40 of the workload's work; three attempts (p03 to p05) took it from 45.3%, and it meets 40% only with a floor near 0.3 mW (p05, section 5). |

Every other sign-off check passed, and every other own check met its target. The hand-off
folder `build/handoff/` (integration notes, section 11) holds the GDS, LEF, Liberty at SS
and FF, the scan-inserted netlist, SPEF at SS and FF, the SDC of each mode, the timing and
power reports with their activity files, and `MANIFEST.tsv`. Its two own checks passed in
s09: the hand-off SDC alone gives the sign-off's worst setup and hold slack at SS in both
modes to 0.000 ps, and the Liberty views agree with the timer on 72 of 72 port arcs
(worst 2.5 ps). The main files of the manifest are given in the following table; the GDS
carries its date, so its hash changes from build to build.

| File | SHA-256 |
|---|---|
| `harq_combiner.gds` | `74844d6a603f3c4855df420de4820b9517ca6d8d0db2c2bc241987fcf3b5ce56` |
| `harq_combiner.lef` | `75a7e140571acc68abd92e327ed23b79eaa88549b5639a8bd7a0bae6324ccb73` |
| `harq_combiner_ss.lib` | `173eecf450100fbf6fe11d050a5507135de5a174d086253988854a443b12fe2a` |
| `harq_combiner_ff.lib` | `d6f58eb7c91c32cdf3b1d99abc4808407f4c823ed44f054ea0ab4e5be8a712c0` |
| `harq_combiner.v` | `a76144bb8e4b8adf9860c7db97699792b65a17120318e6a9af928562cce06932` |
| `harq_combiner_SS.spef`, `harq_combiner_FF.spef` | `b66e896c4510ed5a719c58a869f65ef7224b8e9732f4236a966aa0b832cbb953` |
| `harq_combiner_func.sdc` | `0b47f1cdf125500414f80893363f14feed8bf1f609c1a4459240c70c67229151` |
| `harq_combiner_shift.sdc` | `6fde426d26bfe5ef5493081e48837a9f8afdae8edd0318eb449864a213204955` |

The LEF, both Liberty files and both SDC files are also committed in `views/`, and the
sign-off holds them equal to the rebuilt ones. The integration notes
(`doc/integration.rst`) give the chip team the outline, pins, clocks, budgets, resets, APB
sequence, scan, power and bumps, and each check that sign-off judges only in part.

## Status

**RTL freeze** was declared at commit 6077aa1 (run s04), and the core outline, 203.58 x
220.05 um in a die of 207.90 x 224.37 um, is fixed with it. The RTL changed after freeze
for the clock-gating plan only (commits f18d01a and f18dace, with runs p02 and s07 as
their reasons). That plan (specification, section 6.1, and findings 22 to 27 of the
design review) puts each group of units behind a gate beside the clock pin. Three
attempts judged at the clock-tree stage (runs p03 to p05) took the idle floor from 1.36 to
about 0.6 mW and the partial-load share from 45.3% to 41.2%, with the insertion delay and
skew inside their limits.

What sign-off judges only in part: LVS traces metal to the cells' pins (the kit has no LVS
deck), DRC ran on a sample of windows (97 of 483 in s09), and the SRAM's timing and power
views are typical only, so every figure that rests on them is an estimate. IR drop is fed
from one phase of a bump array whose phase over the block the specification does not fix;
run i04 gives the worst phase, and the integration notes, section 5, give both. The timing
exceptions are accounted for in `doc/constraints.rst` (run x01). The clock-tree stage and
the whole flow repeat exactly from a clean checkout at a fixed thread count (runs r06 and
s09).

Weak points that remain: the partial-load miss; the equivalence of the gated design to
the RTL without group gates is shown by the testbench alone (an equivalence check gave no
answer, p03); mutants 25 of 30 and 17 of 20 caught, the survivors argued in
`tb/mutants.rst`; the test that clears an event while records wait and the QM 6 length
check run inside `test=registers`, because the sign-off allows twelve bench runs; the
Liberty views give the raw resets plain setup and hold checks, tighter than the block's
own bound; shift mode must be timed with the kit's clock-gate condition taken off
(integration notes, section 11).

## Building and testing

The test command is `make ci`. It runs the model's self-test, checks that the case
files are what the generator writes, runs the sign-off groups that need only the
sources (lock, design, bench, coverage, mutants), synthesizes, floorplans and places
the block, holds the placed design to its constraints, macros and supplies and to the
floorplan and scan targets, proves the placed netlist equal to the RTL, and runs the
early sign-off on the placed design. It also checks that the IR sources in the sign-off
configuration match the placed design's M9 straps. It ends with a line `N passed, N
failed`, and took 9 minutes on a clean clone of the release commit 6786b1d (12 passed,
0 failed; the mutants of bench-signoff are open under their row in the pending list).

`make signoff` rebuilds every stage from a clean build folder to GDS and the views, runs
the whole sign-off, then the project's own checks on the final database (`make checks
CHECK_STAGE=6_final`) and the bad-input test of each (`make test-checks`), and last
`make handoff`, and prints where each result lies. It took 47.5 minutes with 8 threads
(run s09) and exits 1 while the partial-load check fails. `SIGNOFF_ARGS=--record` writes
the sign-off's figures into `runs/signoff.csv`, and `SIGNOFF_RUN` names the run in the
hand-off manifest.

`make views` writes the GDS, abstract LEF, Liberty at SS and FF, the scan-inserted
netlist, SPEF at SS and FF and the SDC of each mode to `build/views/`, and `make
update-views` copies the LEF, Liberty and SDC files into `views/`. `make handoff`, after
the sign-off and the own checks, gathers them with the timing and power reports into
`build/handoff/`, runs the hand-off SDC and Liberty checks with their bad inputs, and
writes the manifest. `make power-breakdown CHECK_STAGE=6_final`, after the checks, splits
the three power runs by part and unit (run p02), `make clock-groups` splits the clock
tree by the gate at the head of each branch (run p03), and `make ir-phases` solves the IR
drop at every phase of the bump array (runs i03, i04). `make model-test` runs the
reference model's self-test, and `python3 model/generate_cases.py` rewrites the test
cases.

## Tools

The sign-off is the installed `signoff` command, configured in
`signoff/harq_combiner.toml` with the locked limits of the specification in
`signoff/harq_combiner.limits.toml`. Synthesis, place and route, simulation and
equivalence run on the installed tools named in `tools/README.rst`, which also gives
their versions and which tool runs each step; nothing outside `tools/` names them.
Beside them the project uses OpenROAD (pictures and the hand-off extraction), OpenSTA
(the hand-off SDC check), Verilator, KLayout (GDS merge) and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, the SRAM and cell simulation models, the mutant notes |
| `model/` | the bit-exact reference model, its self-test, the case generator and the cycle model |
| `tests/` | case files (`tests/cases/`), own-check harnesses and their bad inputs |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final, views, hand-off |
| `scripts/` | the project's own checks, the hand-off checks and manifest, and the power, clock-tree, IR-phase and exception analyses |
| `tools/` | the tool layer |
| `signoff/` | the sign-off configuration, locked limits and the pending list |
| `views/` | the committed hand-off LEF, Liberty and SDC |
| `doc/` | specification, interface, constraints, integration notes, design review |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
