# Damavand-CGEQ

Damavand-CGEQ is a conjugate-gradient MMSE equalizer for turbo uplink detection, built as a flat ASAP7 hard macro
(`cgeq`, 222.75 x 148.50 um) clocked at 1.0625 GHz (941 ps). For every subcarrier it solves
(G + N0·diag(1/v)) z = y + N0·diag(1/v)·m for eight users, warm-started from the previous pass, with two complex
multiply-accumulate lanes, six SRAM macros and three 64-bit AXI4-Stream interfaces. Registers of users that a
batch leaves out are not clocked, so power follows the number of active users. The specification is
`doc/plan.rst`, the ports and packets are in `doc/interface.rst`, the design review is in `doc/design_review.rst`, and
the notes for chip integration are in `doc/integration.rst`.

![Routed layout](runs/cgeq_layout.png)

The figures below come from run AB (runs/runs.rst): `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit cdb38cd, which rebuilt the layout from the RTL to GDS, ran the whole sign-off and then the project's own
checks. The sign-off's main figures are in runs/signoff.csv, and its report lines and the own checks' verdicts are in
runs/signoff_gating_layout.rst and runs/own_checks.rst. Run AB differs from the release candidate before it (run AA,
commit ab981e1) only in a stronger bench, and every figure of its record equals run AA's.

## Targets and results

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 941 ps, no negative slack | +32.4 ps | sign-off, run AB |
| Hold at FF, both modes | no negative slack | +6.5 ps | sign-off, run AB |
| Throughput, K = 2, eight users | at most 96 cycles a subcarrier and pass | 96 | sign-off goal, bench run `workload` |
| Bench, gate-level runs, coverage, mutants | all pass; 90% of lines and branches; 85% and 70% of mutants | pass; 100% and 99.6%; 28 of 30 and 16 of 20 | sign-off, run AB |
| Equivalence, RTL to routed netlist | proved | pass | sign-off, run AB |
| Outline | 222.75 x 148.50 um, fixed at the freeze (33,078 to 33,079 um2) | 33,078.4 um2 | sign-off goal and floorplan check, run AB |
| Static IR drop | 2% per rail | 1.20% (estimate, typical-only SRAM views) | sign-off, run AB |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, M1 pin access | sign-off, run AB |
| DRC, LVS | clean | 0 markers beyond the stock rules' (69 of 345 windows judged), pass | sign-off, run AB |
| Clock slew, port registers from the mean arrival | sign-off's bars (60 ps at TT, 5% of the period) | 26.5 ps; 27.0 ps in functional mode | sign-off, run AB |
| Cells | at most 100,000 | 72,495 logic cells, 85,197 placed | sign-off, run AB |
| Utilization at the floorplan | reported on the fixed core | 54.5% by the plan's definition | floorplan check, run AB |
| SLVT share | at most 35% of cells | 18.0% of 85,197 | own check `vt-mix`, run AB |
| Gated flops | at least 90% | 99.8% of 14,840 flops | own check `gated-flops`, run AB |
| Scan shift through every chain | all eight chains | 8 chains of 1,855 flops | own check `scan-shift`, run AB |
| No control output unknown after reset | none, RTL and routed netlist | none from reset cycle 4 of 8, on both | own checks `reset-xprop` and `reset-netlist`, run AB |
| No unknown output in a masked bench run | none | none in 1,176 beats | own check `xprop-bench`, run AB |
| Functional port registers from the mean clock arrival | 30 ps | 26.0 ps at SS, 12.6 ps at FF | own check `port-skew`, run AB |
| Idle power | at most 15% of full load | 4.9% (0.61 of 12.35 mW, estimate) | own check `power`, run AB |
| Half-load power | at most 60% of full load | 58.5% (7.23 of 12.35 mW, estimate) | own check `power`, run AB |
| Keep-out, pin sides, macro orientation, chains | as the floorplan | pass | floorplan check, run AB |

## What is closed and what is open

cgeq is **signed off**: run AB, `make signoff` on a clean checkout of commit cdb38cd, gave SIGNOFF PASS with every
item of the locked limits, and every project check passed on the same layout (runs/own_checks.rst). signoff/pending
holds no row. The way there is recorded in runs/: the gating by user that took half-load power from 78.6% to 58.5%
of full load (runs/power_half_load.rst, runs V to AA), the clean rebuilds that failed on the RTL check, port skew
and clock slew before run AA passed (runs/signoff_gating_layout.rst), and the review draws of DRC windows and
mutants that led to the stronger bench of run AB (runs/review_draws.rst).

Also note:

* Power and static drop rest on the SRAMs' typical-only views and are estimates. The power figures are standard-cell
  power at the typical corner over the bench's idle window and six passes of its `halfload` and `workload` runs; the
  SRAMs' own power (15.1 to 17.9 mW in the same runs) is left out.
* Sign-off's DRC deck judges 69 of the layout's 345 windows. Four more draws of 69 windows (`--seed 2` to `5`) on
  the same layout found no marker beyond the rules that stock blocks also break either, but windows can repeat
  between draws, so the die may not be covered.
* Hold slack at FF is +6.5 ps, a thin margin. A top level that times the block flat, with its own parasitics and
  clock, can read it a few picoseconds worse, so flat hold at the top should be checked. Half-load power is 0.18 mW
  under its limit.
* Sign-off's port skew in shift mode (30.4 ps) counts every register through scan_en; the specification's 30 ps bar
  is that of the functional port registers, which the own check `port-skew` measures.
* The RTL changed after the freeze for the gating by user and two ingress and prior faults, each with its reason in
  the specification; the outline did not move.
* Mutation testing catches 28 of 30 and 16 of 20 mutants in sign-off's draw. A review with six more draws found one
  draw (seed 3) under the bar of 26 of 30, at 24. Its survivors, and those of seeds 2, 4 and 5, that a port can see
  now have tests, and every one of these draws passes (26 to 29 of 30, 16 to 19 of 20). The specification lists why
  no port sees each survivor left, the four of seed 6 (drawn last) among them. Those reasons come from reading the
  RTL and are not proved.

## Release 1.0

Release 1.0 is the commit that carries this README. Its design, flow and checks are those of commit cdb38cd; the
commits after it add only the record and the documents. `signoff run signoff/cgeq.toml --release` on run AB's layout
gave SIGNOFF PASS with 29 checks passed and the record within 2% (runs/release.rst). What is signed off is the block
as described above. Nothing is listed as open in signoff/pending, and the weaknesses above are what a user should
know.

The hand-off set, built by `make views` from run AB's layout into `build/flow/handoff`: the GDS with the kit's cell
layouts, the LEF abstract (pins on their edges, the M9 supply straps as pins, obstructions on M1 to M8 over the
whole outline, the keep-out included), Liberty at the slow, typical and fast corners, each written in a session of
its own, the routed netlist, the SPEF and the SDC of both modes as the timer holds them. `make views-trial` read the
set as an integrator would and met every stream's budget at every corner (runs/views_trial.rst). The power report
is in runs/own_checks.rst and doc/integration.rst.

To rebuild the release from a clean checkout: `make signoff` (65 minutes on 15 cores for run AB: the flow about 8,
the sign-off run 26 and the own checks about 31, beside the release run), then `make views views-trial`. Runs
repeat exactly at the pinned thread counts, so the figures equal those above.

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
