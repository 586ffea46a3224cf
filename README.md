# Damavand-CGEQ

Damavand-CGEQ is a conjugate-gradient MMSE equalizer for turbo uplink detection, built as a flat ASAP7 hard macro
(`cgeq`) clocked at 1.0625 GHz (941 ps). For every subcarrier it solves
(G + N0·diag(1/v)) z = y + N0·diag(1/v)·m for eight users, warm-started from the previous pass, with two complex
multiply-accumulate lanes, six SRAM macros and three 64-bit AXI4-Stream interfaces. The specification is
`doc/plan.rst`, the ports and packets are in `doc/interface.rst`, and the design review is in `doc/design_review.rst`.

![Routed layout](runs/cgeq_layout.png)

The figures below come from run U (runs/runs.rst), the first full pass on the RTL frozen at commit 82c6c22: the
whole sign-off (`signoff run signoff/cgeq.toml`) gave SIGNOFF PASS in both modes at every corner, and its main figures
are in runs/signoff.csv. The project's own checks are listed with the run that made each figure.

## Targets and results

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 941 ps, no negative slack | +40.5 ps | sign-off, run U |
| Hold at FF, both modes | no negative slack | +5.4 ps | sign-off, run U |
| Throughput, K = 2, eight users | at most 96 cycles a subcarrier and pass | 96 | sign-off goal, bench run `workload` |
| Bench, gate-level runs, coverage, mutants | all pass; 90% of lines and branches; 26 of 30 and 14 of 20 | pass; 99.0% and 98.5%; 28 of 30 and 17 of 20 | sign-off, run U |
| Equivalence, RTL to routed netlist | proved | pass | sign-off, run U |
| Static IR drop | 2% per rail | 1.27% | sign-off, run U |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, M1 pin access | sign-off, run U |
| DRC, LVS | clean | 0 markers, pass | sign-off, run U |
| Cells | at most 100,000 | 71,209 logic cells, 81,156 placed | sign-off, run U |
| Utilization at the floorplan | 54% by the plan's definition | 54.2% | floorplan check |
| SLVT share | at most 35% of cells | 16.4% of 81,156 | own check `vt-mix`, run U |
| Gated flops | at least 90% | 99.8% | own check `gated-flops`, run U |
| Scan shift through every chain | all eight chains | 8 chains of 1,851 flops | own check `scan-shift`, run U |
| No control output unknown after reset | none | none from reset cycle 4 | own check `reset-xprop` |
| Port registers from the mean clock arrival | 30 ps | 19.3 ps at SS, 12.1 ps at FF | own check `port-skew`, run U |
| Idle power | at most 15% of full load | 7.3% (0.90 of 12.37 mW, estimate) | own check `power`, run T |
| Half-load power | at most 60% of full load | **78.4%** (9.69 of 12.37 mW, estimate): open | own check `power`, run T (run U not yet measured) |
| Keep-out, pin sides, macro orientation, chains | as the floorplan | pass | floorplan check |

## What is closed and what is open

The whole sign-off passes on run U, so timing, layout, DRC, LVS, drop, equivalence and the bench are closed there.
The design is **not signed off**, because one of the project's own checks fails: half-load standard-cell power is
78.4% of full load against at most 60% (signoff/pending, runs/own_checks.rst). Also note:

* `make signoff` on a clean checkout of commit dfe5588 rebuilt the layout to GDS in 13 minutes and gave SIGNOFF PASS,
  with every figure equal to run U's and the record check within runs/signoff.csv (runs/signoff_first_layout.rst).
* Sign-off's DRC deck judged 69 of the layout's 345 windows, and found no marker beyond the rules that stock blocks
  also break.
* Sign-off's port skew, which in shift mode counts every register through scan_en, is 30.7 ps. Its own bar (5% of the
  period) passes, and the functional port registers lie within 19.3 ps of the mean.
* Hold slack is +5.4 ps, a thin margin.
* Power and drop rest on the SRAMs' typical-only views and are estimates.

The figures above come from the layout of run U, built by the flow of commit 9b058ed from the RTL frozen at 82c6c22.

## Using the repository

The tools that the project needs are the machine's synthesis, place-and-route, simulation and equivalence tools
(their names, versions and use are in `tools/README.rst`), OpenROAD, Verilator, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vector check, bench, coverage and mutants through sign-off, the flow through placement with its checks, the early sign-off and equivalence |
| `make place` | synthesis and the layout through placement into `build/flow/` |
| `make signoff` | the whole flow to GDS, the whole sign-off run and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make picture` | the layout picture under `runs/` |

`build/` holds every result and is not committed. Open items stand in `signoff/pending`.
