Clock tree and hold buffers
===========================

Runs J to M build the clock tree on one placement (run F's netlist and floorplan) and differ in how the SRAM clock
pins are joined to the tree, in the order of the scan chains and in the hold margin. Each run repairs setup and then
hold at both corners on wires estimated from the placement. The tree itself is the same in every run: 14,740
sinks, 1,343 LVT buffers, latency 326 to 348 ps at the slow corner and 22 ps of skew by the tree builder's own
count.

===== ==================================== =========== =========== ========== ========== ===========
Run   Change                               Hold ends   Hold        WNS (ps)   Hold (ps)  Area (um2)
                                           repaired    buffers
===== ==================================== =========== =========== ========== ========== ===========
J     SRAM on the nearest leaf, margin 15  13,319      16,445      +33.6      +8.7       19,306
K     J, chains reordered by clock leaf,   8,281       9,570       +26.8      +15.0      18,603
      SRAM aimed at the registers' mean
L     K, hold margin 5 ps                  1,373       4,055       +26.8      +6.1       18,196
M     L, SRAM aimed at its own writers at  1,223       3,458       +22.7      +5.9       18,151
      the fast corner
===== ==================================== =========== =========== ========== ========== ===========

In run J, 10,983 of the 13,325 ends under the margin were scan inputs. The chains were stitched by place before the
tree, so most neighbours in a chain hang on different clock gates and leaves, up to 80 ps apart:

::

    Startpoint: u_scalar.update_mantissa[9]$_DFF_P_
    Endpoint: u_warm_ram.read_pending$_SDFF_PP0_
      12.69  150.96 ^ u_scalar.u_operand_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
       0.49  208.56 v u_warm_ram.read_pending$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
      16.80  244.77 ^ clkbuf_leaf_12_clk/Y (BUFx4_ASAP7_75t_L)
                                -45.32   slack (VIOLATED)

The clock tree stage now reorders each chain leaf by leaf, keeping its flops and taking the leaves in the order in
which the stitch first met them. Each chain of about 1,840 flops then visits 112 to 256 leaves, each once. After
that the scan inputs had a median hold slack of 13.4 ps and only 256 below zero, so the remaining buffers came from
the margin of 15 ps. Run L lowers it to 5 ps, which the routed extraction later confirmed (hold +5.1 ps before the
ECO stage).

The SRAMs need 50 ps of hold at their inputs. Hung on the nearest leaf, an SRAM was clocked 68 ps after the
registers that write it, and its 128 data inputs missed hold by up to 83 ps. Aimed 60 ps before the registers'
mean at the slow corner, the write-data registers (behind two gates, 181 ps at the fast corner) still came 28 ps
before the SRAM clock, because buffers and gates scale differently between the corners. Run M aims each SRAM pin
25 ps before the earliest register that writes it, measured at the fast corner, on the tree net of its own clock
with the best sum of timing error and distance. The write data then holds with no buffers on most bits, and the
SRAM outputs keep most of the cycle.

Port registers lie 6 ps before to 25 ps after the sampled mean at the slow corner (3 ps before to 14 ps after at
the fast one), inside the 30 ps of the specification. Setup repair after the tree removed a miss of 262 ps on the
gating checks of the distributed reset, which reaches the unit gates 249 ps before the last register. Sign-off's
extracted timing was not run on these four trees, only on run S.
