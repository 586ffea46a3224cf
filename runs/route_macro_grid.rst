Global route over the macro columns
===================================

Runs N to Q route run M's tree globally and differ only in the layer adjustments. Runs R and S follow a change of
the macro power grid, with the floorplan, placement and tree built again. Overflow is counted against the adjusted
capacity after repair and the incremental route.

===== =============================================== ========== =========== ========= ========== ===========
Run   Adjustments M2 to M7, or change                 Overflow   Wire (um)   WNS (ps)  Hold (ps)  Area (um2)
===== =============================================== ========== =========== ========= ========== ===========
N     0.25 on every layer                             1,335      813,621     +22.5     +6.5       18,239
O     0.30 0.25 0.20 0.20 0.10 0.10                   113        809,447     +22.5     +5.9       18,253
P     0.30 0.25 0.15 0.15 0.05 0.05                   136        808,770     +25.7     +5.8       18,239
Q     0.15 0.15 0.10 0.10 0.05 0.05                   51         806,905     +23.3     +6.2       18,232
R     Q, macro stacks from M5 to M8 two cuts tall     9          763,474     +27.8     +5.6       18,074
S     R, 0.15 0.20 0.05 0.15 0.00 0.10                2          763,800     +24.7     +5.6       18,073
===== =============================================== ========== =========== ========= ========== ===========

In run N, 1,077 of the 1,335 tracks of overflow were on M6, over and beside the residual macro (x 107 to 124 um),
where the router reported the tightest spot:

::

    [INFO GRT-9011] Tightest area (112.9, 77.5) (115.1, 79.8) um: 120% of what detailed routing can fill
    violation type: Horizontal congestion
        comment: capacity:1 usage:2 congestion:1
        bbox = (114.0000, 80.9400) - (114.5700, 81.5100) on Layer -

The macros block M1 to M4, so M6 is the only horizontal layer across a macro column. M6 had a capacity of 1 to 3
tracks in some gcells over the macro, whatever its adjustment (runs P and Q leave its resources unchanged). The
macro grid joins its M5 straps to each M8 strap with a stack as tall as the strap (1.6 um), which closes about 25
M6 tracks under each of the two M8 straps in every 8.64 um. Run R limits these stacks to two rows of cuts. M6
capacity rose from 747,619 to 757,310 and the overflow fell from 51 to 9 tracks. The wire fell from 806,905 to
763,474 um, partly because the changed grid also gave a new placement, so that figure does not isolate the stacks.

The map of run R showed the rest on M4 and M6 at the residual macro's pin edge, and none on the vertical layers.
Run S takes the adjustment of the horizontal layers M4 and M6 down, where the demand is 22% to 26% of the capacity,
and keeps M3 at 0.20 for pin access. Two tracks remain over the adjusted capacity (one on M2 and one on M4, at the
residual macro's pin edge, x 120.8 to 123.1 um), both with free tracks. Detailed routing of run S ended with no
violations, and its extracted timing gave setup +24.7 ps and hold +5.1 ps.

Not done: a keep-out strip along each macro's pin edge, which might remove the last two tracks.
