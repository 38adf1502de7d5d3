# harq_combiner

`harq_combiner` is the multi-TRP PDSCH repetition soft combiner of a 5G NR URLLC
handset modem. It weights the LLRs of each slot or minislot repetition, inverts the
bit interleaving and bit selection of 3GPP TS 38.212 section 5.4.2, accumulates them
with saturation into a circular buffer of 32,768 soft bits held in eight 256x128
SRAMs, and streams the combined buffer to the LDPC decoder with the fillers at full
confidence. It runs at 1,105.92 MHz (0.904 ns) in ASAP7, hardened flat, and takes one
128-bit LLR word a cycle. The specification is `doc/specification.rst`, and everything
seen at the ports and registers is in `doc/interface.rst`.

<img src="runs/final.png" alt="Routed harq_combiner, run s15" width="320">

The routed block of release 1.5 (run s15): 207.90 x 224.37 um, the eight SRAMs in two
rows along the south and north edges, the input logic in the west band.

## Targets

The following table gives each target against the result of the release run s15, a
`make signoff` on a clean clone of the release commit 595ccb9, which rebuilds release 1.1,
applies ECO 1, ECO 2, ECO 3 and then ECO 4 to the final databases. Sign-off figures come
from the `signoff` command, the others from the project's own checks on the same database.
ECO 4 changes wires and vias on M1 to M5 only, and no figure of the table moved against
release 1.4 (run s14) by more than 0.1 ps or 0.1 point.

| Target | Bound | Measured (run s15) |
|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.904 ns | +16.6 ps worst slack |
| Hold at SS and FF, 10 ps uncertainty | met | +8.3 ps worst slack |
| Sustained input | 990 words per 1,000 cycles | 993 (bench `test=workload`) |
| Final LLR to first soft bit, no bank conflict | 16 cycles | 11 (no bound below 255 with a bank conflict) |
| Size | about 50,000 cells | 57,262 synthesized from the RTL of release 1.5; 70,337 placed with clock tree, buffers, hold, port and 688 spare cells (limit 100,000) |
| Clock insertion delay, every corner | 350 ps | 323.7 ps (SS, with derates) |
| Clock skew, every register and SRAM pin | 80 ps | 74.1 ps (SS, with derates) |
| SLVT share | at most 28% of cells | 3.5% |
| Idle standard-cell power | at most 15% of full load | 4.0% |
| Partial-load standard-cell power | at most 40% of full load | 38.8% (3.750 of 9.668 mW) |
| Flops behind clock gates | at least 90% | 99.4% of 12,811 |
| Static IR drop per rail, from the bumps | 2% | 1.45% (10.1 mV) VDD, 0.68% VSS; worst phase of the bump array 1.52% VDD, 1.20% VSS (`make ir-phases` on release 1.4, run s14, whose cells and supply wiring ECO 4 keeps) |
| Starting utilization, aspect ratio | 46%, at most 1.3 | 46.1%, 1.081 |
| Die area at RTL freeze | 46,640 to 46,650 um2 | 46,646.5 um2 |
| DRC, LVS | clean | 0 router violations, DRC and LVS pass (judged in part: DRC on 97 of 483 windows, LVS traces metal to the cells' pins) |
| Spare cells (release 1.3) | about 1% of placed cells, every row near a cluster | 688 in 43 clusters, every row within 65.5 um, 28.8 um outside the SRAM channels; ECO 3 used 5 of cluster c02, ECO 4 7 of c05 (own spare check) |
| Metal-only change (release 1.5) | no cell of 1.4 added, removed, moved or resized | 0 moved, 0 resized; 1 added and 1 removed by the count, the revision twins of bit 3; 21 nets rerouted, the new wiring on M2 and M3; masks M1 to M5 and V1 to V4, nine in all (frozen check, mask list) |
| Mutants caught | 85% of 30, 70% of 20 in control | **25 of 30 (open)**, 17 of 20; the five survivors proved by own check to change no output on the four times patched RTL |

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
| 1.5 (ECO 4) | 595ccb9 | s15 | SIGNOFF OPEN (mutants, equiv) | not run | `runs/s15_release.rst` |

Release 1.5 is ECO 4, a metal-only change on the database of release 1.4 (record e04). The
status bits that come from the core, and the refusal of a COMMIT while a set waits, are
valid in the first APB access after an APB reset, because their synchronizers no longer
take that reset. A FIRST that abandons an open block keeps the set it had when ABANDONED
was raised, and a set captured during its clear sweep waits for the next FIRST
(specification, section 12; interface specification, sections 7 and 10). ID reads
0x4851_010B. ECO 4 uses seven spares of cluster c05 for the abandoning FIRST's choice,
moves the reset input of the synchronizers' eight gates to tie-low nets, and flips
revision bit 3 on its own track. It reroutes 21 nets and keeps every cell of release 1.4,
fill included, in its place and size. Three of the rerouted nets had wiring on M4 or M5,
which went with their old route, so it needs nine new masks, M1 to M5 and V1 to V4 (`make
mask-list`). Its patches and plan lie in `eco/eco4/`. The hand-off of run s15 holds the
GDS of release 1.5 with SHA-256 `d0e9682e6850d3e4...` (layout `6_final.def`
`5cf098b339ac5d42...`), and `build/handoff/MANIFEST.tsv` lists every file with its hash.

Release 1.4 is ECO 3, a metal-only change on the database of release 1.3: a write to a
read-only register (ID, STATUS, BLOCK_COUNT, REPETITION_COUNT, LATENCY) is now refused with
`apb_pslverr` and EVENT.REFUSED, and ID reads 0x4851_0103 (specification, section 10;
interface specification, sections 6 and 7). It uses five spares of cluster c02 and moves
revision bit 0 to its tie-high twin, reroutes 19 nets on M2 and M3, and needs five new
masks, M1, V1, M2, V2 and M3. Its patches and plan lie in `eco/eco3/` (records e03 and
s14), and its GDS has SHA-256 `f773080134f335f4...` (layout `6_final.def`
`8a7fd91a306e9158...`).

Release 1.3 is ECO 2 on the database of release 1.2, with 43 clusters of spare cells (688
cells) and a metal-programmable revision in the base layers (specification, section 9;
integration notes, section 12). Releases 1.1 to 1.4 rebuild with their `6_final.def`
hashes in `eco/releases.sha256`, each checked in `make signoff` once its own build has run,
and the list holds release 1.5's hash as well.

## The 1,228.8 MHz grade (work in progress)

A second speed grade, `harq_combiner_1229`, runs the core at 1,228.8 MHz (813.8 ps) with the
function, ports and register map of release 1.5, on a netlist, layout and outline of its
own (specification, section 11). Its RTL is in `grade_1229/rtl`, which started as an exact
copy of release 1.4's RTL and carries the two mends of ECO 4, and it reads ID 0x4851_0200.
Its outline is frozen: die 210.924 x 224.37 um (47,325.0 um2), core 206.60 x 220.05 um,
46.0% starting utilization. It is not released and not signed off. Release 1.5 stays the
product at 1,105.92 MHz, and releases 1.1 to 1.4 rebuild to their hashes from the same
commit (`make releases-rebuilt`). The following table gives its targets against its last
two runs (record `runs/h01_grade_1229.rst`): run h06 has the mends and was judged by the
sign-off's timing groups and the own checks, and run h05, on the RTL before them, had the
whole sign-off. Release 1.5 (run s15) is beside them.

| Target | Bound | Grade | Release 1.5 (run s15) |
|---|---|---|---|
| Setup at SS, functional mode | 0 ps slack at 813.8 ps | +2.3 ps (h06); -10.5 ps (h05) | +16.6 ps at 904 ps |
| Setup at SS, scan shift | 0 ps slack | +65.5 ps (h06); -78.8 ps (h05) | met |
| Hold at SS and FF | 0 ps slack | +8.2 ps (h06) | +8.3 ps |
| Sustained input | 990 words per 1,000 cycles | 993 (h05) | 993 |
| Final LLR to first soft bit | 16 cycles | 11 (h05) | 11 |
| Size | about 50,000 cells | 59,355 synthesized, 74,520 placed with 704 spare cells (h05) | 57,262, 70,337 |
| Clock insertion delay | 350 ps | 337.0 ps (h06) | 323.7 ps |
| Clock skew | 80 ps | **82.2 ps (open, h06)**, 87.5 ps on h05 | 74.1 ps |
| SLVT share | at most 28% | 4.7% (h06) | 3.5% |
| Flops behind clock gates | at least 90% | 99.4% (h06) | 99.4% |
| Idle standard-cell power | at most 15% of full load | 4.4% (h06) | 4.0% |
| Partial-load standard-cell power | at most 40% of full load | 38.9% (h06) | 38.8% |
| Total power, workload at TT | -- | 31.76 mW (SRAMs at 1.67 mW each, h05) | 27.95 mW |
| Static IR drop per rail | 2% | 1.85% VDD, 0.91% VSS; worst phase of the bump array 1.92% VDD, 1.54% VSS (h05, `make grade-ir-phases`) | 1.45%, 0.68%; 1.52%, 1.20% (s14) |
| Starting utilization, aspect | 46%, at most 1.3 | 46.0%, 1.065 | 46.1%, 1.081 |
| Router violations, DRC, LVS | clean | 0 (h06); DRC and LVS pass (h05, DRC on 102 of 506 windows) | 0, pass |
| Ports | release 1.4's edges and order | 448 pins in place (h06, `make grade-check-lef`) | -- |
| Mutants | 85% of 30 | **25 of 30 (open, h05)**, the survivors of release 1.1, proved by own check | 25 of 30 |

The whole sign-off on h05 ended SIGNOFF FAIL with 25 checks passed and slack, equiv and
mutants failed. On h06 the timing groups pass in both modes, so the two slack rows left
`signoff/pending`; equiv and mutants stand under their rows, with the clock skew and the
reach of one spare row point outside the channels, 29.32 um against 29 (`make
grade-check-spares`), of h06. The own checks ran on h06; the whole sign-off did not. The
grade builds with `make grade-gds`, any stage of the flow as `make grade-STAGE`, its views
with `make grade-views`, and its own checks with `make grade-checks`.

## What stays open

The block is **not signed off**. The sign-off of run s15 ended SIGNOFF OPEN: 27 checks
passed, and two are open under their rows in `signoff/pending`. The own checks, the mask
list and the hand-off passed, but for three steps of `make signoff`, which therefore
exited 1: the equivalence checker of the flow gave no answer on ECO 4 (below), and the
bad-input tests of the spare check and of the mask list failed on faults of their own make
rules, which later commits mended; both then passed on the same database (record s15,
section 3). `--release`, where nothing may be open, was not run on release 1.5; it ends
FAIL on the open items, as it did on release 1.4 (run s14).

| Item | Figure | Cause |
|---|---|---|
| `harq_combiner_eco4:mutants:all` (sign-off) | 25 of 30 caught against 26 | The command's proof shows mutant 24 equivalent and none of the five survivors (20, 25, 27, 28, 31), which are those of release 1.1 in lines that no ECO changed. Its row starts with 'tool:'. The own check `make mutant-proofs` stands in: it proves each to change no output from reset on ECO 4's patched copy (`tb/mutants.rst`, section 3). |
| `harq_combiner_eco4:equiv:registers` (sign-off) | 45 of 86 spare flops undecided | Unused spare flops of release 1.3, one fewer than on release 1.4; the spare flop that ECO 4 uses and every functional register are decided. No unused spare flop is seen with `scan_en` at 0. Its row starts with 'tool:'. The command's rtl group and gatesim pass, and the own spare check holds every unused spare flop's D on its tie net. |
| `make eco4-equivalence` (own check) | no answer (exit 2) | The equivalence checker of the flow finds no relation between the registers of ECO 4's final netlist and its RTL, with or without the synthesis hints of the four times patched copy, and also with the reset named; it proves ECO 3 equal in two minutes (record e04, section 6; `tools/README.rst`). The sign-off's equiv group stands in for the functional registers, with its rtl group and gatesim. |

Weak points: the equivalence checker leaves registers free, so a start from reset is
covered only by the gate-level runs and the four-state reset check; the gated design's
equivalence to the RTL without group and unit gates rests on the testbench (run p03); the
own mutant proofs take the connections between units from the top level's RTL; the core
spare flops hang on gated branches, so a fix that needs a free-running or reset clock
moves its clock pin, as ECO 4 did for one flop (specification, section 9.4); the revision
counts in binary, so each new revision takes a value never issued that one flip on the
bit's own track reaches, as ECO 4's 0x0B did (design review, finding 49); a net that loses a pin is routed whole by the metal ECO stage, so an old piece
on M4 or M5 goes with it and adds masks (ECO 4 needs nine); the ECOs' timing plans rest on
the flow's extraction of the changed nets, which the sign-off then timed whole; LVS traces
metal to the cells' pins, DRC runs on a sample of windows (and on the two windows of ECO 3
by two more draws, which ECO 4's windows did not get), and the SRAM's views are typical
only, so figures that rest on them are estimates; IR drop is fed from one phase of a bump
array whose phase the specification does not fix (`make ir-phases` gives every phase); the
Liberty views give the raw resets plain setup and hold checks; the testbench's
`output_latency_cycles` takes the blocks that the case generator marks free of a bank
conflict by the final beat alone, not by the specification's condition; `make
signoff-frozen` (release 1.1 alone) fails the stricter four-state reset check on the 1.1
netlist, whose race release 1.2 fixed.

## Building and testing

The test command is `make ci`. It runs the model's self-test and checks that the case files
are what the generator writes. On the 1,228.8 MHz grade it checks that the bench patch
changes the ID alone, runs the sign-off groups that need only the sources (lock, design,
bench, coverage), the power-up and engine forwarding benches with their bad inputs,
synthesizes, floorplans and places the grade, holds the placed design to its constraints,
macros, supplies, floorplan and scan targets and its IR sources to the M9 straps, proves
the placed netlist equal to the RTL, and runs the early sign-off. The grade's mutant group
took 17 of the 30 minutes of CI (clean clone of bd17ecb), so it runs in the grade's whole
sign-off and no longer in CI. CI runs ECO 4's case and bench checks on its patched copy,
which is release 1.5's bench, and the own proofs of the mutant survivors and their bad
cases in a lane of their own. The frozen design's own RTL and placement gates left CI for
the grade's, because its sources no longer change and `make releases-rebuilt` and the
release run rebuild releases 1.1 to 1.4 to their hashes. It ends with a line `N passed, N
failed`. On a clean clone of 49db929 it gave 23 passed, 0 failed in 17.6 minutes.

`make signoff` rebuilds release 1.1 from a clean build folder to GDS, applies ECO 1, holds
1.1 and 1.2 to their release hashes and the spare plan to its generator, applies ECO 2 and
holds 1.3 to its hash, applies ECO 3 and holds 1.4 to its hash, applies ECO 4 (`make
eco4`), runs the whole sign-off on `signoff/harq_combiner_eco4.toml`, then the own checks
on ECO 4's final database with their bad inputs (among them the spare check, the revision
check and the mask list against release 1.4), the equivalence check against the four
times patched RTL and `make handoff`, and last the rebuilt-view checks of releases 1.1 to
1.4. It took 75 minutes with 8 threads, beside a CI run for 17 of them (run s15). It exits 0 when the sign-off ends PASS or OPEN and every own check,
its bad-input test and the hand-off pass. `SIGNOFF_ARGS=--record` writes the sign-off's
figures into `runs/signoff.csv`, and `SIGNOFF_RUN` names the run in the hand-off manifest.

`make handoff` gathers the GDS, LEF, Liberty at SS and FF, the scan-inserted netlist,
SPEF, the SDC of each mode and the timing and power reports into `build/handoff/` with a
manifest (integration notes, section 11). `make eco2-plan` regenerates the spare plan from
the 1.2 database, `make eco3-timing` and `make eco4-timing` table the slack of every pin of
an ECO's nets before and after it, `make mask-list` lists the masks of ECO 3 against 1.3
(and of ECO 4 against 1.4 with the settings of `make signoff`), `make mutant-proofs` proves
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
| `eco/` | ECO 1 as patches to release 1.1, ECO 2's patches and spare plan in `eco/eco2/`, ECO 3's and ECO 4's patches, connection plans and timing tables in `eco/eco3/` and `eco/eco4/`, the release hashes |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, threshold recovery, final, views, hand-off, the ECO stages (the metal-only ones share `metal_eco_*.tcl`) |
| `scripts/` | the project's own checks, the ECO patch, spare plan, wiring splice and mask list, the hand-off checks and manifest, and the analyses |
| `tools/` | the tool layer |
| `signoff/` | the sign-off configurations of release 1.1, of ECO 1 to ECO 4 and of the 1,228.8 MHz grade, locked limits and the pending list |
| `views/` | the committed LEF, Liberty and SDC of release 1.1, of 1.2 in `views/eco1/`, of 1.3 in `views/eco2/`, of 1.4 in `views/eco3/` and of 1.5 in `views/eco4/` |
| `doc/` | specification, interface, constraints, integration notes, design review |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
