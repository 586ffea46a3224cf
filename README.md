# Damavand-CGEQ

Damavand-CGEQ is a conjugate-gradient MMSE equalizer for turbo uplink detection, built as a flat ASAP7 hard macro
(`cgeq`, 222.75 x 148.50 um) clocked at 1.0625 GHz (941 ps). For every subcarrier it solves
(G + N0·diag(1/v)) z = y + N0·diag(1/v)·m for eight users, warm-started from the previous pass, with two complex
multiply-accumulate lanes, six SRAM macros and three 64-bit AXI4-Stream interfaces. Registers of users that a
batch leaves out are not clocked, and each SRAM is clocked only in the cycles in which it is read or written, so
power follows the number of active users and the block's idle power is small. An abort packet says why its batch
was dropped, and groups of spare cells over the core allow a later change in metal alone. The specification is `doc/plan.rst`, the ports and packets are in `doc/interface.rst`,
the design review is in `doc/design_review.rst`, and the notes for chip integration are in `doc/integration.rst`.

![Routed layout](runs/cgeq_layout.png)

Release 2.0 is a new layout built from the RTL: the abort cause of release 1.2 is now in the RTL, 63 groups of spare
cells stand over the standard-cell area, and hold at FF keeps +15 ps or more for flat timing at the cluster
(runs/revision_2_0.rst). Its figures come from run AN (runs/runs.rst): `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit 06474f5, which rebuilt the layout from the RTL to GDS, ran the whole sign-off and then the
project's own checks. Release 1.2's figures are those of run AG (commit 010ed0c). The sign-off's main figures are
in runs/signoff.csv, the own checks' verdicts in runs/own_checks.rst. The commits after 06474f5 add records,
documents, the pending row below and more output from two measuring scripts, and change nothing that the flow or
the project's checks read.

## Targets and results

| Target | Limit | Release 2.0 (run AN) | Release 1.2 (run AG) | Measured by |
|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 941 ps, no negative slack | +26.5 ps | +38.3 ps | sign-off |
| Hold at FF, both modes | no negative slack; release 2.0's goal at least +15 ps | +17.8 ps (goal met) | +6.0 ps | sign-off (goals `hold_slack_func_FF_ns`, `hold_slack_shift_FF_ns`) |
| Throughput, K = 2, eight users | at most 96 cycles a subcarrier and pass | 96 | 96 | sign-off goal, bench run `workload` |
| Bench, gate-level runs, coverage, mutants | all pass; 90% of lines and branches; 85% and 70% of mutants | pass; 100% and 99.6%; 28 of 30 and 16 of 20 | pass; 100% and 99.6%; 28 of 30 and 16 of 20 | sign-off |
| Equivalence, RTL to routed netlist | proved | pass | pass (the patched RTL) | sign-off |
| Outline | 222.75 x 148.50 um, fixed at the freeze (33,078 to 33,079 um2) | 33,078.4 um2 | 33,078.4 um2 | sign-off goal and floorplan check |
| Outline, pins, pin order, keep-out, macro places, supply grid | as release 1.2 | as release 1.2: 0 changes of ports, outline, pins, pin order and SRAM places; supply grid's DEF equal to release 1.2's | -- | sign-off `frozen` against release 1.2's floorplan, floorplan check, DEF comparison |
| Static IR drop | 2% per rail | 1.06% | 0.91% | sign-off (estimate, typical-only SRAM views) |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, M1 pin access | the same | sign-off |
| DRC, LVS | clean | 0 markers beyond the stock rules' (69 of 345 windows judged), pass | the same | sign-off |
| Clock slew, port registers from the mean arrival | sign-off's bars (60 ps at TT, 5% of the period) | 26.3 ps; 22.0 ps in functional mode | 46.9 ps; 14.8 ps in functional mode | sign-off |
| Cells | at most 100,000 | 73,342 logic cells, 95,121 placed (1,701 of them spare cells) | 73,342 logic cells, 84,783 placed | sign-off |
| Spare cells | groups within 30 um of every cell, 1% to 3% of the standard-cell area, inputs tied, outputs open, fixed, off chains and tree | 63 groups of 27 cells, 1.64%, farthest cell 23.5 um | -- | own check `spare-cells` |
| Hold cells | counted | 14,245 (873.1 um2), 14,200 of them delay cells | 5,047 (415.6 um2) | final DEF (runs/revision_2_0.rst) |
| Utilization at the floorplan | reported on the fixed core | 54.6% by the plan's definition | 54.6% | floorplan check |
| SLVT share | at most 35% of cells | 14.7% of 95,121 | 16.7% of 84,783 | own check `vt-mix` |
| Gated flops | at least 90% | 99.8% of 14,844 flops | 99.8% of 14,844 flops | own check `gated-flops` |
| Scan shift through every chain | all eight chains, at the specified lengths | 2 chains of 1,857 flops, 6 of 1,855 | chain 0 of 1,859 flops, 7 of 1,855 | own check `scan-shift` |
| No control output unknown after reset | none, RTL and routed netlist | none from reset cycle 4 of 8, on both | the same | own checks `reset-xprop` and `reset-netlist` |
| No unknown output in a masked bench run | none | none in 1,176 beats | none in 1,176 beats | own check `xprop-bench` |
| Functional port registers from the mean clock arrival | 30 ps | 28.0 ps at SS, 15.8 ps at FF | 12.1 ps at SS, 10.4 ps at FF | own check `port-skew` |
| Idle power, standard cells | at most 15% of full load | 4.7% (0.57 of 12.20 mW) | 5.4% (0.65 of 12.18 mW) | own check `power` (estimates) |
| Half-load power, standard cells | at most 60% of full load | 57.1% (6.96 of 12.20 mW) | 58.0% (7.06 of 12.18 mW) | own check `power` (estimates) |
| Full-load power, standard cells | at most 12.60 mW | 12.20 mW | 12.18 mW | own check `power` (estimates) |
| Idle power, whole block with the SRAMs | at most 15% of full load | 8.1% (1.35 of 16.60 mW) | 8.6% (1.43 of 16.58 mW) | own check `power` (estimates) |
| Half-load power, whole block with the SRAMs | at most 60% of full load | 55.6% (9.22 of 16.60 mW) | 56.2% (9.32 of 16.58 mW) | own check `power` (estimates) |
| Resets around a pair start | every beat right after a reset in each cycle from the one before a pair start to the one after its first operand fetch | pass | pass on both RTLs | `make reset-window`, extra bench in sign-off |
| Keep-out, pin sides, macro orientation, chains | as the floorplan | pass | pass | floorplan check |

## What is closed and what is open

cgeq is **signed off** as release 2.0: run AN, `make signoff` on a clean checkout of commit 06474f5, gave SIGNOFF
PASS with the hold goals and the frozen check of release 1.2's outline, pins, pin order and SRAM places, and every
project check passed (runs/own_checks.rst). The release run `signoff run signoff/cgeq.toml --release` on run AN's layout gave SIGNOFF
PASS with 30 checks, the record included (runs/release.rst). signoff/pending holds one row, the project's own:
the worked mapping of eco1 onto the spare cells leaves one cell 40.1 um from a spare cell of its kind, against
40 um (below).

What release 2.0 changed, and what it cost:

* The abort cause is in the RTL as release 1.2's ECO patch made it, the one RTL change of this revision, and the
  bench and cases are release 1.2's.
* 63 spare groups of 23 cells and 4 tie cells cover the core, every standard cell within 30 um of a group
  (runs/revision_2_0.rst, doc/plan.rst section Spare cells). The plan and the hold derivation were reviewed before
  the layout was built (rows H1 to H10 of the design review).
* Hold at FF rose from +6.0 to +17.8 ps. The hold repair added 14,245 hold cells, most of them delay cells on
  scan links, against 5,047 in release 1.1, and standard-cell full-load power rose from 12.18 to 12.20 mW.
* Setup at SS is +26.5 ps against release 1.2's +38.3 ps (runs/revision_2_0.rst gives the paths).

Also note:

* The worked mapping of eco1 onto the spare cells maps 23 of its 24 cells within 40 um. The AO31 of header bit 57
  joins two flops 70.1 um apart, and its nearest spare AO31 lies 40.1 um away; three patterns of groups were
  tried (doc/plan.rst, section Worked mapping of eco1). The mapping uses release 1.2's connections and release
  2.0's groups, two placements. No metal-only change with spare cells has been tried on release 2.0's layout.
* The functional port registers lie within 28.0 ps of the mean clock arrival at SS, against 30 ps, where release
  1.1 had 12.1 ps; the worst is the prior skid buffer's valid register, clocked early.
* The hold margin's derivation rests on a measured term (the clock pin's slew moved no hold slack) and on a 5 ps
  allowance that is not measured. No flat timing of several instances was run.
* The spare cells need no entry in sign-off's structure table: structure finds nothing in them, and a trial entry
  failed with "names that match no finding". The project's spare-cell check judges their ties, open outputs, place
  and coverage instead.
* A rebuild at release 1.2's or an older commit now fails sign-off's lock check (section Releases).
* Power and static drop rest on the SRAMs' typical-only views and are estimates. The power figures are taken at
  the typical corner over the bench's idle window and six passes of its `halfload` and `workload` runs. The SRAM
  figures leave out the macros' read-data outputs, whose activity the timer doesn't take (about 0.55 mW at full
  load on release 1.0's layout).
* Sign-off's DRC deck judges 69 of the layout's 345 windows. Two more draws on release 2.0's layout
  (`--seed 2` and `3`) found no marker beyond the rules that stock blocks also break, but windows can repeat
  between draws, so the die may not be covered.
* Sign-off's port skew in shift mode counts every register through scan_en; the specification's 30 ps bar is that
  of the functional port registers, which the own check `port-skew` measures.
* Mutation testing catches 28 of 30 and 16 of 20 mutants in sign-off's draw. The specification lists why no port
  sees each survivor left. Those reasons come from reading the RTL and are not proved.
* The tests `abort_race` and `abort_reset` run without delays. For an abort in cycles -2 to 0 of a reset pulse the
  bench accepts a sent or a lost packet, as long as a sent one is right, and does not predict which one comes.

## Releases

| Release | Commit of its design and flow | Sign-off | How to rebuild |
|---|---|---|---|
| 2.0 | 06474f5 | run AN: SIGNOFF PASS, goals and frozen floorplan included; release run SIGNOFF PASS, 30 checks (runs/release.rst) | `make signoff`, then `make views views-trial` |
| 1.2 | 010ed0c, ECO eco1 on release 1.1's layout | run AG: SIGNOFF PASS for both configurations; release run of signoff/cgeq_eco1.toml SIGNOFF PASS, 30 checks (runs/release.rst) | `git checkout 010ed0c`, then `make signoff` and `make views views-trial` |
| 1.1 | 6549b11 | run AE: SIGNOFF PASS; release run SIGNOFF PASS (runs/release.rst); repeated by run AG | `git checkout 6549b11`, then `make signoff` and `make views views-trial` |
| 1.0 | cdb38cd | run AB: SIGNOFF PASS; release run SIGNOFF PASS | `git checkout cdb38cd`, then `make signoff` and `make views views-trial` |

Sign-off's lock check compares the bench and the cases with the locked copies, which are now release 2.0's (the
abort cause's bench and cases of release 1.2, in the sources). A rebuild at an older commit therefore fails that
check. At commit 010ed0c, `signoff run signoff/cgeq.toml --only lock` printed `FAIL lock 2 of 3 items passed` with
`11 of 97 locked files are missing or changed: tb/cgeq_tb.sv, tests/cases/abort_causes/count.hex, ...`, and the
same for signoff/cgeq_eco1.toml. A whole run at such a commit still rebuilds that release's layout and judges
every other check, but its verdict is SIGNOFF FAIL on the lock; no whole run at an older commit was made after the
lock changed.

The hand-off set of release 2.0, built by `make views` from the routed layout into `build/flow/handoff`: the GDS
with the kit's cell layouts, the LEF abstract (pins on their edges, the M9 supply straps as pins, obstructions on
M1 to M8 over the whole outline, the keep-out included), Liberty at the slow, typical and fast corners, each
written in a session of its own, the routed netlist, the SPEF and the SDC of both modes as the timer holds them.
`make views-trial` read the set as an integrator would and met every stream's budget at every corner
(runs/views_trial.rst, section Release 2.0).

A rebuild from a clean checkout takes about 48 minutes on 15 cores for `make signoff` (run AN), then
about a minute for the views. Runs repeat exactly at the pinned thread counts, so the figures equal those above.

## Using the repository

The tools that the project needs are the machine's synthesis, place-and-route, simulation and equivalence tools
(their names, versions and use are in `tools/README.rst`), OpenROAD, Verilator, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vector check, bench, coverage and mutants through sign-off, the flow through placement and the spare-cell stage with its checks, the early sign-off and equivalence |
| `make place` | synthesis and the layout through placement into `build/flow/` |
| `make signoff` | the whole flow to GDS, the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make own-checks` | the project's own checks on the layout in `build/flow/` |
| `make reset-window` | the reset-window bench on the RTL |
| `make views` | the hand-off set in `build/flow/handoff`: GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of both modes |
| `make views-trial` | the hand-off set read into the router and the timer as an integrator would, with one port arc of each stream timed at each corner |
| `make picture` | the layout picture under `runs/` |
| `make cells-picture` | the picture of the spare cells under `runs/` (`CELLS_PATTERN` for other cells) |
| `make spare-mapping ECO1_DEF=...` | eco1's cells mapped onto the layout's spare cells, from release 1.2's ECO layout |
| `make clock-pin-hold` | hold at FF against the load on the clock pin, and the port paths' hold |

`build/` holds every result and is not committed. Open items stand in `signoff/pending`.
