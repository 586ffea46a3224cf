Own checks
==========

The project's own checks (``make own-checks``) run inside ``make signoff`` after the whole sign-off, on the layout
that it has just rebuilt. The figures below are those of run AB, the clean-checkout ``make signoff`` of commit
cdb38cd, which is the release layout:

::

    FLOORPLAN CHECK PASS
    SCAN SHIFT PASS: 8 chains shift 256 bits each, lengths 1855 to 1855
    RESET XPROP PASS: control outputs known from reset cycle 4 of 8 and in all 200 cycles after
    RESET NETLIST PASS: control outputs known from reset cycle 4 of 8 and in all 250 cycles after, on the netlist of build/flow/final.def
    XPROP BENCH PASS: bench run sigma passed in four states, 1176 output beats in 3 cases with no unknown bit
    VT MIX PASS: SLVT 18.0% of 85197 cells (limit 35%)
    GATED FLOPS PASS: 99.8% of 14840 flops behind clock gates (limit 90%)
    PORT SKEW PASS: slow +26.0 ps (mean insertion 357 ps, 241 port flops), fast +12.6 ps (mean insertion 206 ps, 241 port flops) from the mean, limit 30.0 ps, extracted parasitics
    POWER PASS: idle 4.9% (limit 15%) and half load 58.5% (limit 60%) of full load, 0.61 / 7.23 / 12.35 mW, estimates on extracted parasitics and typical-only SRAM pin loads

The reset check runs twice: on the RTL, where an unknown ``if`` condition takes its else branch and can hide an
unknown, and on the routed netlist with the kit's cell models, from an all-unknown start through the 8-cycle
minimum reset. The four-state bench check runs the bench's ``sigma`` run (the cases ``sigma``, with masks 0x01 and
0x03, ``weak_channel`` and ``small_diagonal``) on the RTL with every assertion, and fails on any unknown bit of a control output or of valid output data.

The power figures are standard-cell power at the typical corner over the bench's idle window (20,000 cycles) and
six passes of its ``halfload`` and ``workload`` runs (27,648 cycles each), on the extracted parasitics. They are
estimates, because the SRAM pin loads come from typical-only views. The breakdown by unit:

================================== ========== ========== ========== =========
Cells                               Idle (mW)  Half (mW)  Full (mW) Half/Full
================================== ========== ========== ========== =========
Matrix-vector array                     0.033      1.613      4.453       36%
Scalar and update unit                  0.119      1.425      2.226       64%
Output unit                             0.020      0.365      0.453       80%
Prior unit                              0.029      0.395      0.407       97%
Ingress                                 0.013      0.144      0.144      100%
Sequencer                               0.001      0.088      0.088      100%
Clock tree                              0.317      2.431      3.102       78%
Hold and repair buffers                 0.043      0.616      1.143       54%
Everything else                         0.030      0.151      0.334       45%
Standard cells                          0.605      7.228     12.351       59%
SRAM macros, left out                  15.067     17.934     17.930      100%
================================== ========== ========== ========== =========

On run U's layout the same check gave 0.77 / 10.06 / 12.79 mW (78.6% at half load). How the gating by user took
half load to 58.5% is in power_half_load.rst.

Each check was seen to fail once on a bad input: the floorplan check on a 225 x 150 um die, the power check on a
layout whose dmap_tvalid register takes scan_en, the netlist reset check with the dmap_tlast register's reset cut,
the four-state bench check with the sigma stage's zero select removed, and, on the first pass's layout, the scan
check with one flop's scan enable tied low (one of eight chains corrupt). The Vt-mix, gated-flop and port-skew
checks were run on faulted layouts of the first pass (all cells SLVT, clock gates bypassed), whose verdicts were
not kept in a record. The ungated 0.2% of the flops are the reset tree, the skid buffers' port registers and the SRAM read flags.
