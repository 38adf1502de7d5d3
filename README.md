# harq_combiner

`harq_combiner` is the multi-TRP PDSCH repetition soft combiner of a 5G NR URLLC
handset modem. It weights the LLRs of each slot or minislot repetition, inverts the
bit interleaving and bit selection of 3GPP TS 38.212 section 5.4.2, accumulates them
with saturation into a circular buffer of 32,768 soft bits held in eight 256x128
SRAMs, and streams the combined buffer to the LDPC decoder with the fillers at full
confidence. It runs at 1,105.92 MHz (0.904 ns) in ASAP7, hardened flat, and takes one
128-bit LLR word a cycle. The specification is `doc/specification.rst`, and everything
seen at the ports and registers is in `doc/interface.rst`.

<img src="runs/final.png" alt="Routed harq_combiner, run s12" width="320">

The routed block of release 1.2 (run s12): 207.90 x 224.37 um, the eight SRAMs in two
rows along the south and north edges, the input logic in the west band.

## Targets

The following table gives each target against the result of the release run s12, a
`make signoff` on a clean clone of the release commit ffe84f9, which rebuilds release 1.1
and applies ECO 1 to its final database. Sign-off figures come from the `signoff` command,
the others from the project's own checks on the same database.

| Target | Bound | Measured (run s12) |
|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.904 ns | +16.8 ps worst slack |
| Hold at SS and FF, 10 ps uncertainty | met | +8.2 ps worst slack |
| Sustained input | 990 words per 1,000 cycles | 993 (bench `test=workload`) |
| Final LLR to first soft bit, no bank conflict | 16 cycles | 11 (23 when all final words fall in one bank) |
| Size | about 50,000 cells | 57,337 synthesized; 69,525 placed with clock tree, buffers, hold and port cells (limit 100,000) |
| Clock insertion delay, every corner | 350 ps | 323.7 ps (SS, with derates) |
| Clock skew, every register and SRAM pin | 80 ps | 75.5 ps (SS, with derates) |
| SLVT share | at most 28% of cells | 3.5% |
| Idle standard-cell power | at most 15% of full load | 4.0% |
| Partial-load standard-cell power | at most 40% of full load | 38.8% (3.737 of 9.631 mW) |
| Flops behind clock gates | at least 90% | 99.4% |
| Static IR drop per rail, from the bumps | 2% | 1.44% (10.1 mV) VDD, 0.68% VSS; worst phase of the bump array 1.52% VDD, 1.20% VSS (`make ir-phases`, same database) |
| Starting utilization, aspect ratio | 46%, at most 1.3 | 46.1%, 1.081 |
| Die area at RTL freeze | 46,640 to 46,650 um2 | 46,646.5 um2 |
| DRC, LVS | clean | 0 router violations, DRC and LVS pass (judged in part, see below) |
| Mutants caught | 85% of 30, 70% of 20 in control | **25 of 30 (open)**, 17 of 20; the five survivors proved by own check to change no output on the patched RTL |

## Releases

Each release is identified by the commit from which its release run built it, as given in
the following table. No release tag is part of this repository.

| Release | Commit | Release run | Sign-off | With `--release` | Record |
|---|---|---|---|---|---|
| 1.0 | 6786b1d | s09 | SIGNOFF OPEN (mutants) | SIGNOFF FAIL (mutants) | `runs/s09_release.rst` |
| 1.1 | 70d745c | s10 | SIGNOFF OPEN (mutants) | SIGNOFF FAIL (mutants) | `runs/s10_release.rst` |
| 1.2 (ECO 1) | ffe84f9 | s12 | SIGNOFF OPEN (mutants) | SIGNOFF FAIL (mutants) | `runs/s12_release.rst` |

## Release 1.2

Release 1.2 is ECO 1 on the database of release 1.1: the LATENCY register at 0x030, the
LATE event at EVENT and IRQ_ENABLE bit 10, and ID revision 0x01 (interface specification,
section 6). The patches in `eco/` apply to a copy of the 1.1 sources, and `make signoff`
rebuilds release 1.1 bit for bit, synthesizes the copy, patches the changed cones into the
routed database with every release cell in place, and signs off the result (records e01
and s12). Run s12 built it from a clean clone of ffe84f9 in one piece (107.5
minutes at 8 threads, on a machine shared with other runs for most of that time).

The block is **not signed off**. The sign-off ended SIGNOFF OPEN: 28 checks passed and
one is open under its row in `signoff/pending`. `signoff run signoff/harq_combiner_eco1.toml
--release` on the same database, where nothing may be open, ended **SIGNOFF FAIL** with 29
checks passed and one failed, mutants, the open item; its `record` check found every main
figure within 2% of `runs/signoff.csv`. The item that stays open is
the following.

| Item | Figure | Cause |
|---|---|---|
| `harq_combiner_eco1:mutants:all` (sign-off) | 25 of 30 caught against 26 | The command's proof proved none of the five survivors equivalent. Survivors 20, 25, 27 and 28 are those of release 1.1, which it leaves undecided at its 20 s limit (run m01), and survivor 24 is new in the ECO's draw. Its row starts with 'tool:'. The own check `make mutant-proofs` stands in: it proves each of the five to change no output from reset on the patched copy (`tb/mutants.rst`, section 3). |

The frozen check passed: 637 cells added, 126 removed, 519 resized to a faster flavour
of the same footprint, none moved, and 1,393 nets rerouted, within the ECO's goals. Every
other sign-off check passed, and every own check met its target. Since release 1.1:

- ECO 1 adds LATENCY, LATE and the ID revision, and the read-out starts only after the
  reader has been idle for a cycle (design review, findings 30 to 36).
- The core arms its configuration capture only after its clear sweep. From one random
  start, gate-level simulation of the first ECO build (run s11) showed the core capturing
  a request that the APB side raised from its power-up state before its reset acted; the
  RTL of release 1.1 has the same race (finding 37, run s12). At power-up, `apb_presetn`
  must fall within 20 `apb_pclk` cycles of `rst_n` rising (integration notes, section 6).
- The own four-state reset check raises the core pin first and reads STATUS and EVENT. It
  fails on the final netlist of release 1.1 and passes on release 1.2.

The hand-off folder `build/handoff/` (integration notes, section 11) holds the GDS, LEF,
Liberty at SS and FF, the scan-inserted netlist, SPEF at SS and FF, the SDC of each mode,
the timing and power reports with their activity files, and `MANIFEST.tsv`. It lists each of its 41 files once, each with the run s12. Its two own checks passed in
s12: the hand-off SDC alone gives the sign-off's worst setup and hold slack at SS in both
modes to 0.000 ps, and the Liberty views agree with the timer on 72 of 72 port arcs (worst
3.0 ps). The main files of the manifest are given in the following table.

| File | SHA-256 |
|---|---|
| `harq_combiner.gds` | `bc060ad5bfb43aa11e5dfc069db41320e22bce183acdef84edc3dfd55e8fe0d3` |
| `harq_combiner.lef` | `31e5683137e9e243c800c0f0aaa2c9940effbb24914eb2448f0fd6dad3c8e42c` |
| `harq_combiner_ss.lib` | `9bd2cdf84c17bf09948b010b8d2806a0e61e330a6a12efec3a5cbd67aa89e8a1` |
| `harq_combiner_ff.lib` | `b05e8ac45a9d91f75f8d63cfdbbca64c16a4c2ad80d445f9733bf9461ac9c276` |
| `harq_combiner.v` | `f24a62afa5ae0d3e150ed790b2bdb4d9caad1f2c54c8fd814d69e0f8c6a27c89` |
| `harq_combiner_SS.spef`, `harq_combiner_FF.spef` | `216d6e45414dce09312477af41bb856a84a3e28ab7f5d1e9ffc7e41a70aab661` |
| `harq_combiner_func.sdc` | `7b2119b12b213604266f2a0414c3885a771803794076664b0b795b44b1a31055` |
| `harq_combiner_shift.sdc` | `a6454df4fe36670c58ffe6f5216de5a9a542c467ecc4d1615245c583b801b051` |

The LEF, both Liberty files and both SDC files of release 1.2 are also committed in
`views/eco1/`, and the sign-off holds them equal to the rebuilt ones; `views/` keeps those
of release 1.1. The integration notes (`doc/integration.rst`) give the chip team the
outline, pins, clocks, budgets, resets, APB sequence, scan, power and bumps, and each check
that sign-off judges only in part.

## Status

**RTL freeze** was declared at commit 6077aa1 (run s04), and the core outline, 203.58 x
220.05 um in a die of 207.90 x 224.37 um, is fixed with it. The RTL changed after freeze
for the clock-gating plan (commits f18d01a and f18dace, runs p02 and s07), for the power
of release 1.1 (commits cb0025c and 427f2d4, runs p06 and p07), and for the APB3
assertion (commit 8c8c8bc, run m01), and in release 1.2 for ECO 1 (`eco/latency_rtl.patch`,
records e01 and s12), each with its reason in the record named.

What sign-off judges only in part: LVS traces metal to the cells' pins (the kit has no LVS
deck), DRC ran on a sample of windows (97 of 483 in s12), and the SRAM's timing and power
views are typical only, so every figure that rests on them is an estimate. IR drop is fed
from one phase of a bump array whose phase over the block the specification does not fix;
`make ir-phases` gives every phase (run s12, section 4), and the integration notes, section
5, give both. The timing exceptions are accounted for in `doc/constraints.rst` (run x01).
The whole flow repeats exactly from a clean checkout at a fixed thread count (runs r06,
s09, s10 and s12).

Weak points that remain: the sign-off's mutant check stays open; the equivalence checker
leaves registers free and lets the reference start in any state, so a start from reset is
covered only by the gate-level runs and the four-state reset check; the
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
placed design's M9 straps. It also runs ECO 1's case and bench checks on the patched copy.
The two mutant-proof steps run in a lane of their own beside the others. It ends with a
line `N passed, N failed`, and took 20 minutes on a clean clone of 8546e36 (16 passed, 0 failed; the mutants of bench-signoff are open
under their row in the pending list).

`make signoff` rebuilds every stage of release 1.1 from a clean build folder to GDS,
applies ECO 1 to its final database (`make eco1-source eco1-synth eco1`) and writes the
ECO's views, runs the whole sign-off on the ECO's configuration
(`signoff/harq_combiner_eco1.toml`), then the project's own checks on the ECO's final
database and the bad-input test of each, the equivalence check of the ECO's netlist
against the patched RTL, and last `make handoff`, and prints where each result lies. It
took 107.5 minutes with 8 threads on a shared machine (run s12); release 1.1 alone took
46 minutes (run s10). `make signoff-frozen` signs off release 1.1 alone, whose
netlist now fails the revised four-state reset check (finding 37). It exits 0 when the sign-off ends PASS or OPEN and every own check, its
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
| `eco/` | ECO 1 as patches to the RTL, the constraints and the testbench of release 1.1 |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, threshold recovery, final, views, hand-off |
| `scripts/` | the project's own checks, the ECO patch, the hand-off checks and manifest, and the power, clock-tree, IR-phase and exception analyses |
| `tools/` | the tool layer |
| `signoff/` | the sign-off configurations of release 1.1 and of ECO 1, locked limits and the pending list |
| `views/` | the committed hand-off LEF, Liberty and SDC of release 1.1, and of release 1.2 in `views/eco1/` |
| `doc/` | specification, interface, constraints, integration notes, design review |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
