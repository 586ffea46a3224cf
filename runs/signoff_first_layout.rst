First sign-off of a routed layout
=================================

Run T (the layout of runs S and T in ``runs.rst``) was the first to reach GDS, and the whole sign-off ran on it in
28 minutes. It passed 25 checks and failed four:

::

    FAIL  electrical   10 of 13 items passed, 506 s
            fail slew/func/SS: 5 pins over; worst _4089_/B 0.4746 ns (at most 0.32)
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_en, scan_out[1], ...
    FAIL  slack        33 of 36 items passed, 523 s
            fail hold/shift/SS: -0.055583 ns (at least 0), scan_en to u_reset_tree.rst_port$_DFF_P_/SE
    FAIL  drc          3 of 4 items passed, 1563 s
            fail rule/V6.S.1-2-3: 2236 of 'Min. spacing between V6 : 45nm' at (145.26, 71.82) in cgeq, ...
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL cgeq (not signed off): 25 passed; failed: drc, slack, electrical, record

Three of the four come from scan_en. Functional mode holds it at 0 by case analysis, and the flow repaired in that
mode alone. So the port got no buffer, the inverter that the SRAM wrappers put behind it (an INVxp33 driving five
loads) kept a slew of 475 ps, and no hold repair saw the path from the port to the scan enable of the reset
register. Each repair stage now also runs in shift mode. Placement buffers the ports and repairs slew and load
there, and the clock tree, global route and ECO stages repair hold there. The chain ends reach their scan_out
ports through a port buffer, and the reorder after the tree keeps those buffers.

The V6 markers stood in the stacks from the M2 rails to the M9 straps, whose two columns of cuts the grid placed
34 nm apart. Both stacks of the grid (rails to M9, and M5 to M8 over the macros) now take a cut pitch of 78 nm. On
the next layout the deck passed on its 69 windows of 345, with 32,326 markers in the 14 rules that stock blocks also
break.

The record check needs ``runs/signoff.csv``, which a run with ``--record`` writes.

Sign-off measured the port skew at 36.9 ps, which its clocks check passed but which breaks the
specification's 30 ps. In shift mode every register is on a port path through scan_en, so the figure is the
spread of the whole tree. The worst were the 64 read registers of the Gram 1 macro, 37 ps after the mean at the
slow corner. The clock tree stage now hangs the clock pin of each gate whose registers stray by more than 12 ps from
the mean on the tree net that corrects it. On the next netlist this moved four gates (Gram 0 and 1 read gates, one
ingress skid entry and the priors port gate, +13 to +40 ps) and took the spread at the tree from -8 to +41 ps down to
-8 to +28 ps, with setup at the tree from +19.5 to +28.4 ps.

Other figures of run T: setup +33.3 ps (func, SS), hold +5.5 ps (func, FF), static drop 1.25% (8.7 mV) over the
M9 pins, 36.4 mW at the workload (24.1 mW of it in the SRAM views, an estimate), utilization 57.5% by sign-off's
count, 598,263 um of signal wire.

Run U
-----

Run U took the later RTL (14,808 flops) through the flow with these changes. Placement buffered 143 inputs and 76
outputs, scan_en and the scan ports among them, the tree moved four gates, and global routing ended with 2 tracks of
overflow. The whole sign-off passed in 28 minutes and wrote ``runs/signoff.csv`` with ``--record``:

::

    PASS  electrical   13 of 13 items passed, 632 s
    PASS  slack        36 of 36 items passed, 658 s
    PASS  drc          3 of 3 items passed, 1471 s
    SIGNOFF PASS cgeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== ============ ============
Figure                         Run T        Run U
============================== ============ ============
setup slack, func SS (ps)      +33.3        +40.5
hold slack, worst (ps)         -55.6        +5.4
port skew (ps)                 36.9         30.7
clock skew (ps)                52.5         42.3
clock latency (ps)             326          304
static drop                    1.25%        1.27%
power at the workload (mW)     36.4         36.6
DRC markers judged             2,236        0
signal wire (um)               598,263      602,552
utilisation_pct                57.5         57.7
============================== ============ ============

Sign-off's port skew counts every register in shift mode, and its 30.7 ps stays just above the specification's
30 ps. The latest are now five registers of ``u_scalar.g_residual[2]``, 30.0 to 30.7 ps after the mean at the slow
corner on sign-off's extraction. The project's own port skew check, which follows the
functional ports, measured +19.3 ps at the slow corner and +12.1 ps at the fast one (241 port flops) on this layout.
Power and drop rest on the SRAMs' typical views and are estimates. The drop is over all M9 pin shapes, with no bump
plan given.


Rebuild from a clean checkout
-----------------------------

``make signoff`` on a fresh clone of commit dfe5588, with an empty build folder, rebuilt the flow from synthesis to
GDS in 13 minutes and ran the whole sign-off in 23 minutes more:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cgeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup (+40.5 ps), hold (+5.4 ps), drop (1.27%), port skew (30.7 ps), power (36.6 mW) and the placed cell count
(81,156) came out equal to run U's, so the flow repeats exactly at its fixed thread count.
