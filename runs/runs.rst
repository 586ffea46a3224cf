Runs
====

Each row is one run of the flow on the full RTL at LANES = 2. Timing is at the slow corner (SS, 0.63 V, 100 C)
in mode func, with ideal clocks, 5% derates, 10% on the SRAMs and 28 ps of setup uncertainty, on wires estimated
from the placement. Hold is not timed before the clock tree, and nothing is routed yet, so the DRC count is empty.
Overflow is the global placer's final density overflow. Area is the design area after placement repair, macros
included. Every figure that involves an SRAM rests on its typical-only view and is an estimate.

===== ================================= =========== ========= ========== ==== ======== ===== =========== ======
Run   Change                            Stage       WNS (ps)  TNS (ps)   Hold Overflow DRC   Area (um2)  Util
===== ================================= =========== ========= ========== ==== ======== ===== =========== ======
A     first full RTL, scalar column at  placement   -3.1      -3.1       --   0.099    --    17,480      55.4%
      0.48 and 0.727 of the core width
B     A with the columns at 0.38, 0.60  placement   -92.4     -418.8     --   0.100    --    17,429      55.3%
C     A with the columns at 0.42, 0.70  placement   -22.7     -95.6      --   0.099    --    17,461      55.4%
D     later RTL, macros on the M4       placement   -46.7     -325.5     --   0.100    --    17,488      55.2%
      track pitch, core margin 2.16 um
E     D, synthesis with 10% late        placement   -45.3     -198.0     --   0.099    --    17,422      55.0%
      derate
F     D, synthesis with no clock        placement   -24.3     -200.4     --   0.099    --    17,472      55.6%
      latency (adopted)
G     F and the 10% synthesis derate    placement   -91.1     -1,377.7   --   0.100    --    17,502      55.2%
H     F, global placement seed 2        placement   -49.3     -520.4     --   0.100    --    17,491      55.6%
I     F, global placement seed 3        placement   -133.0    -2,258.7   --   0.099    --    17,472      55.6%
===== ================================= =========== ========= ========== ==== ======== ===== =========== ======

Util is the placer's figure after repair, taps and port buffers included. By the plan's definition (flops at the
scan flop's area, before taps and repair) each floorplan started at 53.8% to 54.2%.

Records:

* ``place_macro_columns.rst``: runs A to C, the place of the scalar unit's column.
* ``place_synthesis_clock.rst``: runs D to G, how synthesis sees the port budgets.
* ``place_seed_draws.rst``: runs F, H and I, how far one netlist moves between placement draws.
