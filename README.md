# Damavand-CGEQ

Damavand-CGEQ is a conjugate-gradient MMSE equalizer for turbo uplink detection, built as a flat ASAP7 hard macro
(`cgeq`, 222.75 x 148.50 um) clocked at 1.0625 GHz (941 ps). For every subcarrier it solves
(G + N0·diag(1/v)) z = y + N0·diag(1/v)·m for eight users, warm-started from the previous pass, with two complex
multiply-accumulate lanes, six SRAM macros and three 64-bit AXI4-Stream interfaces. Registers of users that a
batch leaves out are not clocked, and each SRAM is clocked only in the cycles in which it is read or written, so
power follows the number of active users and the block's idle power is small. An abort packet says why its batch
was dropped, every output header carries the batch's active-user mask, and groups of spare cells over the core
allow a change in metal alone. The specification is `doc/plan.rst`, the ports and packets are in
`doc/interface.rst`,
the design review is in `doc/design_review.rst`, and the notes for chip integration are in `doc/integration.rst`.

![Routed layout](runs/cgeq_layout.png)

The sources on main carry the header mask in the RTL, the model, the bench and the cases (bits 31:24 of every
output header hold MASK of the batch's configuration packet), so they are release 2.1's function and the locked
bench's. No release has yet been built from them. The layout that `make signoff` now builds from main is the base of
the next revision, and no whole sign-off has judged it (section What is closed and what is open). The released
layouts are 2.1 and 2.0, rebuilt at their own commits (section Releases).

Release 2.1 is release 2.0 with one change made in the metal layers alone: ECO eco2 put the header mask onto 64 of
release 2.0's spare cells and routed only the 144 nets whose pins change, on M2 to M5, so M6 to M9 and V5 to V8
keep release 2.0's masks (runs/eco2.rst). Release 2.0 is a new layout built from the RTL, with the abort cause of
release 1.2 in the RTL, 63 groups of spare cells and hold at FF of +15 ps or more for flat timing at the cluster
(runs/revision_2_0.rst).

The figures of both releases in the table below come from run AT (runs/runs.rst): `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit c36af40, which rebuilt release 2.0 from the RTL to GDS, ran
the ECO on its routed layout, judged both with the whole sign-off and ran the project's own checks on both. The
sign-off's main figures are in runs/signoff.csv, the own checks' verdicts in runs/own_checks.rst. The figures of
main's sources come from run AU (runs/sources_header_mask.rst) on commit 35b51c4.

## Targets and results

| Target | Limit | Release 2.1 (run AT, ECO layout) | Release 2.0 (run AT, as run AN) | Measured by |
|---|---|---|---|---|
| Header MASK | bits 31:24 of every output header carry the batch's MASK (release 2.1) | bench checks bits 31:24 and 23:0 of every header against the model, four new cases; pass | zero, as specified for releases up to 2.0 | sign-off bench with the patched bench and cases |
| Metal-only change | no cell added, removed, resized or moved; only nets with changed pins routed; M7 to M9 and the vias above M6 unchanged | 0, 0, 0, 0; 144 nets rerouted, the plan's count; V5, M6, V6, M7, V7, M8, V8, M9 unchanged | -- | sign-off `frozen` against release 2.0's routed DEF, goals |
| Base layers, ports, pins, outline, clock tree | as release 2.0 | 0 changes of each | as release 1.2's floorplan, 0 changes | sign-off `frozen` |
| Clock, setup at SS 0.63 V 100 C | 941 ps, no negative slack | +26.5 ps; new paths +28.1 ps by the flow's timer | +26.5 ps | sign-off |
| Hold at FF, both modes | no negative slack; goal at least +15 ps | +17.8 ps (goal met); new paths +44.7 ps by the flow's timer | +17.8 ps (goal met) | sign-off (goals `hold_slack_func_FF_ns`, `hold_slack_shift_FF_ns`) |
| Throughput, K = 2, eight users | at most 96 cycles a subcarrier and pass | 96 | 96 | sign-off goal, bench run `workload` |
| Bench, gate-level runs, coverage, mutants | all pass; 90% of lines and branches; 85% and 70% of mutants | pass; 100% and 99.6%; 28 of 30 and 16 of 20 | pass; 100% and 99.6%; 28 of 30 and 16 of 20 | sign-off |
| Equivalence, RTL to routed netlist | proved | **open**: 165 of 14,851 next states undecided against a synthesis of the patched RTL (signoff/pending, tool row); sign-off's `rtl` check passes; own cone check at c36af40: only the eight header flops' cones changed | pass | sign-off; own check |
| Outline | 222.75 x 148.50 um, fixed at the freeze | 33,078.4 um2 | 33,078.4 um2 | sign-off goal and floorplan check |
| Static IR drop | 2% per rail | 1.06% | 1.06% | sign-off (estimate, typical-only SRAM views) |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, M1 pin access; the ECO's wires on M2 to M5 | M2 to M7 routed, M1 pin access | sign-off |
| DRC, LVS | clean | 0 markers beyond the stock rules' (69 of 345 windows judged), pass | the same | sign-off |
| Clock slew, port registers from the mean arrival | sign-off's bars (60 ps at TT, 5% of the period) | 26.3 ps; 22.0 ps | 26.3 ps; 22.0 ps | sign-off |
| Cells | at most 100,000 | 95,121 placed, 64 of the 1,701 spare cells used | 95,121 placed (1,701 spare cells) | sign-off |
| Spare cells | groups within 30 um of every cell, 1% to 3% of the standard-cell area, unused ones tied and open, used ones as listed | 63 groups, 64 cells used and listed, farthest cell 23.5 um, 1.64% | 63 groups of 27 cells, 1.64%, farthest cell 23.5 um | own check `spare-cells` |
| Utilization at the floorplan | reported on the fixed core | 54.6% | 54.6% | floorplan check |
| SLVT share | at most 35% of cells | 14.7% of 95,121 | 14.7% of 95,121 | own check `vt-mix` |
| Gated flops | at least 90% | 99.8% of 14,844 flops | 99.8% of 14,844 flops | own check `gated-flops` |
| Scan shift through every chain | all eight chains, at the specified lengths | 2 chains of 1,857 flops, 6 of 1,855 | the same | own check `scan-shift` |
| No control output unknown after reset | none, RTL and routed netlist | none from reset cycle 4 of 8, patched RTL and ECO netlist | none from reset cycle 4 of 8 | own checks `reset-xprop` and `reset-netlist` |
| No unknown output in a masked bench run | none | none in 1,176 beats (patched bench) | none in 1,176 beats | own check `xprop-bench` |
| Functional port registers from the mean clock arrival | 30 ps | 28.1 ps at SS, 15.8 ps at FF | 28.0 ps at SS, 15.8 ps at FF | own check `port-skew` |
| Idle power, standard cells | at most 15% of full load | 4.7% (0.57 of 12.20 mW) | 4.7% (0.57 of 12.20 mW) | own check `power` (estimates) |
| Half-load power, standard cells | at most 60% of full load | 57.1% (6.97 of 12.20 mW) | 57.1% (6.96 of 12.20 mW) | own check `power` (estimates) |
| Full-load power, standard cells | at most 12.60 mW | 12.20 mW | 12.20 mW | own check `power` (estimates) |
| Idle power, whole block with the SRAMs | at most 15% of full load | 8.1% (1.35 of 16.60 mW) | 8.1% (1.35 of 16.60 mW) | own check `power` (estimates) |
| Half-load power, whole block with the SRAMs | at most 60% of full load | 55.6% (9.23 of 16.60 mW) | 55.6% (9.22 of 16.60 mW) | own check `power` (estimates) |
| Resets around a pair start | every beat right after a reset in each cycle from the one before a pair start to the one after its first operand fetch | pass (patched bench and RTL) | pass | `make reset-window`, extra bench in sign-off |
| Keep-out, pin sides, macro orientation, chains | as the floorplan | pass | pass | floorplan check |
| Hand-off views | every stream's budget at all three corners | met (`make views views-trial` at c36af40) | met (`make views views-trial VIEW_RELEASE=2.0` at c36af40) | views trial |

## What is closed and what is open

The sources on main carry the header mask, and the locked bench and cases are theirs: `signoff lock` passes. Run
AU judged them on commit 35b51c4 with `make function-checks` and ran the flow on them:

| Check | Result on main's sources (run AU) |
|---|---|
| Lock, design, bench, coverage, mutants | pass; 15 bench runs; 100% of lines, 99.6% of branches; mutants below |
| Mask cases | `mask_slots` in bench run `limits`, `mask_aborts` in `malformed`, `mask_reset_pre` and `mask_reset_post` in `reset_offsets`; every header checked, bits 31:24 included |
| Throughput, K = 2, eight users | 96 cycles a subcarrier and pass (bench run `workload`: 46,080 cycles for 480 subcarriers) |
| Flow to GDS with release 2.0's scripts | setup +20.1 ps at SS and hold +18.2 ps at FF by the flow's timer, 19,007 um2; not judged by sign-off |
| CI (`.ci/run`, empty HOME, clean clone) | pass, in 15 min 52 s |

The layout built from main is **not signed off**: no whole sign-off has judged it, and it is the base of the next
revision, which changes the hold margin, the clock tree of the port registers and the synthesis before its release.
Until then the released layouts are 2.1 and 2.0 at their commits.

Release 2.1 is **open** on one item. Run AT gave SIGNOFF OPEN for its configuration (signoff/cgeq_eco2.toml at
c36af40): every check passes, the frozen check, the metal-only goals and the hold goals included, except
equivalence, which leaves 165 of 14,851 next states undecided against a synthesis of the patched RTL. All of them
lie in the scalar unit's update multipliers and step registers, which the ECO does not touch and which that
synthesis builds otherwise than release 2.0's layout holds them. Four attempts were made (runs AO, AP, AR and AS:
14,848, 547, 165 and 165 undecided). In its place, sign-off's `rtl` check compares the ECO netlist with the patched
RTL and passes, and the own cone check at c36af40 shows that the ECO changes the cones of the eight header flops of
bits 24 to 31 and no other, so every other register keeps release 2.0's cone, whose equivalence run AN proved. Its
release run on run AT's layout passed 29 checks and failed on equivalence alone (runs/release.rst). Main carries
no configuration or pending row of release 2.1, since its ECO and configuration stand at c36af40.

Release 2.0 is **signed off**: run AT gave SIGNOFF PASS for signoff/cgeq.toml with the record, the hold goals and
the frozen check of release 1.2's floorplan, as run AN did, and its release run passed (runs/release.rst). Every
project check passed on both layouts (runs/own_checks.rst). signoff/pending also holds the project's own row of the
eco1 mapping, which misses by 0.1 um on release 2.0's layout (below).

What release 2.1 changed, and what it cost:

* 64 of the 1,701 spare cells became logic: the sequencer's select of the aborting slot's mask, the writer's decode
  of the header beats, relays on the long runs, and an inverter and a merge gate in front of each of the eight
  header flops. No cell was added, removed, resized or moved, and the 144 rerouted nets are the plan's list.
* Setup and hold of the block are release 2.0's (+26.5 and +17.8 ps). The new paths have +28.1 ps of setup and
  +44.7 ps of hold by the flow's timer; the old data of the header bits lost about 90 ps of its 116 to 169 ps of
  slack to the merge gates.
* The plan of the change was reviewed by a reader who had only the specification and the plan's section (rows K1 to
  K5 of the design review), and its findings were applied before the release layout was built.
* After the change, 10 of the 16 spare kinds still lie within 30 um of every standard cell. Six do not: BUFx2 and
  BUFx4 (40.1 and 40.3 um), NAND2 (36.0 um), AOI22 (34.9 um), INVx4 (30.5 um) and AO31 (30.3 um), since the groups
  by the output unit, the writer and the sequencer gave theirs to eco2 (own check `spare-cells`, reported and not
  judged). The next change's plan starts from these distances.

Also note:

* The worked mapping of eco1 onto the spare cells maps 23 of its 24 cells within 40 um. The AO31 of header bit 57
  joins two flops 70.1 um apart, and its nearest spare AO31 lies 40.1 um away; three patterns of groups were
  tried (doc/plan.rst, section Worked mapping of eco1). It stands as the project's own row in signoff/pending.
* The functional port registers lie within 28.1 ps of the mean clock arrival at SS, against 30 ps; the worst is the
  prior skid buffer's valid register, clocked early.
* The hold margin's derivation rests on a measured term (the clock pin's slew moved no hold slack) and on a 5 ps
  allowance that is not measured. No flat timing of several instances was run.
* Power and static drop rest on the SRAMs' typical-only views and are estimates. The SRAM figures leave out the
  macros' read-data outputs, whose activity the timer doesn't take (about 0.55 mW at full load on release 1.0's
  layout).
* Sign-off's DRC deck judges 69 of the layout's 345 windows, so the die may not be covered.
* Sign-off's port skew in shift mode counts every register through scan_en; the specification's 30 ps bar is that
  of the functional port registers, which the own check `port-skew` measures.
* Mutation testing catches 28 of 30 and 16 of 20 mutants in sign-off's draw on both RTLs. The specification lists
  why no port sees each survivor left. Those reasons come from reading the RTL and are not proved.
* The tests `abort_race` and `abort_reset` run without delays. For an abort in cycles -2 to 0 of a reset pulse the
  bench accepts a sent or a lost packet, as long as a sent one is right, and does not predict which one comes.
* A rebuild at release 1.2's or an older commit fails sign-off's lock check (section Releases).

## Releases

| Release | Commit of its design and flow | Sign-off | How to rebuild |
|---|---|---|---|
| 2.1 | c36af40, ECO eco2 on release 2.0's layout | run AT: SIGNOFF OPEN, equivalence undecided (pending row at that commit); release run SIGNOFF FAIL on equivalence alone, 29 checks pass (runs/release.rst) | `git checkout c36af40`, then `make signoff` (release 2.0, then the ECO) and `make views views-trial` |
| 2.0 | 06474f5 | run AN: SIGNOFF PASS, goals and frozen floorplan included; release run SIGNOFF PASS, 30 checks (runs/release.rst); repeated by run AT at c36af40 | `git checkout c36af40` (or 06474f5), then `make signoff` and `make views views-trial VIEW_RELEASE=2.0` |
| 1.2 | 010ed0c, ECO eco1 on release 1.1's layout | run AG: SIGNOFF PASS for both configurations; release run of signoff/cgeq_eco1.toml SIGNOFF PASS, 30 checks (runs/release.rst) | `git checkout 010ed0c`, then `make signoff` and `make views views-trial` |
| 1.1 | 6549b11 | run AE: SIGNOFF PASS; release run SIGNOFF PASS (runs/release.rst); repeated by run AG | `git checkout 6549b11`, then `make signoff` and `make views views-trial` |
| 1.0 | cdb38cd | run AB: SIGNOFF PASS; release run SIGNOFF PASS | `git checkout cdb38cd`, then `make signoff` and `make views views-trial` |

Sign-off's lock check compares the bench and the cases with the locked copies, which are now those of main's
sources (the header mask's bench and cases). A rebuild at a release's commit therefore fails that check, release
2.1's and 2.0's included. At commit c36af40, `signoff run signoff/cgeq.toml --only lock` printed
`FAIL lock 2 of 3 items passed` with `40 of 117 locked files are missing or changed: tb/cgeq_tb.sv,
tests/cases/abort_causes/expect.hex, ...`; signoff/cgeq_eco2.toml gave `FAIL lock 1 of 2 items passed` with the same
files, and commit 06474f5 the same as c36af40. A whole run at such a commit still rebuilds that release's layout
and judges every other check, but its verdict is SIGNOFF FAIL on the lock; no whole run at a release's commit was
made after the lock changed.

The hand-off sets of releases 2.1 and 2.0 are built at commit c36af40: `make views` builds release 2.1's from the
ECO layout into `build/eco2/handoff`, and `make views VIEW_RELEASE=2.0` release 2.0's from its own layout into
`build/flow/handoff`. Each holds the GDS with the kit's cell layouts, the LEF abstract (pins on their edges, the M9
supply straps as pins, obstructions on M1 to M8 over the whole outline, the keep-out included), Liberty at the
slow, typical and fast corners, each written in a session of its own, the routed netlist, the SPEF and the SDC of
both modes as the timer holds them. `make views-trial` read each set as an integrator would and met every stream's
budget at every corner (runs/views_trial.rst).

At c36af40 a rebuild from a clean checkout took 1 hour 43 minutes on 15 cores for `make signoff` (run AT, both
releases and both sets of own checks), then about a minute for the views. Runs repeat exactly at the pinned thread
counts, so the figures equal those above.

## Using the repository

The tools that the project needs are the machine's synthesis, place-and-route, simulation and equivalence tools
(their names, versions and use are in `tools/README.rst`), OpenROAD, Verilator, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and vector check, bench, coverage and mutants through sign-off, the flow through placement and the spare-cell stage with its checks, the early sign-off and equivalence |
| `make function-checks` | lock, design, bench, coverage and mutants through sign-off, into `build/signoff/ci-function` |
| `make place` | synthesis and the layout through placement into `build/flow/` |
| `make signoff` | the flow to GDS from a clean build, the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make own-checks` | the project's own checks on the layout in `build/flow/` |
| `make reset-window` | the reset-window bench on the RTL |
| `make views` | the hand-off set of the layout in `build/flow/` into `build/flow/handoff`: GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of both modes |
| `make views-trial` | the hand-off set read into the router and the timer as an integrator would, with one port arc of each stream timed at each corner |
| `make picture` | the layout picture under `runs/` |
| `make cells-picture` | the picture of the spare cells under `runs/` (`CELLS_PATTERN` for other cells) |
| `make spare-mapping ECO1_DEF=...` | eco1's cells mapped onto the layout's spare cells, from release 1.2's ECO layout |
| `make clock-pin-hold` | hold at FF against the load on the clock pin, and the port paths' hold |

`build/` holds every result and is not committed. Open items stand in `signoff/pending`.
