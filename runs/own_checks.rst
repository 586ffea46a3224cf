Own checks
==========

The project's own checks (``make own-checks``) first ran on the routed layout of run T, copied with its extracted
parasitics while the flow moved on, and then again inside ``make signoff`` on a clean checkout, whose layout equals
run U's. On run U five pass; the power check of that rebuild was still running when this record was written, so the
power figures below are run T's:

::

    run U (clean rebuild of commit dfe5588)
    SCAN SHIFT PASS: 8 chains shift 256 bits each, lengths 1851 to 1851
    RESET XPROP PASS: control outputs known from reset cycle 4 of 8 and in all 200 cycles after
    VT MIX PASS: SLVT 16.4% of 81156 cells (limit 35%)
    GATED FLOPS PASS: 99.8% of 14808 flops behind clock gates (limit 90%)
    PORT SKEW PASS: slow +19.3 ps (mean insertion 325 ps, 241 port flops), fast +12.1 ps (mean insertion 189 ps, ...)

    run T
    POWER FAIL: idle 7.3% (limit 15%) and half load 78.4% (limit 60%) of full load, 0.90 / 9.69 / 12.37 mW

Run T's layout was built from an earlier state of the RTL with the same units and gating, so its power ratio is
expected to hold for run U, but that is not yet measured.

The power figures are standard-cell power at the typical corner over the bench's ``idle`` window and its whole
``halfload`` and ``workload`` runs on the routed netlist. They are estimates, because the SRAM pin loads come from
typical-only views.

Half load fails because the clock and sequential power hardly fall with four users: 3.16 mW of clock power against
3.22 mW at full load, and 3.61 mW of sequential power against 4.36 mW. Only the combinational power follows the
operand isolation. The lanes and the scalar unit's per-user registers are clocked in every cycle of a product
whatever the mask, so the next step is to gate them by the active-user mask. That is an RTL change after the freeze,
with this report as its reason, and it is open.

A breakdown by unit of the same two runs (OpenSTA's power of each instance over the same activity, at the typical
corner, macros left out) shows where the power stays:

================================== =========== =========== ========
Cells                              Full (mW)   Half (mW)   Half
================================== =========== =========== ========
Matrix-vector array                4.46        2.60        58%
Clock tree, hold and repair buffers 4.23       3.83        91%
Scalar and update unit             2.46        2.08        85%
Output unit                        0.46        0.45        96%
Prior unit                         0.40        0.39        97%
Everything else                    0.36        0.36        100%
Total                              12.37       9.69        78%
================================== =========== =========== ========

The buffers, most of them the clock tree above the gates, cost nearly as much at half load as at full load, so half
load can reach 60% only if the other cells fall to about 3.6 mW. That needs the lanes' pipeline registers gated in
the cycles of inactive rows, the scalar unit's per-user registers gated by the mask, and those gates near the root
of their subtrees so that the tree below them stops too.

The reset check runs on the RTL, where an unknown ``if`` condition takes its else branch, so it can miss an unknown
that a netlist simulation would show. The ungated 29 flops are the reset tree, the skid buffers' port registers and
the SRAM read flags.
