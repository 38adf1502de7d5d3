# harq_combiner

`harq_combiner` is the multi-TRP PDSCH repetition soft combiner of a 5G NR URLLC
handset modem. It weights the LLRs of each slot or minislot repetition, inverts the
bit interleaving and bit selection of 3GPP TS 38.212 section 5.4.2, accumulates them
with saturation into a circular buffer of 32,768 soft bits held in eight 256x128
SRAMs, and streams the combined buffer to the LDPC decoder with the fillers at full
confidence. It runs at 1,105.92 MHz (0.904 ns) in ASAP7, hardened flat, and takes one
128-bit LLR word a cycle. The specification is `doc/specification.rst`, and everything
seen at the ports and registers is in `doc/interface.rst`.

<img src="runs/final.png" alt="Routed harq_combiner, run s14" width="320">

The routed block of release 1.4 (run s14): 207.90 x 224.37 um, the eight SRAMs in two
rows along the south and north edges, the input logic in the west band.

## Targets

The following table gives each target against the result of the release run s14, a
`make signoff` on a clean clone of the release commit db10c01, which rebuilds release 1.1,
applies ECO 1, ECO 2 and then ECO 3 to the final databases. Sign-off figures come from the
`signoff` command, the others from the project's own checks on the same database. ECO 3
changes wires and vias on M1 to M3 only, and no figure moved against release 1.3 (run s13)
by more than 1 ps or 0.1 point.

| Target | Bound | Measured (run s14) |
|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.904 ns | +16.6 ps worst slack |
| Hold at SS and FF, 10 ps uncertainty | met | +8.3 ps worst slack |
| Sustained input | 990 words per 1,000 cycles | 993 (bench `test=workload`) |
| Final LLR to first soft bit, no bank conflict | 16 cycles | 11 (no bound below 255 with a bank conflict) |
| Size | about 50,000 cells | 57,388 synthesized from the RTL of release 1.4; 70,337 placed with clock tree, buffers, hold, port and 688 spare cells (limit 100,000) |
| Clock insertion delay, every corner | 350 ps | 323.7 ps (SS, with derates) |
| Clock skew, every register and SRAM pin | 80 ps | 74.1 ps (SS, with derates) |
| SLVT share | at most 28% of cells | 3.5% |
| Idle standard-cell power | at most 15% of full load | 4.0% |
| Partial-load standard-cell power | at most 40% of full load | 38.8% (3.750 of 9.668 mW) |
| Flops behind clock gates | at least 90% | 99.4% of 12,811 |
| Static IR drop per rail, from the bumps | 2% | 1.45% (10.1 mV) VDD, 0.68% VSS; worst phase of the bump array 1.52% VDD, 1.20% VSS (`make ir-phases`, same database) |
| Starting utilization, aspect ratio | 46%, at most 1.3 | 46.1%, 1.081 |
| Die area at RTL freeze | 46,640 to 46,650 um2 | 46,646.5 um2 |
| DRC, LVS | clean | 0 router violations, DRC and LVS pass (judged in part: DRC on 97 of 483 windows, LVS traces metal to the cells' pins) |
| Spare cells (release 1.3) | about 1% of placed cells, every row near a cluster | 688 in 43 clusters, every row within 65.5 um, 28.8 um outside the SRAM channels; ECO 3 used 5 of cluster c02 (own spare check) |
| Metal-only change (release 1.4) | no cell of 1.3 added, removed, moved or resized | 0 moved, 0 resized; 1 added and 1 removed by the count, the two revision twins of bit 0; 19 nets rerouted on M2 and M3; masks M1, V1, M2, V2, M3 (frozen check, mask list) |
| Mutants caught | 85% of 30, 70% of 20 in control | **25 of 30 (open)**, 17 of 20; the five survivors proved by own check to change no output on the thrice-patched RTL |

## Releases

Each release is identified by the commit from which its release run built it, as given in
the following table. No release tag is part of this repository. The record of each
release run holds its figures, hand-off hashes and what changed.

| Release | Commit | Release run | Sign-off | With `--release` | Record |
|---|---|---|---|---|---|
| 1.0 | 6786b1d | s09 | SIGNOFF OPEN (mutants) | SIGNOFF FAIL (mutants) | `runs/s09_release.rst` |
| 1.1 | 70d745c | s10 | SIGNOFF OPEN (mutants) | SIGNOFF FAIL (mutants) | `runs/s10_release.rst` |
| 1.2 (ECO 1) | ffe84f9 | s12 | SIGNOFF OPEN (mutants) | SIGNOFF FAIL (mutants) | `runs/s12_release.rst` |
| 1.3 (ECO 2) | ed30080 | s13 | SIGNOFF OPEN (mutants, equiv) | SIGNOFF FAIL (mutants, equiv) | `runs/s13_release.rst` |
| 1.4 (ECO 3) | db10c01 | s14 | SIGNOFF OPEN (mutants, equiv) | SIGNOFF FAIL (mutants, equiv) | `runs/s14_release.rst` |

Release 1.4 is ECO 3, a metal-only change on the database of release 1.3: a write to a
read-only register (ID, STATUS, BLOCK_COUNT, REPETITION_COUNT, LATENCY) is now refused with
`apb_pslverr` and EVENT.REFUSED, and ID reads 0x4851_0103 (specification, section 10;
interface specification, sections 6 and 7). It uses five spares of cluster c02 and moves
revision bit 0 to its tie-high twin, reroutes 19 nets on M2 and M3, and keeps every cell of
release 1.3, fill included, in its place and size. It needs five new masks, M1, V1, M2, V2
and M3 (`make mask-list`); every base layer and every layer from V3 up keeps its mask of
release 1.3. Its patches and plan lie in `eco/eco3/` (records e03 and s14). The hand-off
of run s14 holds the GDS of release 1.4 with SHA-256 `f773080134f335f4...` (layout
`6_final.def` `8a7fd91a306e9158...`), and `build/handoff/MANIFEST.tsv` lists every file
with its hash.

Release 1.3 is ECO 2 on the database of release 1.2, with 43 clusters of spare cells (688
cells) and a metal-programmable revision in the base layers (specification, section 9;
integration notes, section 12). Releases 1.1, 1.2 and 1.3 rebuild with their `6_final.def`
hashes in `eco/releases.sha256`, each checked in `make signoff` once its own build has run.

## The 1,228.8 MHz grade (work in progress)

A second speed grade, `harq_combiner_1229`, runs the core at 1,228.8 MHz (813.8 ps) with the
function, ports and register map of release 1.4, on a netlist, layout and outline of its
own (specification, section 11). Its RTL is in `grade_1229/rtl`, which started as an exact
copy of release 1.4's RTL, and it reads ID 0x4851_0200. Its RTL and outline are frozen:
die 210.924 x 224.37 um (47,325.0 um2), core 206.60 x 220.05 um, 46.0% starting
utilization. It is not released and not signed off. Release 1.4 stays the product at
1,105.92 MHz, and releases 1.1 to 1.4 rebuild to their hashes from the same commit
(`make releases-rebuilt`). The following table gives its targets against its first full
pass, run h05 (record `runs/h01_grade_1229.rst`), against release 1.4 (run s14).

| Target | Bound | Grade (run h05) | Release 1.4 (run s14) |
|---|---|---|---|
| Setup at SS, functional mode | 0 ps slack at 813.8 ps | **-10.5 ps (open)**, 8 endpoints | +16.6 ps at 904 ps |
| Setup at SS, scan shift | 0 ps slack | **-78.8 ps (open)**, 163 endpoints, raw reset through the scan bypass | met |
| Hold at SS and FF | 0 ps slack | +27.2 ps at SS, +9.9 ps at FF | +8.3 ps |
| Sustained input | 990 words per 1,000 cycles | 993 | 993 |
| Final LLR to first soft bit | 16 cycles | 11 | 11 |
| Size | about 50,000 cells | 59,355 synthesized, 74,520 placed with 704 spare cells | 57,388, 70,337 |
| Clock insertion delay | 350 ps | 332.7 ps | 323.7 ps |
| Clock skew | 80 ps | **87.5 ps (open)**, the spare flops hung on the finished tree | 74.1 ps |
| SLVT share | at most 28% | 5.2% | 3.5% |
| Flops behind clock gates | at least 90% | 99.4% | 99.4% |
| Idle standard-cell power | at most 15% of full load | 4.5% | 4.0% |
| Partial-load standard-cell power | at most 40% of full load | 39.0% (4.560 of 11.678 mW) | 38.8% |
| Total power, workload at TT | -- | 31.76 mW (SRAMs at 1.67 mW each) | 27.95 mW |
| Static IR drop per rail | 2% | 1.85% VDD, 0.91% VSS; worst phase of the bump array 1.92% VDD, 1.54% VSS (`make grade-ir-phases`) | 1.45%, 0.68%; 1.52%, 1.20% |
| Starting utilization, aspect | 46%, at most 1.3 | 46.0%, 1.065 | 46.1%, 1.081 |
| Router violations, DRC, LVS | clean | 0, DRC and LVS pass (DRC on 102 of 506 windows) | 0, pass |
| Ports | release 1.4's edges and order | 448 pins in place (`make grade-check-lef`) | -- |
| Mutants | 85% of 30 | **25 of 30 (open)**, the survivors of release 1.1, proved by own check | 25 of 30 |

Its sign-off on h05 ended SIGNOFF FAIL with 25 checks passed and slack, equiv and mutants
failed; those three now stand under rows in `signoff/pending`, with the clock skew and the
reach of one spare row point (`make grade-check-spares`). The grade builds with `make
grade-gds`, any stage of the flow as `make grade-STAGE`, its views with `make
grade-views`, and its own checks with `make grade-checks`.

## What stays open

The block is **not signed off**. The sign-off of run s14 ended SIGNOFF OPEN: 27 checks
passed, and two are open under their rows in `signoff/pending`. `signoff run
signoff/harq_combiner_eco3.toml --release` on the same database, where nothing may be open,
ended **SIGNOFF FAIL** with 28 checks passed and the two open items failed; its `record`
check found every main figure within 2% of `runs/signoff.csv`. Every own check and its bad-input test passed, the mask list passed,
and the hand-off passed.

| Item | Figure | Cause |
|---|---|---|
| `harq_combiner_eco3:mutants:all` (sign-off) | 25 of 30 caught against 26 | The draw is that of ECO 2, and the command's proof proves none of the five survivors (20, 24, 25, 27, 28) equivalent. Its row starts with 'tool:'. The own check `make mutant-proofs` stands in: it proves each to change no output from reset on ECO 3's patched copy (`tb/mutants.rst`, section 3). |
| `harq_combiner_eco3:equiv:registers` (sign-off) | 46 of 86 spare flops undecided | Exactly the spare flops of release 1.3 whose output shifts into a functional register behind a clock gate that does not open at reset; the 29 that shift into another spare are not compared and 11 are proved constant. No spare flop is seen with `scan_en` at 0, and ECO 3 uses none. Its row starts with 'tool:'. The equivalence checker in the flow (`make eco3-equivalence`) proves the final netlist equal to the thrice-patched RTL, the command's rtl group passes, and the own spare check holds every spare flop's D on its tie net. |

Weak points: the equivalence checker leaves registers free, so a start from reset is
covered only by the gate-level runs and the four-state reset check; the gated design's
equivalence to the RTL without group and unit gates rests on the testbench (run p03); the
own mutant proofs take the connections between units from the top level's RTL; the core
spare flops hang on gated branches, so a fix that needs a free-running or reset clock
moves its clock pin (specification, section 9.4); the revision counts in binary, so the
next revision should take a value never issued (design review, finding 49), and the flips
of bits 2 and 6 take an M2 track and an M3 edit; ECO 3's timing plan rests on the flow's
extraction of the changed nets, which the sign-off then timed whole; LVS traces metal to the
cells' pins, DRC runs on a sample of windows (and on the two windows of ECO 3 by two more
draws), and the SRAM's views are typical only, so figures that rest on them are estimates;
IR drop is fed from one phase of a bump array whose phase the specification does not fix
(`make ir-phases` gives every phase); the Liberty views give the raw resets plain setup and
hold checks; `make signoff-frozen` (release 1.1 alone) fails the stricter four-state reset
check on the 1.1 netlist, whose race release 1.2 fixed.

## Building and testing

The test command is `make ci`. It runs the model's self-test and checks that the case files
are what the generator writes. On the 1,228.8 MHz grade it checks that the bench patch
changes the ID alone, runs the sign-off groups that need only the sources (lock, design,
bench, coverage, mutants), the power-up and engine forwarding benches with their bad
inputs, synthesizes, floorplans and places the grade, holds the placed design to its
constraints, macros, supplies, floorplan and scan targets and its IR sources to the M9
straps, proves the placed netlist equal to the RTL, and runs the early sign-off. It runs
ECO 3's case and bench checks on its patched copy, which is release 1.4's bench, and the
own proofs of the mutant survivors and their bad cases in a lane of their own. The
frozen design's own RTL and placement gates left CI for the grade's, because its sources
no longer change and `make releases-rebuilt` and the release run rebuild releases 1.1 to
1.4 to their hashes. It ends with a line `N passed, N failed`. On a clean clone of
bd17ecb it gave 23 passed, 0 failed (the grade's mutants open under their row) in 30.1
minutes, over the 20 minutes that CI aims at: the grade's sign-off groups of the sources
took 16.8 of them, most of it in mutants, beside an IR analysis at three jobs on the same
machine. Bringing that lane back under 20 minutes is open.

`make signoff` rebuilds release 1.1 from a clean build folder to GDS, applies ECO 1, holds
1.1 and 1.2 to their release hashes and the spare plan to its generator, applies ECO 2 and
holds 1.3 to its hash, applies ECO 3 (`make eco3`), runs the whole sign-off on
`signoff/harq_combiner_eco3.toml`, then the own checks on ECO 3's final database with their
bad inputs (among them the spare check, the revision check and the mask list), the
equivalence check against the thrice-patched RTL and `make handoff`, and last the
rebuilt-view checks of releases 1.1, 1.2 and 1.3. It took 117 minutes with 8 threads on a
machine shared with a CI run for 22 of them (run s14). It exits 0 when the sign-off ends
PASS or OPEN and every own check, its bad-input test and the hand-off pass.
`SIGNOFF_ARGS=--record` writes the sign-off's figures into `runs/signoff.csv`, and
`SIGNOFF_RUN` names the run in the hand-off manifest.

`make handoff` gathers the GDS, LEF, Liberty at SS and FF, the scan-inserted netlist,
SPEF, the SDC of each mode and the timing and power reports into `build/handoff/` with a
manifest (integration notes, section 11). `make eco2-plan` regenerates the spare plan from
the 1.2 database, `make eco3-timing` tables the slack of every pin of ECO 3's nets on 1.3
and 1.4, `make mask-list` lists the masks of ECO 3 against 1.3, `make mutant-proofs` proves
the mutant survivors, `make ir-phases` solves
the IR drop at every phase of the bump array, and `make power-breakdown`, `make
logic-power` and `make clock-groups` split the power runs by part, unit and clock branch.

## Tools

The sign-off is the installed `signoff` command, configured in `signoff/` with the locked
limits of the specification in `signoff/harq_combiner.limits.toml`. Synthesis, place and
route, simulation and equivalence run on the installed tools named in `tools/README.rst`,
which also gives their versions and which tool runs each step. Beside them the project
uses OpenROAD, OpenSTA, Verilator, KLayout, Yosys with SymbiYosys and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `grade_1229/` | the 1,228.8 MHz grade: its RTL, constraints at 813.8 ps, design description, bench ID patch, the stage scripts that differ from `flow/` (floorplan, spares, route, threshold recovery) and its make files |
| `tb/` | the self-checking testbench, the SRAM and cell simulation models, the mutant notes |
| `model/` | the bit-exact reference model, its self-test, the case generator and the cycle model |
| `tests/` | case files (`tests/cases/`), own-check harnesses and their bad inputs, the mutant proofs |
| `eco/` | ECO 1 as patches to release 1.1, ECO 2's patches and spare plan in `eco/eco2/`, ECO 3's patches, connection plan and timing tables in `eco/eco3/`, the release hashes |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, threshold recovery, final, views, hand-off, the three ECO stages |
| `scripts/` | the project's own checks, the ECO patch, spare plan, wiring splice and mask list, the hand-off checks and manifest, and the analyses |
| `tools/` | the tool layer |
| `signoff/` | the sign-off configurations of release 1.1, of ECO 1 to ECO 3 and of the 1,228.8 MHz grade, locked limits and the pending list |
| `views/` | the committed LEF, Liberty and SDC of release 1.1, of 1.2 in `views/eco1/`, of 1.3 in `views/eco2/` and of 1.4 in `views/eco3/` |
| `doc/` | specification, interface, constraints, integration notes, design review |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
