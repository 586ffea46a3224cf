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

Release 3.1 is release 3.0's layout, cell for cell, with corrected checks and hand-off views. The RTL's gating
assertions are off in scan shift and until the next reset, elaboration refuses any lane count but two, the LEF
abstract leaves the 18 x 24 um keep-out open on M1 to M4 and outside the block's footprint, and the hand-off SPEF,
from which the Liberty views and SDC files are written, is the extraction that sign-off times
(runs/release_3_1.rst).

Release 3.0 is a new base-layer revision built from the RTL with the header mask (bits 31:24 of every output header
hold MASK of the batch's configuration packet, as in release 2.1). Its synthesis builds each unit apart against
fixed budgets, so that an unchanged unit comes out gate for gate after a later change. Its hold margin is derived
term by term: 6 ps shared by every hold path (1 ps measured for flat timing at the cluster and 5 ps allowed for the
top's own timer), and each path's own crosstalk loss on top, repaired on the routed layout. The chains are ordered
against the clock arrival and the port registers are aligned on extracted wires. The hold cells' area fell from
873.1 to 392.4 um2 (runs/revision_3_0.rst, doc/plan.rst sections Synthesis by unit, Clock tree and Hold margin).

The figures of release 3.1 come from run BB: `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
b91103f, which built the layout from the RTL to GDS, judged it with the whole sign-off and ran the project's own
checks, flat timing and the crosstalk check included, then the release run and `make views views-trial` on that
layout. The commits after b91103f add records and documents, and the figures of signoff/pending's power row,
and change nothing that the flow or the checks measure. Synthesis of release 3.1's RTL gives release 3.0's netlist byte for byte, the layout is the same, and
sign-off's record of run BB equals that of run BA (commit 67e9cb1, release 3.0) in every figure. Only the figures
that read the hand-off SPEF (port skew, power and the views) differ from run BA's. The figures of releases 2.1 and
2.0 come from run AT on commit c36af40 (runs/runs.rst). The sign-off's main figures are in runs/signoff.csv, the own
checks' verdicts in runs/own_checks.rst.

## Targets and results

| Target | Limit | Release 3.1 (run BB) | Release 2.1 (run AT, ECO layout) | Release 2.0 (run AT, as run AN) | Measured by |
|---|---|---|---|---|---|
| Header MASK | bits 31:24 of every output header carry the batch's MASK (from release 2.1) | in the RTL; bench checks bits 31:24 and 23:0 of every header, four mask cases; pass | pass (patched bench and cases) | zero, as specified for releases up to 2.0 | sign-off bench |
| Outline, pins, pin order, SRAM places | as release 1.2's floorplan | 0 changes of each | as release 2.0 (metal-only ECO: 0 cells added, removed, resized or moved, 144 nets rerouted) | 0 changes of each | sign-off `frozen` |
| Clock, setup at SS 0.63 V 100 C | 941 ps, no negative slack; release 3.0's target at least +26.5 ps | +25.9 ps (**target missed by 0.6 ps**, as on release 3.0) | +26.5 ps | +26.5 ps | sign-off |
| Hold at FF, both modes | no negative slack; goal of the shared margin (3.0: 6 ps; 2.x: 15 ps) | +7.7 ps (goal met) | +17.8 ps (goal met) | +17.8 ps (goal met) | sign-off (goals `hold_slack_func_FF_ns`, `hold_slack_shift_FF_ns`) |
| Hold of every path after its own crosstalk loss | at least the shared margin, 6 ps | least 6.95 ps on register paths, 7.08 ps on scan links, 12.76 ps on SRAM inputs; pass | not run | fails: worst -7.98 ps, 530 paths under 6 ps | own check `coupling-estimate` |
| Hold inside an instance in flat timing at the cluster | moves by at most the 1 ps carried | at most 0.04 ps over four instances 62.6 ps apart; port paths' hold +59.9 ps in, +35.5 ps out; pass | not run | 0.04 ps | own check `flat-timing` |
| Hold cells | at most 524 um2 (40% below release 2.0) | 6,207 cells, 392.4 um2 | 14,245 cells, 873.1 um2 | 14,245 cells, 873.1 um2 | own check `hold-cells` |
| Synthesis keeps an unchanged unit | every register outside the changed units keeps its cone | 11,476 registers and macros and 624 border nets against release 2.0's RTL; pass | -- | -- | `make synth-locality` |
| Throughput, K = 2, eight users | at most 96 cycles a subcarrier and pass | 96 | 96 | 96 | sign-off goal, bench run `workload` |
| Bench, gate-level runs, coverage, mutants | all pass; 90% of lines and branches; 85% and 70% of mutants | pass; 100% and 99.6%; 28 of 30 and 16 of 20 | pass; 100% and 99.6%; 28 of 30 and 16 of 20 | pass; 100% and 99.6%; 28 of 30 and 16 of 20 | sign-off |
| Equivalence, RTL to routed netlist | proved | pass (419 s) | **open**: 165 of 14,851 next states undecided (tool row at c36af40) | pass | sign-off |
| Static IR drop | 2% per rail | 1.05% | 1.06% | 1.06% | sign-off (estimate, typical-only SRAM views) |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, M1 pin access | the same; the ECO's wires on M2 to M5 | M2 to M7 routed, M1 pin access | sign-off |
| DRC, LVS | clean | 0 markers beyond the stock rules' (69 of 345 windows judged), pass | 0 markers beyond the stock rules' (69 of 345 windows judged), pass | the same | sign-off |
| Clock slew, port registers from the mean arrival | sign-off's bars (60 ps at TT, 5% of the period) | 27.6 ps; 21.1 ps | 26.3 ps; 22.0 ps | 26.3 ps; 22.0 ps | sign-off |
| Cells | at most 100,000 | 87,386 placed (1,701 spare cells), 12,128.4 um2 of standard cells | 95,121 placed, 64 of the 1,701 spare cells used | 95,121 placed (1,701 spare cells) | sign-off |
| Spare cells | groups within 30 um of every cell, 1% to 3% of the standard-cell area | 63 groups of 27 cells, 1.70%, farthest cell 23.6 um | 63 groups, 64 cells used, 1.64% | 63 groups of 27 cells, 1.64%, farthest cell 23.5 um | own check `spare-cells` |
| SLVT share | at most 35% of cells | 16.4% of 87,386 | 14.7% of 95,121 | 14.7% of 95,121 | own check `vt-mix` |
| Gated flops | at least 90% | 99.8% of 14,844 flops | 99.8% of 14,844 flops | 99.8% of 14,844 flops | own check `gated-flops` |
| Scan shift through every chain | all eight chains, at the specified lengths | 2 chains of 1,857 flops, 6 of 1,855 | the same | the same | own check `scan-shift` |
| No control output unknown after reset | none, RTL and routed netlist | none from reset cycle 4 of 8 | the same | the same | own checks `reset-xprop` and `reset-netlist` |
| No unknown output in a masked bench run | none | none in 1,176 beats | the same | the same | own check `xprop-bench` |
| Functional port registers from the mean clock arrival | 30 ps; release 3.0's target 25 ps | 11.2 ps at SS, 8.7 ps at FF (3.0: 10.8 and 8.8 ps on the layout tool's extraction) | 28.1 ps at SS, 15.8 ps at FF | 28.0 ps at SS, 15.8 ps at FF | own check `port-skew` |
| Idle power, standard cells | at most 15% of full load | 6.3% (0.78 of 12.44 mW) | 4.7% (0.57 of 12.20 mW) | 4.7% (0.57 of 12.20 mW) | own check `power` (estimates) |
| Half-load power, standard cells | at most 60% of full load | 59.0% (7.34 of 12.44 mW) | 57.1% (6.97 of 12.20 mW) | 57.1% (6.96 of 12.20 mW) | own check `power` (estimates) |
| Full-load power, standard cells | at most 12.60 mW (release 1.0's figure and 2%); release 3.0's target below 12.20 mW | 12.44 mW (**target missed**; limit met; 3.0: 12.58 mW on the layout tool's extraction) | 12.20 mW | 12.20 mW | own check `power` (estimates) |
| Idle power, whole block with the SRAMs | at most 15% of full load | 9.2% (1.56 of 16.84 mW) | 8.1% (1.35 of 16.60 mW) | 8.1% (1.35 of 16.60 mW) | own check `power` (estimates) |
| Half-load power, whole block with the SRAMs | at most 60% of full load | 57.0% (9.59 of 16.84 mW) | 55.6% (9.23 of 16.60 mW) | 55.6% (9.22 of 16.60 mW) | own check `power` (estimates) |
| Resets around a pair start | every beat right after a reset in each cycle from the one before a pair start to the one after its first operand fetch | pass | pass | pass | `make reset-window`, extra bench in sign-off |
| Keep-out, pin sides, macro orientation, chains | as the floorplan | pass | pass | pass | floorplan check |
| Gating assertions in scan shift | none fires in a shift between traffic and a reset, and the next batch runs | six rounds of 50 to 300 shift cycles, pass (release 3.0's RTL fails at its first shift) | not run | not run | `make scan-gap` |
| Lane count | elaboration refuses any LANES but 2 | 1 and 3 refused, 2 elaborates, pass (release 3.0's RTL takes 1) | not run | not run | `make lanes-check` |
| Keep-out in the abstract | open on M1 to M4 and outside the footprint | open on M1 to M4, 2 overlap shapes clear of it; pass | obstructed on M1 to M8 | obstructed on M1 to M8 | abstract check in `make views` |
| Hand-off SPEF | the extraction that sign-off times | every one of 91,766 nets within 0.000%; pass (release 3.0's file: every net off, up to 248%) | the layout tool's extraction | the layout tool's extraction | parasitics check in `make views` |
| Hand-off views | every stream's budget at all three corners | met (`make views views-trial`) | met (at c36af40) | met (at c36af40) | views trial |

## What is closed and what is open

Release 3.1 is **signed off** against the specification's limits: run BB gave SIGNOFF PASS for signoff/cgeq.toml
with 29 checks, equivalence against a fresh synthesis of its RTL, the hold goals of 6 ps and the frozen check of
release 1.2's floorplan included, and every project check passed, flat timing, the crosstalk check and the two new
ones included (runs/own_checks.rst). Its release run, `signoff run signoff/cgeq.toml --release`, gave SIGNOFF PASS
with 30 checks (runs/release.rst). `make views views-trial` met every budget at all three corners, and the abstract
and parasitics checks passed.

These defects of release 3.0 are closed in release 3.1 (runs/release_3_1.rst):

* A simulation of the RTL stopped in scan shift, because the gating assertions judged a gate closed from its
  functional enable while `scan_en` opened it. The checks are off while `scan_en` is high, and those that read
  control state stay off until the next reset. `make scan-gap` fails on release 3.0's RTL and passes now.
* LANES = 1 elaborated without a message and built the two-lane block. Elaboration now refuses any value but 2, and
  `make lanes-check` fails on release 3.0's RTL and passes now.
* The abstract obstructed the keep-out on M1 to M8. It now leaves the corner open on M1 to M4 and outside its
  footprint, and the abstract check fails on release 3.0's abstract.
* The hand-off SPEF was the layout tool's own extraction, and the Liberty views and SDC files were written from it.
  They now come from the extraction that sign-off times, which `make views` extracts again and compares net by net.

Two of release 3.0's own targets stay **missed** on the same layout, and each stands in signoff/pending under a key
without a colon:

* Setup at SS is +25.9 ps against the target of +26.5 ps. The block's worst path carries two hold cells on the
  capturing register's data pin, and five of the six worst paths carry such cells. Without any hold cell the worst
  path would be +29.6 ps, against +31.4 ps on release 2.0, so the hold cells cost 3.7 ps of setup against release
  2.0's 4.9 ps. The removed hold cells gave back 1.1 ps, and the rest of the layout lost 1.8 ps
  (runs/revision_3_0.rst).
* Standard-cell power at full load is 12.44 mW on the hand-off SPEF (12.58 mW on the layout tool's extraction, as
  run BA measured it) against the target of under 12.20 mW (release 2.0: 12.20 mW on the layout tool's extraction).
  The limit of 12.60 mW (release 1.0's 12.35 mW and 2%) and the specification's idle and half-load limits hold.
  The layout has 481 um2 less of hold cells but 7.7% more routed wire, every clock net at twice the spacing, 16.4%
  SLVT against 14.7%, and setup repair aimed at 28 ps. Which of these adds the power was not measured.

The other targets are met: hold cells 392.4 um2 (6,207 cells) against 524 um2 and release 2.0's 873.1 um2, with
every hold path keeping the 6 ps margin after its own crosstalk loss; the functional port registers within 11.2 ps
of the mean clock arrival at SS against 25 ps; equivalence proved against a fresh synthesis; and 87,386 placed
instances and 12,128.4 um2 of standard cells against release 2.0's 95,121 and 12,573.0 um2.

The worked mapping of eco1's 24 cells onto the spare cells maps every cell within 40 um on release 3.0's layout
(farthest 39.8 um), which release 3.1 keeps.

Release 2.1 stays **open** on equivalence at its commit, c36af40: 165 of 14,851 next states undecided against a
synthesis of its patched RTL, since that synthesis drew the scalar unit anew. Release 3.0's synthesis by unit is the
remedy for later ECOs. Release 2.0 is **signed off** at its commit (run AN, repeated by run AT).

Also note:

* The abstract gives its footprint by overlap shapes. The kit's technology LEF has its overlap layer commented out,
  so a top level sees the footprint only with a technology LEF that defines it; with the kit's file the reader drops
  the overlap shapes with a warning and keeps every obstruction. No top level was placed or routed against the
  abstract, so whether a given placer honours the footprint was not tried.
* That the gating checks stay off from a shift until the next reset rests on reading the RTL: the RTL has no chains,
  so no simulation shifts chain data into its control registers. That they arm again after the reset was seen only
  in copies of the RTL made to fail. `make scan-gap` runs one batch case (all eight users) after each shift.
* Verilator builds of the RTL with `-Wno-fatal`, as the benches use, report a wrong LANES as a warning and go on.
  Only `make lanes-check`, which makes the error fatal, refuses it. Synthesis with another LANES was not tried.
* The crosstalk term is an estimate: each path's loss comes from the timer on copies of the SPEF whose coupling
  capacitors are removed or doubled where the aggressors' timing windows overlap. Whether overlapping aggressors can
  switch together in one cycle is not analysed, so it is pessimistic within the windows. The ECO stage gives each
  capturing clock pin the largest loss of all its paths, which pads some paths more than their own loss needs.
* The 5 ps for the top's own timer and extraction is an allowance, not a measurement. The integration notes state
  what the margin assumes of the top.
* Synthesis keeps each of the six units exact after a change of another. A change inside the scalar unit still
  draws its 40,538 cells anew (design review, row L4).
* Power and static drop rest on the SRAMs' typical-only views and are estimates. The SRAM figures leave out the
  macros' read-data outputs, whose activity the timer doesn't take.
* Sign-off's DRC deck judges a sample of the layout's windows, so the die may not be covered.
* Mutation testing catches 28 of 30 and 16 of 20 mutants in sign-off's draw. The specification lists why no port sees
  each survivor; those reasons come from reading the RTL and are not proved.
* The tests `abort_race` and `abort_reset` run without delays. For an abort in cycles -2 to 0 of a reset pulse the
  bench accepts a sent or a lost packet, as long as a sent one is right, and does not predict which one comes.
* The plan says that a slot frees one cycle after its final beat is taken on `dmap`, and the interface that a
  configuration for that slot waits until the second cycle after. Whether the two count the same edge was not
  settled against the RTL.
* A rebuild at a release's commit before 3.0 fails sign-off's lock check (section Releases).

## Releases

| Release | Commit of its design and flow | Sign-off | How to rebuild |
|---|---|---|---|
| 3.1 | b91103f, release 3.0's layout with corrected checks and hand-off views | run BB: SIGNOFF PASS, goals and frozen floorplan included; release run SIGNOFF PASS, 30 checks (runs/release.rst) | `make signoff`, then `make views views-trial` |
| 3.0 | 67e9cb1 | run BA: SIGNOFF PASS, goals and frozen floorplan included; release run SIGNOFF PASS, 30 checks (runs/release.rst) | `git checkout 67e9cb1`, then `make signoff` and `make views views-trial` |
| 2.1 | c36af40, ECO eco2 on release 2.0's layout | run AT: SIGNOFF OPEN, equivalence undecided (pending row at that commit); release run SIGNOFF FAIL on equivalence alone, 29 checks pass (runs/release.rst) | `git checkout c36af40`, then `make signoff` (release 2.0, then the ECO) and `make views views-trial` |
| 2.0 | 06474f5 | run AN: SIGNOFF PASS, goals and frozen floorplan included; release run SIGNOFF PASS, 30 checks (runs/release.rst); repeated by run AT at c36af40 | `git checkout c36af40` (or 06474f5), then `make signoff` and `make views views-trial VIEW_RELEASE=2.0` |
| 1.2 | 010ed0c, ECO eco1 on release 1.1's layout | run AG: SIGNOFF PASS for both configurations; release run of signoff/cgeq_eco1.toml SIGNOFF PASS, 30 checks (runs/release.rst) | `git checkout 010ed0c`, then `make signoff` and `make views views-trial` |
| 1.1 | 6549b11 | run AE: SIGNOFF PASS; release run SIGNOFF PASS (runs/release.rst); repeated by run AG | `git checkout 6549b11`, then `make signoff` and `make views views-trial` |
| 1.0 | cdb38cd | run AB: SIGNOFF PASS; release run SIGNOFF PASS | `git checkout cdb38cd`, then `make signoff` and `make views views-trial` |

Release 2.1 is release 2.0 with the header mask made in the metal layers alone (ECO eco2: 64 spare cells, 144
rerouted nets, runs/eco2.rst). Release 2.0 is the layout with the abort cause of release 1.2 in the RTL and 63 groups
of spare cells (runs/revision_2_0.rst).

Sign-off's lock check compares the bench and the cases with the locked copies, which are those of the header mask.
A rebuild at the commit of a release before 3.0 therefore fails that check, release 2.1's and 2.0's included. At commit
c36af40, `signoff run signoff/cgeq.toml --only lock` printed `FAIL lock 2 of 3 items passed` with `40 of 117 locked
files are missing or changed: tb/cgeq_tb.sv, tests/cases/abort_causes/expect.hex, ...`; signoff/cgeq_eco2.toml gave
`FAIL lock 1 of 2 items passed` with the same files, and commit 06474f5 the same as c36af40. A whole run at such a
commit still rebuilds that release's layout and judges every other check, but its verdict is SIGNOFF FAIL on the
lock. No whole run at an older commit was made after the lock changed, and the layout of release 1.2's ECO was
rebuilt at 010ed0c only to map eco1 onto release 3.0's spare cells.

`make views` builds release 3.1's hand-off set from the routed layout into `build/flow/handoff`: the GDS with the
kit's cell layouts, the LEF abstract (pins on their edges, the M9 supply straps as pins, obstructions on M5 to M8
over the whole outline and on M1 to M4 over all but the keep-out, and overlap shapes that leave the keep-out
outside the footprint), Liberty at the slow, typical and fast corners, each written in a session of its own, the
routed netlist, the SPEF that sign-off times, and the SDC of both modes as the timer holds them. It reads the
abstract back and compares the SPEF with a fresh extraction. `make views-trial` read the set as an integrator would
and met every stream's budget at every corner (runs/views_trial.rst, section Release 3.1).
The sets of releases 2.1 and 2.0 are built at commit c36af40 (`make views`, and `make views VIEW_RELEASE=2.0`).

A rebuild from a clean checkout took 35 minutes on 15 cores for `make signoff` (run BB), then about five minutes
for the views and their trial. Runs repeat exactly at the pinned thread counts, so the figures equal those above.

## Using the repository

The tools that the project needs are the machine's synthesis, place-and-route, simulation and equivalence tools
(their names, versions and use are in `tools/README.rst`), OpenROAD, Verilator, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and vector check, bench, coverage and mutants through sign-off, the scan-gap bench and the lane-count check, the flow through placement and the spare-cell stage with its checks, the early sign-off and equivalence |
| `make function-checks` | lock, design, bench, coverage and mutants through sign-off, into `build/signoff/ci-function` |
| `make place` | synthesis and the layout through placement into `build/flow/` |
| `make signoff` | the flow to GDS from a clean build, the whole sign-off and the project's own checks, flat timing and the crosstalk check after sign-off (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make own-checks` | the project's own checks on the layout in `build/flow/` |
| `make reset-window` | the reset-window bench on the RTL |
| `make scan-gap` | the scan-gap bench on the RTL: shifts between a batch and a reset, with the assertions on |
| `make lanes-check` | elaboration of `cgeq` with LANES = 2, 1 and 3, of which only 2 may pass |
| `make flat-timing` | four instances of the routed block timed flat behind a top clock tree, with sign-off's parasitics |
| `make coupling-estimate` | each hold path's crosstalk loss, judged against the hold goal, with sign-off's parasitics |
| `make hold-cells` | count and area of the hold cells of the final DEF |
| `make synth-locality` | release 2.0's RTL synthesized anew and every register cone outside the changed units compared gate for gate |
| `make views` | the hand-off set of the layout in `build/flow/` into `build/flow/handoff`: GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of both modes, with the abstract and parasitics checks |
| `make views-trial` | the hand-off set read into the router and the timer as an integrator would, with one port arc of each stream timed at each corner |
| `make picture` | the layout picture under `runs/` |
| `make cells-picture` | the picture of the spare cells under `runs/` (`CELLS_PATTERN` for other cells) |
| `make spare-mapping ECO1_DEF=...` | eco1's cells mapped onto the layout's spare cells, from release 1.2's ECO layout |
| `make clock-pin-hold` | hold at FF against the load on the clock pin, and the port paths' hold |

`build/` holds every result and is not committed. Open items stand in `signoff/pending`.
