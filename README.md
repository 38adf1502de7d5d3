# harq_combiner

`harq_combiner` is the multi-TRP PDSCH repetition soft combiner of a 5G NR URLLC
handset modem. It weights the LLRs of each slot or minislot repetition, inverts the
bit interleaving and bit selection of 3GPP TS 38.212 section 5.4.2, accumulates them
with saturation into a circular buffer of 32,768 soft bits held in eight 256x128
SRAMs, and streams the combined buffer to the LDPC decoder with the fillers at full
confidence. It runs at 1,105.92 MHz (0.904 ns) in ASAP7, hardened flat, and takes one
128-bit LLR word a cycle. The specification is `doc/specification.rst`, and everything
seen at the ports and registers is in `doc/interface.rst`.

<img src="runs/final.png" alt="Routed harq_combiner, run s10" width="320">

The routed block of release 1.1 (run s10): 207.90 x 224.37 um, the eight SRAMs in two
rows along the south and north edges, the input logic in the west band.

## Targets

The following table gives each target against the result of the release run s10, a
`make signoff` on a clean clone of the release commit 70d745c. Sign-off figures come from
the `signoff` command, the others from the project's own checks on the same database.

| Target | Bound | Measured (run s10) |
|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.904 ns | +26.5 ps worst slack |
| Hold at SS and FF, 10 ps uncertainty | met | +7.4 ps worst slack |
| Sustained input | 990 words per 1,000 cycles | 993 (bench `test=workload`) |
| Final LLR to first soft bit, no bank conflict | 16 cycles | 11 (23 when all final words fall in one bank) |
| Size | about 50,000 cells | 57,307 synthesized; 69,014 placed with clock tree, buffers, hold and port cells (limit 100,000) |
| Clock insertion delay, every corner | 350 ps | 323.7 ps (SS, with derates) |
| Clock skew, every register and SRAM pin | 80 ps | 75.5 ps (SS, with derates) |
| SLVT share | at most 28% of cells | 3.1% |
| Idle standard-cell power | at most 15% of full load | 3.8% |
| Partial-load standard-cell power | at most 40% of full load | 38.5% (3.685 of 9.573 mW) |
| Flops behind clock gates | at least 90% | 99.4% |
| Static IR drop per rail, from the bumps | 2% | 1.44% (10.1 mV) VDD, 0.68% VSS; worst phase of the bump array 1.52% VDD, 1.20% VSS (`make ir-phases`, same database) |
| Starting utilization, aspect ratio | 46%, at most 1.3 | 46.1%, 1.081 |
| Die area at RTL freeze | 46,640 to 46,650 um2 | 46,646.5 um2 |
| DRC, LVS | clean | 0 router violations, DRC and LVS pass (judged in part, see below) |
| Mutants caught | 85% of 30, 70% of 20 in control | **25 of 30 (open)**, 17 of 20; the five survivors proved by own check to change no output |

## Release 1.1

Release 1.1 is commit 70d745c. Run s10 built it from a clean clone with `make signoff` in
one piece (46 minutes at 8 threads). The record is `runs/s10_release.rst`.

The block is **not signed off**. The sign-off ended SIGNOFF OPEN: 27 checks passed and one
is open under its row in `signoff/pending`. `signoff run signoff/harq_combiner.toml
--release` on the same database, where nothing may be open, ended **SIGNOFF FAIL** with 28
checks passed and one failed, mutants, the open item; its `record` check found every main
figure within 2% of `runs/signoff.csv`. The item that stays open is the following.

| Item | Figure | Cause |
|---|---|---|
| `harq_combiner:mutants:all` (sign-off) | 25 of 30 caught against 26 | The command's proof leaves four survivors undecided at its 20 s processor limit, which `patience = 30` did not raise, and for the fifth reports a difference from a start with no reset (run m01). Its row starts with 'tool:'. The own check `make mutant-proofs` stands in: it proves each of the five to change no output from reset, with every assumption proved or held by an assertion (`tb/mutants.rst`, section 3). |

Every other sign-off check passed, and every own check met its target, the partial-load
power among them. Since release 1.0 (commit 6786b1d, run s09):

- Partial-load power went from 41.2% to 38.5% of full load. The beat data stays on the
  last entry read while the input buffer is empty (run p06), unit gates stand ahead of
  the register-group gates that hung on the raw clock in the input, the control and the
  dispatch, whose age matrix now loads in blocks (run p07), and a threshold recovery
  stage on the routed database halves the logic leakage (run p08). The specification,
  sections 4.2, 6.1 and 7.4, and findings 28 and 29 of the design review describe them.
- The register file asserts the APB3 transfer rule at its port, and the interface
  specification, section 6, states it.
- The five mutant survivors have proofs of their own (run m01), which CI runs.
- The GDS is written without timestamps, so two builds of one layout give one hash, and
  the hand-off manifest lists each file once.

The hand-off folder `build/handoff/` (integration notes, section 11) holds the GDS, LEF,
Liberty at SS and FF, the scan-inserted netlist, SPEF at SS and FF, the SDC of each mode,
the timing and power reports with their activity files, and `MANIFEST.tsv`, which lists
each of its 41 files once. Its two own checks passed in s10: the hand-off SDC alone gives
the sign-off's worst setup and hold slack at SS in both modes to 0.000 ps, and the Liberty
views agree with the timer on 72 of 72 port arcs (worst 3.0 ps). The GDS no longer carries
a date, and the build of the working tree before s10 and the clean-clone build of s10 gave
the same hash. The main files of the manifest are given in the following table.

| File | SHA-256 |
|---|---|
| `harq_combiner.gds` | `b751d4d48f4f9b16cf2d7b4adff691899c6cf20eba90414a24f75f4dc788274f` |
| `harq_combiner.lef` | `4cdd195998fa1702c0f0871a574edf442a737ee28b0a58d3dfd7873c8fa0939f` |
| `harq_combiner_ss.lib` | `14dd6f86c1f49566c15e066e357366041904e3f0ca6a902b8c01bb31ce4df4b8` |
| `harq_combiner_ff.lib` | `b66271efb894a2d5062d09fc70f15c79db2b3330eeee7954515f4a608699144a` |
| `harq_combiner.v` | `2524193e1b91ff7d495518efd204e5d4053bab15ea188a6bed91f32672656e9c` |
| `harq_combiner_SS.spef`, `harq_combiner_FF.spef` | `a851e7c75c5ec8271c6fb47907b47dc75fa6e66d4fd5eeaba5eb5b4ddbcbd059` |
| `harq_combiner_func.sdc` | `f1247258d1803ae46353a1a46a258117d67f610396d7132e04554fe1b4af3b90` |
| `harq_combiner_shift.sdc` | `a76bc3d184064931fba1cfaf8e2a3a6d07ab1180522b4007bc88a354543b0095` |

The LEF, both Liberty files and both SDC files are also committed in `views/`, and the
sign-off holds them equal to the rebuilt ones. The integration notes
(`doc/integration.rst`) give the chip team the outline, pins, clocks, budgets, resets, APB
sequence, scan, power and bumps, and each check that sign-off judges only in part.
Release 1.0 stays at commit 6786b1d (tag `harq_combiner-1.0`), from which run s09 built
it, and release 1.1 is tagged `harq_combiner-1.1`.

## Status

**RTL freeze** was declared at commit 6077aa1 (run s04), and the core outline, 203.58 x
220.05 um in a die of 207.90 x 224.37 um, is fixed with it. The RTL changed after freeze
for the clock-gating plan (commits f18d01a and f18dace, runs p02 and s07), for the power
of release 1.1 (commits cb0025c and 427f2d4, runs p06 and p07), and for the APB3
assertion (commit 8c8c8bc, run m01), each with its reason in the record named.

What sign-off judges only in part: LVS traces metal to the cells' pins (the kit has no LVS
deck), DRC ran on a sample of windows (97 of 483 in s10), and the SRAM's timing and power
views are typical only, so every figure that rests on them is an estimate. IR drop is fed
from one phase of a bump array whose phase over the block the specification does not fix;
`make ir-phases` gives every phase (run s10, section 3), and the integration notes, section
5, give both. The timing exceptions are accounted for in `doc/constraints.rst` (run x01).
The whole flow repeats exactly from a clean checkout at a fixed thread count (runs r06,
s09 and s10).

**ECO 1 (issue for release 1.2) is not released.** The ECO'd database is built by `make
signoff` (record `runs/e01_eco1.rst`), but the release run s11 (`make signoff
SIGNOFF_ARGS=--record` on a clean clone of a35e3c7) and its repeat on a clean clone of
7fc946b both ended SIGNOFF FAIL: gatesim fails on the ECO's final netlist in 12 of 12
bench runs from the random start seed2 (STATUS after reset reads 0000000a, a read-out starts
with no input before it, and the CONFIG commit is then refused). The patched synthesized
netlist passes all four starts, and the final netlist passes from all ones, seed1 and
seed3. The cause is not yet found; the equivalence checker's proof of the ECO netlist
leaves registers free and lets the reference power up in any state, so it does not cover
the start from reset. The sign-off's mutant row stays open (25 of 30); survivor 24, new in
that draw, changes no output, which `make mutant-proofs` proves on the patched copy. In run
s11 the own check check-reset-x-rtl also failed, because make expanded the patched copy's
file list before the copy existed; that is fixed, and the check passes on the patched RTL
(0 of 23 outputs unknown). `signoff run --release` on the ECO configuration has not been
run to a verdict. Release 1.1 stays the signed-off state
described above.

Weak points that remain: the sign-off's mutant check stays open on its tool row; the
equivalence of the gated design to the RTL without group and unit gates is shown by the
testbench alone (an equivalence check gave no answer, p03); the own mutant proofs take the
connections between units from the top level's RTL and join the two clock domains of one
proof without metastability; the threshold recovery times setup in the flow, whose figure
differs from the sign-off's by several picoseconds on single paths, and spends 9.4 ps of
the sign-off's setup slack (run p08); the test that clears an event while records wait and
the QM 6 length check run inside `test=registers`, because the sign-off allows twelve
bench runs; the Liberty views give the raw resets plain setup and hold checks, tighter
than the block's own bound; shift mode must be timed with the kit's clock-gate condition
taken off (integration notes, section 11).

## Building and testing

The test command is `make ci`. It runs the model's self-test, checks that the case
files are what the generator writes, runs the sign-off groups that need only the
sources (lock, design, bench, coverage, mutants), runs the own proofs of the mutant
survivors and their bad cases, synthesizes, floorplans and places the block, holds the
placed design to its constraints, macros and supplies and to the floorplan and scan
targets, proves the placed netlist equal to the RTL, and runs the early sign-off on the
placed design. It also checks that the IR sources in the sign-off configuration match the
placed design's M9 straps. It ends with a line `N passed, N failed`, and took 11 minutes
on a clean clone of 70d745c (14 passed, 0 failed; the mutants of bench-signoff are open
under their row in the pending list).

`make signoff` rebuilds every stage from a clean build folder to GDS and the views, runs
the whole sign-off, then the project's own checks on the final database (`make checks
CHECK_STAGE=6_final`) and the bad-input test of each (`make test-checks`), and last
`make handoff`, and prints where each result lies. It took 46 minutes with 8
threads (run s10). It exits 0 when the sign-off ends PASS or OPEN and every own check, its
bad-input test and the hand-off pass, and otherwise with make's status 2, as 1.0 did while
its partial-load check failed. `SIGNOFF_ARGS=--record` writes
the sign-off's figures into `runs/signoff.csv`, and `SIGNOFF_RUN` names the run in the
hand-off manifest.

`make views` writes the GDS, abstract LEF, Liberty at SS and FF, the scan-inserted
netlist, SPEF at SS and FF and the SDC of each mode to `build/views/`, and `make
update-views` copies the LEF, Liberty and SDC files into `views/`. `make handoff`, after
the sign-off and the own checks, gathers them with the timing and power reports into
`build/handoff/`, runs the hand-off SDC and Liberty checks with their bad inputs, and
writes the manifest. `make power-breakdown CHECK_STAGE=6_final`, after the checks, splits
the three power runs by part and unit (run p02), `make logic-power` gives the flat logic
to the units of the registers it feeds and lists the raw-clock branch (run p06), `make
clock-groups` splits the clock tree by the gate at the head of each branch (run p03),
`make mutant-proofs` proves the mutant survivors (run m01), and `make ir-phases` solves the IR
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
(the hand-off SDC check), Verilator, KLayout (GDS merge), Yosys with SymbiYosys (mutant
proofs) and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, the SRAM and cell simulation models, the mutant notes |
| `model/` | the bit-exact reference model, its self-test, the case generator and the cycle model |
| `tests/` | case files (`tests/cases/`), own-check harnesses and their bad inputs, the mutant proofs |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, threshold recovery, final, views, hand-off |
| `scripts/` | the project's own checks, the hand-off checks and manifest, and the power, clock-tree, IR-phase and exception analyses |
| `tools/` | the tool layer |
| `signoff/` | the sign-off configuration, locked limits and the pending list |
| `views/` | the committed hand-off LEF, Liberty and SDC |
| `doc/` | specification, interface, constraints, integration notes, design review |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
