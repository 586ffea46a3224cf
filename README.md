# Damavand-CGEQ

Damavand-CGEQ is a conjugate-gradient MMSE equalizer for turbo uplink detection, built as a flat ASAP7 hard macro
(`cgeq`, 222.75 x 148.50 um) clocked at 1.0625 GHz (941 ps). For every subcarrier it solves
(G + N0·diag(1/v)) z = y + N0·diag(1/v)·m for eight users, warm-started from the previous pass, with two complex
multiply-accumulate lanes, six SRAM macros and three 64-bit AXI4-Stream interfaces. Registers of users that a
batch leaves out are not clocked, and each SRAM is clocked only in the cycles in which it is read or written, so
power follows the number of active users and the block's idle power is small. An abort packet says why its batch
was dropped (release 1.2). The specification is `doc/plan.rst`, the ports and packets are in `doc/interface.rst`,
the design review is in `doc/design_review.rst`, and the notes for chip integration are in `doc/integration.rst`.

![Routed layout](runs/cgeq_layout.png)

Release 1.2 is release 1.1's routed layout with a functional ECO, eco1, which adds the abort cause (24 cells in
free sites, runs/eco1.rst). The figures below come from run AG (runs/runs.rst): `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 010ed0c, which rebuilt release 1.1's layout from the RTL to
GDS (its DEF byte for byte equal to run AE's), ran the ECO on it, ran the whole sign-off of both layouts and then
the project's own checks on both. Release 1.1's figures are those of run AE, which run AG repeated. The sign-off's
main figures are in runs/signoff.csv, the own checks' verdicts in runs/own_checks.rst. The commits after 010ed0c
add records, documents and the rule that builds the hand-off set of either release.

## Targets and results

| Target | Limit | Release 1.2 (run AG) | Release 1.1 (run AE) | Measured by |
|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 941 ps, no negative slack | +38.3 ps | +38.3 ps | sign-off |
| Hold at FF, both modes | no negative slack | +6.0 ps | +6.0 ps | sign-off |
| Throughput, K = 2, eight users | at most 96 cycles a subcarrier and pass | 96 | 96 | sign-off goal, bench run `workload` |
| Bench, gate-level runs, coverage, mutants | all pass; 90% of lines and branches; 85% and 70% of mutants | pass, with the tests of the abort cause; 100% and 99.6%; 28 of 30 and 16 of 20 | pass; 100% and 99.6%; 28 of 30 and 16 of 20 | sign-off |
| Equivalence, RTL to routed netlist | proved | pass | pass | sign-off (release 1.2: the patched RTL) |
| ECO within release 1.1's layout | ports, pins, outline, placement, clock tree kept; 24 cells added, none moved or removed, 45 nets rerouted | pass: 24 added, 0 moved, 0 removed, 0 resized, 45 nets | -- | sign-off `frozen` and goals |
| Outline | 222.75 x 148.50 um, fixed at the freeze (33,078 to 33,079 um2) | 33,078.4 um2 | 33,078.4 um2 | sign-off goal and floorplan check |
| Static IR drop | 2% per rail | 0.91% | 0.91% | sign-off (estimate, typical-only SRAM views) |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, M1 pin access | the same | sign-off |
| DRC, LVS | clean | 0 markers beyond the stock rules' (69 of 345 windows judged), pass | 0 markers beyond the stock rules' (69 of 345 windows judged), pass | sign-off |
| Clock slew, port registers from the mean arrival | sign-off's bars (60 ps at TT, 5% of the period) | 46.9 ps; 14.8 ps in functional mode | 46.9 ps; 14.8 ps in functional mode | sign-off |
| Cells | at most 100,000 | 73,342 logic cells, 84,783 placed | 73,319 logic cells, 84,759 placed | sign-off |
| Utilization at the floorplan | reported on the fixed core | 54.6% by the plan's definition | 54.6% by the plan's definition | floorplan check |
| SLVT share | at most 35% of cells | 16.7% of 84,783 | 16.7% of 84,759 | own check `vt-mix` |
| Gated flops | at least 90% | 99.8% of 14,844 flops | 99.8% of 14,840 flops | own check `gated-flops` |
| Scan shift through every chain | all eight chains, at the specified lengths | chain 0 of 1,859 flops, 7 chains of 1,855 | 8 chains of 1,855 flops | own check `scan-shift` |
| No control output unknown after reset | none, RTL and routed netlist | none from reset cycle 4 of 8, on both | none from reset cycle 4 of 8, on both | own checks `reset-xprop` and `reset-netlist` |
| No unknown output in a masked bench run | none | none in 1,176 beats | none in 1,176 beats | own check `xprop-bench` |
| Functional port registers from the mean clock arrival | 30 ps | 12.1 ps at SS, 10.4 ps at FF | 12.1 ps at SS, 10.4 ps at FF | own check `port-skew` |
| Idle power, standard cells | at most 15% of full load | 5.4% (0.65 of 12.18 mW) | 5.4% (0.65 of 12.17 mW) | own check `power` (estimates) |
| Half-load power, standard cells | at most 60% of full load | 58.0% (7.06 of 12.18 mW) | 57.9% (7.05 of 12.17 mW) | own check `power` (estimates) |
| Full-load power, standard cells | at most 12.60 mW (release 1.0's 12.35 mW and 2%) | 12.18 mW | 12.17 mW | own check `power` (estimates) |
| Idle power, whole block with the SRAMs | at most 15% of full load (release 1.1's target) | 8.6% (1.43 of 16.58 mW) | 8.6% (1.43 of 16.57 mW) | own check `power` (estimates) |
| Half-load power, whole block with the SRAMs | at most 60% of full load (release 1.1's target) | 56.2% (9.32 of 16.58 mW) | 56.2% (9.31 of 16.57 mW) | own check `power` (estimates) |
| Resets around a pair start | every beat right after a reset in each cycle from the one before a pair start to the one after its first operand fetch | pass on the patched RTL | pass on release 1.1's RTL | `make reset-window`, extra bench in sign-off |
| Keep-out, pin sides, macro orientation, chains | as the floorplan | pass | pass | floorplan check |

## What is closed and what is open

cgeq is **signed off** as release 1.2: run AG, `make signoff` on a clean checkout of commit 010ed0c, gave SIGNOFF
PASS for release 1.1's configuration (signoff/cgeq.toml) and for the ECO's (signoff/cgeq_eco1.toml, with its
`[frozen]` table and goals), and every project check passed on both layouts (runs/own_checks.rst). signoff/pending
holds no row.

The ECO left release 1.1's timing as it was: no path through a new cell comes within 200 ps of the worst setup
path, and the worst hold path through one has +22.0 ps (runs/eco1.rst). The abort cause was reviewed before its
patch was written (rows E1 to E7 of the design review), and the patched bench checks it in every cycle of the
timeout races and of a reset around an abort, which the reference model does not follow.

Also note:

* Power and static drop rest on the SRAMs' typical-only views and are estimates. The power figures are taken at
  the typical corner over the bench's idle window and six passes of its `halfload` and `workload` runs. The SRAM
  figures leave out the macros' read-data outputs, whose activity the timer doesn't take (about 0.55 mW at full
  load on release 1.0's layout).
* Sign-off's DRC deck judges 69 of the layout's 345 windows. On release 1.1's layout four more draws (`--seed 2` to
  `5`) found no marker beyond the rules that stock blocks also break, but windows can repeat between draws, so the
  die may not be covered. On the ECO's layout two more draws (`--seed 2` and `3`) were clean as well, and with
  sign-off's own draw the judged windows hold 23 of the 24 ECO cells, all but one of the two AO31 gates.
* Hold slack at FF is +6.0 ps, a thin margin, on a scan shift path inside the output unit's reciprocal. A top
  level that times the block flat, with its own parasitics and clock, can read it a few picoseconds worse, so flat
  hold at the top should be checked.
* Sign-off's port skew in shift mode (38.7 ps) counts every register through scan_en; the specification's 30 ps
  bar is that of the functional port registers, which the own check `port-skew` measures.
* The RTL changed after the freeze for the gating by user, two ingress and prior faults and the SRAM clock gates,
  each with its reason in the specification; the outline did not move. Release 1.2's change is a patch in
  `eco/eco1` on a copy, so `make` still rebuilds release 1.1 from `rtl/`.
* Mutation testing catches 28 of 30 and 16 of 20 mutants in sign-off's draw, on both RTLs. No mutant of that draw
  falls in the new logic, and six own mutants of it were each caught. The specification lists why no port sees
  each survivor left. Those reasons come from reading the RTL and are not proved. The bench now resets the block
  in each cycle around a pair start, on both RTLs, and the survivor whose reason rested on that reset still
  passes it, as the reason says, though that is no proof.
* The new tests `abort_race` and `abort_reset` pass on the RTL and on both netlists, without delays. For an abort in
  cycles -2 to 0 of a reset pulse the bench accepts a sent or a lost packet, as long as a sent one is right, and
  does not predict which one comes.

## Releases

| Release | Commit of its design and flow | Sign-off | How to rebuild |
|---|---|---|---|
| 1.2 | 010ed0c, ECO eco1 on release 1.1's layout | run AG: SIGNOFF PASS for both configurations; release run of signoff/cgeq_eco1.toml SIGNOFF PASS, 30 checks (runs/release.rst) | `make signoff`, then `make views views-trial` |
| 1.1 | 6549b11 | run AE: SIGNOFF PASS; release run SIGNOFF PASS (runs/release.rst); repeated by run AG | `make signoff` (its layout is `build/flow`), then `make views views-trial RELEASE=1.1` |
| 1.0 | cdb38cd | run AB: SIGNOFF PASS; release run SIGNOFF PASS | `git checkout cdb38cd`, then `make signoff` and `make views views-trial` |

Release 1.2 adds CAUSE, bits 58:57 of an abort packet's header, by an ECO on release 1.1's routed database.
`eco/eco1` holds the patches of the RTL, model, cases and bench, which `make` applies to a copy in
`build/eco1/src`, and the ECO stage, which writes its own database, DEF, GDS, netlist and SPEF to `build/eco1`.
Release 1.1 sends zero in those bits, which firmware reads as a load timeout (doc/integration.rst).

The hand-off set of release 1.2, built by `make views` from the ECO's layout into `build/eco1/release/handoff`:
the GDS with the kit's cell layouts, the LEF abstract (pins on their edges, the M9 supply straps as pins,
obstructions on M1 to M8 over the whole outline, the keep-out included), Liberty at the slow, typical and fast
corners, each written in a session of its own, the routed netlist, the SPEF and the SDC of both modes as the timer
holds them. `make views-trial` read the set as an integrator would and met every stream's budget at every corner
(runs/views_trial.rst). `RELEASE=1.1` builds and tries release 1.1's set into `build/flow/handoff`.

A rebuild from a clean checkout takes about 85 minutes on 15 cores for `make signoff` (run AG), then about a
minute for the views. Runs repeat exactly at the pinned thread counts, so the figures equal those above.

## Using the repository

The tools that the project needs are the machine's synthesis, place-and-route, simulation and equivalence tools
(their names, versions and use are in `tools/README.rst`), OpenROAD, Verilator, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vector check, bench, coverage and mutants through sign-off, the patched model, vectors and bench of ECO eco1 through its sign-off configuration, the flow through placement with its checks, the early sign-off and equivalence |
| `make place` | synthesis and the layout through placement into `build/flow/` |
| `make signoff` | the whole flow to GDS, the ECO, the whole sign-off run of both layouts and the project's own checks on both (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make eco1` | the patched copy of the sources, its synthesis and the ECO on release 1.1's layout into `build/eco1/` |
| `make own-checks` | the project's own checks on the layout in `build/flow/` |
| `make own-checks-eco1` | the floorplan check and the project's own checks on the ECO's layout, with the patched sources |
| `make reset-window` | the reset-window bench on release 1.1's RTL (`RESET_WINDOW_RTL=build/eco1/src/rtl` for the patched copy) |
| `make views` | the hand-off set of release 1.2 in `build/eco1/release/handoff` (`RELEASE=1.1`: in `build/flow/handoff`): GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of both modes |
| `make views-trial` | the hand-off set read into the router and the timer as an integrator would, with one port arc of each stream timed at each corner |
| `make picture` | the layout picture under `runs/` |
| `make eco1-picture` | the picture of the ECO's cells under `runs/` |

`build/` holds every result and is not committed. Open items stand in `signoff/pending`.
