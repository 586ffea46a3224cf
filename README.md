# Damavand-CGEQ

Damavand-CGEQ is a conjugate-gradient MMSE equalizer for turbo uplink detection, built as a flat ASAP7 hard macro
(`cgeq`, 222.75 x 148.50 um) clocked at 1.0625 GHz (941 ps). For every subcarrier it solves
(G + N0·diag(1/v)) z = y + N0·diag(1/v)·m for eight users, warm-started from the previous pass, with two complex
multiply-accumulate lanes, six SRAM macros and three 64-bit AXI4-Stream interfaces. Registers of users that a
batch leaves out are not clocked, and each SRAM is clocked only in the cycles in which it is read or written, so
power follows the number of active users and the block's idle power is small. The specification is
`doc/plan.rst`, the ports and packets are in `doc/interface.rst`, the design review is in `doc/design_review.rst`, and
the notes for chip integration are in `doc/integration.rst`.

![Routed layout](runs/cgeq_layout.png)

The figures below come from run AE (runs/runs.rst): `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit 6549b11, which rebuilt the layout from the RTL to GDS, ran the whole sign-off and then the project's own
checks. This is release 1.1. The sign-off's main figures are in runs/signoff.csv, the own checks' verdicts and the
power tables in runs/own_checks.rst and runs/power_sram_gates.rst. The commits after 6549b11 add only records and
documents.

## Targets and results

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 941 ps, no negative slack | +38.3 ps (release 1.0: +32.4 ps) | sign-off, run AE |
| Hold at FF, both modes | no negative slack | +6.0 ps (release 1.0: +6.5 ps) | sign-off, run AE |
| Throughput, K = 2, eight users | at most 96 cycles a subcarrier and pass | 96 | sign-off goal, bench run `workload`, run AE |
| Bench, gate-level runs, coverage, mutants | all pass; 90% of lines and branches; 85% and 70% of mutants | pass; 100% and 99.6%; 28 of 30 and 16 of 20 | sign-off, run AE |
| Equivalence, RTL to routed netlist | proved | pass | sign-off, run AE |
| Outline | 222.75 x 148.50 um, fixed at the freeze (33,078 to 33,079 um2) | 33,078.4 um2 | sign-off goal and floorplan check, run AE |
| Static IR drop | 2% per rail | 0.91% (estimate, typical-only SRAM views) | sign-off, run AE |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, M1 pin access | sign-off, run AE |
| DRC, LVS | clean | 0 markers beyond the stock rules' (69 of 345 windows judged), pass | sign-off, run AE |
| Clock slew, port registers from the mean arrival | sign-off's bars (60 ps at TT, 5% of the period) | 46.9 ps; 14.8 ps in functional mode | sign-off, run AE |
| Cells | at most 100,000 | 73,319 logic cells, 84,759 placed | sign-off, run AE |
| Utilization at the floorplan | reported on the fixed core | 54.6% by the plan's definition | floorplan check, run AE |
| SLVT share | at most 35% of cells | 16.7% of 84,759 | own check `vt-mix`, run AE |
| Gated flops | at least 90% | 99.8% of 14,840 flops | own check `gated-flops`, run AE |
| Scan shift through every chain | all eight chains | 8 chains of 1,855 flops | own check `scan-shift`, run AE |
| No control output unknown after reset | none, RTL and routed netlist | none from reset cycle 4 of 8, on both | own checks `reset-xprop` and `reset-netlist`, run AE |
| No unknown output in a masked bench run | none | none in 1,176 beats | own check `xprop-bench`, run AE |
| Functional port registers from the mean clock arrival | 30 ps | 12.1 ps at SS, 10.4 ps at FF | own check `port-skew`, run AE |
| Idle power, standard cells | at most 15% of full load | 5.4% (0.65 of 12.17 mW, estimate) | own check `power`, run AE |
| Half-load power, standard cells | at most 60% of full load | 57.9% (7.05 of 12.17 mW, estimate) | own check `power`, run AE |
| Full-load power, standard cells | at most 12.60 mW (release 1.0's 12.35 mW and 2%) | 12.17 mW (estimate) | own check `power`, run AE |
| Idle power, whole block with the SRAMs | at most 15% of full load (release 1.1's target) | 8.6% (1.43 of 16.57 mW, estimate; release 1.0: 51.8%) | own check `power`, run AE |
| Half-load power, whole block with the SRAMs | at most 60% of full load (release 1.1's target) | 56.2% (9.31 of 16.57 mW, estimate; release 1.0: 83.1%) | own check `power`, run AE |
| Keep-out, pin sides, macro orientation, chains | as the floorplan | pass | floorplan check, run AE |

## What is closed and what is open

cgeq is **signed off** as release 1.1: run AE, `make signoff` on a clean checkout of commit 6549b11, gave SIGNOFF
PASS with every item of the locked limits, and every project check passed on the same layout (runs/own_checks.rst).
signoff/pending holds no row. The SRAM clock gates cut the six macros from 15.07 mW to 0.77 mW in the idle window
and from 17.93 mW to 4.40 mW under full load (runs/power_sram_gates.rst, runs AC to AE). The way to release 1.0 is
recorded in runs/ as well: the gating by user (runs/power_half_load.rst), the clean rebuilds before run AA passed
(runs/signoff_gating_layout.rst) and the review draws of DRC windows and mutants (runs/review_draws.rst).

Also note:

* Power and static drop rest on the SRAMs' typical-only views and are estimates. The power figures are taken at
  the typical corner over the bench's idle window and six passes of its `halfload` and `workload` runs. The SRAM
  figures leave out the macros' read-data outputs, whose activity the timer doesn't take (about 0.55 mW at full
  load on release 1.0's layout).
* Sign-off's DRC deck judges 69 of the layout's 345 windows. Four more draws (`--seed 2` to `5`) on run AE's layout
  found no marker beyond the rules that stock blocks also break, but windows can repeat between draws, so the die
  may not be covered.
* Hold slack at FF is +6.0 ps, a thin margin, on a scan shift path inside the output unit's reciprocal. A top
  level that times the block flat, with its own parasitics and clock, can read it a few picoseconds worse, so flat
  hold at the top should be checked.
* Sign-off's port skew in shift mode (38.7 ps) counts every register through scan_en; the specification's 30 ps
  bar is that of the functional port registers, which the own check `port-skew` measures.
* The RTL changed after the freeze for the gating by user, two ingress and prior faults and the SRAM clock gates,
  each with its reason in the specification; the outline did not move.
* Mutation testing catches 28 of 30 and 16 of 20 mutants in sign-off's draw. A review with six more draws on
  release 1.0's RTL found one draw (seed 3) under the bar of 26 of 30, at 24. Its survivors, and those of seeds 2,
  4 and 5, that a port can see now have tests. On release 1.1's RTL every one of these draws passes (26 to 29 of
  30, 16 to 19 of 20, runs/review_draws.rst). The specification lists why no port sees each survivor left, those
  of seed 6 among them. Those reasons come from reading the RTL and are not proved, and the bench never resets the
  block in the cycle after a pair start, which one of them rests on.

## Releases

| Release | Commit of its design and flow | Sign-off | How to rebuild |
|---|---|---|---|
| 1.1 | 6549b11 (this README's commit adds records and documents only) | run AE: SIGNOFF PASS; release run SIGNOFF PASS (runs/release.rst) | `make signoff`, then `make views views-trial` |
| 1.0 | cdb38cd | run AB: SIGNOFF PASS; release run SIGNOFF PASS | `git checkout cdb38cd`, then `make signoff` and `make views views-trial` |

Release 1.1 adds a clock gate for each SRAM, the power check of the whole block and the lanes' own gating
checks. Its release run, `signoff run signoff/cgeq.toml --release` on run AE's layout, gave SIGNOFF PASS with 29
checks passed and the record within 2% (runs/release.rst). What is signed off is the block as described above.
Nothing is listed as open in signoff/pending, and the notes above are what a user should know.

The hand-off set, built by `make views` from run AE's layout into `build/flow/handoff`: the GDS with the kit's cell
layouts, the LEF abstract (pins on their edges, the M9 supply straps as pins, obstructions on M1 to M8 over the
whole outline, the keep-out included), Liberty at the slow, typical and fast corners, each written in a session of
its own, the routed netlist, the SPEF and the SDC of both modes as the timer holds them. `make views-trial` read the
set as an integrator would and met every stream's budget at every corner (runs/views_trial.rst). The power report
is in runs/own_checks.rst and doc/integration.rst.

A rebuild from a clean checkout takes about 65 minutes on 15 cores for `make signoff` (run AE: the flow about 7, the
sign-off run 26 and the own checks about 33), then half a minute for the views. Runs repeat exactly at the pinned
thread counts, so the figures equal those above.

## Using the repository

The tools that the project needs are the machine's synthesis, place-and-route, simulation and equivalence tools
(their names, versions and use are in `tools/README.rst`), OpenROAD, Verilator, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vector check, bench, coverage and mutants through sign-off, the flow through placement with its checks, the early sign-off and equivalence |
| `make place` | synthesis and the layout through placement into `build/flow/` |
| `make signoff` | the whole flow to GDS, the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make own-checks` | the project's own checks on the layout in `build/flow/` |
| `make views` | the hand-off set in `build/flow/handoff`: GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of both modes |
| `make views-trial` | the hand-off set read into the router and the timer as an integrator would, with one port arc of each stream timed at each corner |
| `make picture` | the layout picture under `runs/` |

`build/` holds every result and is not committed. Open items stand in `signoff/pending`.
