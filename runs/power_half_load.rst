Half-load power
===============

The first full pass (run U) met every sign-off limit, but its standard-cell power with four of eight users active
was 78.4% of full load against at most 60% (run T's layout, whole bench runs). The runs below took the change
through the flow to a routed layout and measured it with the power check: standard-cell power at the typical
corner over the bench's idle window and over six passes of its ``halfload`` and ``workload`` runs (from the start
of the second pass to that of the eighth, 27,648 cycles), on the extracted parasitics. Every figure rests on the
SRAMs' typical-only views for their pin loads and is an estimate.

Run V: gating by user
---------------------

The breakdown of run U's netlist showed where half-load power stayed. The lanes' registers were clocked in every
cycle of a product (1.33 mW at half load) and so was the tree below the lane gate (0.45 mW). The scalar unit's
tree was 0.74 mW, and its largest group of sinks was the reciprocal's 205 ungated flops. The scalar unit's logic
(1.2 mW) followed the shared step size for every user, because an inactive user's multipliers kept stale operands.

Run V took the change of the specification's "Gating by user" through the flow: stage gates in the lanes by entry
and row activity, eight user gates in the scalar unit with every per-user gate below them, zero factor and shift
for an inactive user's multipliers, and the reciprocal clocked only behind a valid value. The tree stage moved the
new gates to the centre of their loads. Synthesis counted 73,886 cells (2,017 more than the first synthesis),
and the layout routed with +21.2 ps of setup and +7.5 ps of hold in the flow's own timing.

::

    POWER FAIL: idle 5.9% (limit 15%) and half load 64.7% (limit 60%) of full load, 0.74 / 8.14 / 12.57 mW

================================== ========== ========== ========== =========
Cells, run V                        Idle (mW)  Half (mW)  Full (mW) Half/Full
================================== ========== ========== ========== =========
Matrix-vector array                     0.028      1.803      4.466       40%
Scalar and update unit                  0.111      1.541      2.275       68%
Output unit                             0.019      0.466      0.486       96%
Prior unit                              0.028      0.399      0.411       97%
Ingress                                 0.013      0.144      0.144      100%
Sequencer                               0.001      0.088      0.088      100%
Clock tree                              0.469      2.660      3.294       81%
Hold and repair buffers                 0.038      0.741      1.089       68%
Everything else                         0.029      0.294      0.313       94%
Standard cells                          0.737      8.136     12.566       65%
================================== ========== ========== ========== =========

The lanes now follow the mask (40% of full load at half load), but 3.5 mW stays whatever the mask: the unit
trees (0.57 mW in the scalar unit, 0.31 mW in the array, 0.27 mW in the prior unit), the root of the tree
(0.46 mW), and the output and prior units' registers. An instance breakdown of the same activity also showed the
Gram read data toggling in every cycle of a product, inactive rows included, with the SRAM wrappers' read
registers (0.15 mW) and the diagonal captures (0.14 mW) following it, and the tree's leaf nets driven by BUFx12f
cells at two or three sinks each.

Tree clusters, on run V's placement
-----------------------------------

Five tree builds from run V's placement, judged at the tree stage with run V's activity (OpenSTA's power of the
clock buffers on placement parasitics):

================================ ============ =========== =========== ============ ===========
Leaf clusters                    Buffers      Half (mW)   Full (mW)   Setup (ps)   Hold (ps)
================================ ============ =========== =========== ============ ===========
builder's own (run V)            1,430        2.73        3.37        +25.1        +5.9
40 sinks within 100 um           1,442        2.73        3.37        +26.6        +5.8
30 sinks within 60 um            1,528        2.39        3.01        +30.2        +5.1
30 sinks within 40 um            1,690        2.63        --          +22.0        +6.1
20 sinks within 40 um            1,833        2.79        --          +34.0        +6.0
16 sinks within 30 um            2,058        2.75        --          +21.6        +6.5
================================ ============ =========== =========== ============ ===========

Clusters of 30 sinks within 60 um took 0.34 mW off the tree at both loads with the same timing, and the flow
adopted them. Smaller clusters added more buffers than they saved.

Run W: Gram rows, update inputs and tree clusters
-------------------------------------------------

Run W read the Gram macro only for rows of active users, captured the diagonal only for them, held an inactive
user's update base at zero, and built the tree with the clusters above. It routed with +14.7 ps of setup and
+6.3 ps of hold in the flow's own timing.

::

    POWER FAIL: idle 5.3% (limit 15%) and half load 60.5% (limit 60%) of full load, 0.66 / 7.50 / 12.40 mW

================================== ========== ========== ========== =========
Cells, run W                        Idle (mW)  Half (mW)  Full (mW) Half/Full
================================== ========== ========== ========== =========
Matrix-vector array                     0.032      1.695      4.448       38%
Scalar and update unit                  0.111      1.475      2.251       66%
Output unit                             0.018      0.425      0.488       87%
Prior unit                              0.028      0.394      0.405       97%
Ingress                                 0.013      0.145      0.145      100%
Sequencer                               0.001      0.089      0.089      100%
Clock tree                              0.386      2.403      3.037       79%
Hold and repair buffers                 0.044      0.687      1.221       56%
Everything else                         0.029      0.190      0.315       60%
Standard cells                          0.662      7.503     12.399       61%
================================== ========== ========== ========== =========

Half load fell by 0.63 mW and full load by 0.17 mW, and the ratio missed by 0.06 mW at half load. The SRAM
wrappers' read registers ("everything else") now follow the mask, and so does most of the tree below the lanes,
but the output unit's gain reciprocal still ran for every user, the Gram words of inactive columns in active rows
were still read, and the array's unit tree still fed sixteen diagonal capture gates and eight direction word gates
in every cycle. The RTL of the next run (the layout that ``make signoff`` rebuilds) reads only the Gram words of
active entries, clocks the gain reciprocal only for active users, and hangs the captures and the direction words
below three gates.

Run X: Gram words, gain reciprocal and capture gates
----------------------------------------------------

Run X is the layout that ``make signoff`` rebuilt from a clean checkout of commit 0684153, with the RTL of the third
change: Gram words read only for active entries, the gain reciprocal clocked only for active users, and the
captures and direction words below three gates. Its power check passed:

::

    POWER PASS: idle 5.2% (limit 15%) and half load 57.7% (limit 60%) of full load, 0.63 / 7.02 / 12.16 mW

================================== ========== ========== ========== =========
Cells, run X                        Idle (mW)  Half (mW)  Full (mW) Half/Full
================================== ========== ========== ========== =========
Matrix-vector array                     0.028      1.611      4.472       36%
Scalar and update unit                  0.102      1.401      2.190       64%
Output unit                             0.018      0.363      0.450       81%
Prior unit                              0.028      0.398      0.410       97%
Ingress                                 0.013      0.144      0.144      100%
Sequencer                               0.001      0.089      0.089      100%
Clock tree                              0.377      2.334      3.075       76%
Hold and repair buffers                 0.034      0.547      1.027       53%
Everything else                         0.027      0.130      0.304       43%
Standard cells                          0.628      7.017     12.162       58%
================================== ========== ========== ========== =========

Summary on the same power check (runs U, X and AA are layouts that a clean ``make signoff`` built; AA is the
release layout, whose RTL equals X's but for the named gate enables of the checks, and whose tree adds 13 buffers
for the moved root-tree registers):

============= =========== =========== =========== ========== ==========
Run           Idle (mW)   Half (mW)   Full (mW)   Idle       Half
============= =========== =========== =========== ========== ==========
U             0.77        10.06       12.79       6.0%       78.6%
V             0.74        8.14        12.57       5.9%       64.7%
W             0.66        7.50        12.40       5.3%       60.5%
X             0.63        7.02        12.16       5.2%       57.7%
AA            0.61        7.23        12.35       4.9%       58.5%
============= =========== =========== =========== ========== ==========

Full load fell with every change of the RTL (12.79 to 12.16 mW), so no change raised it; run AA's tree gives
12.35 mW. The 2.3 mW of the clock tree at
half load is now the largest share, most of it the unit-level trees and the root, which run in every cycle of a
pass whatever the mask. On the release layout the margin to the limit is 0.18 mW at half load.
