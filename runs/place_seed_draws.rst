Placement draws
===============

Runs F, H and I place one netlist (71,875 cells) from one floorplan and differ only in the global placer's random
seed. The flow's own run is F, with the placer's default seed.

===== ==== ========= ========== ======== ==========================================================
Run   Seed WNS (ps)  TNS (ps)   Failing  Worst register group
===== ==== ========= ========== ======== ==========================================================
F     --   -24.3     -200.4     25       ``u_matvec.sigma_real_low``
H     2    -49.3     -520.4     36       ``u_scalar.g_update_user[*].g_part[*].u_multiplier.partial_low``
I     3    -133.0    -2,258.7   77       ``u_scalar.rho_new``
===== ==== ========= ========== ======== ==========================================================

The spread comes from long wires inside the scalar unit, whose cells cover about 120 by 115 um in run F (5% to 95%
of their places), well past the channel between its macros. In run I the register ``u_scalar.square[16]`` lands
far from the adder tree of rho' that sums the eight users' squares, and the control registers
``u_scalar.right_shift`` and ``u_scalar.step`` reach all eight lanes' multipliers:

::

    Startpoint: u_scalar.square[16]$_DFF_P_
    Endpoint: u_scalar.rho_new[33]$_DFF_P_
       2   16.88  216.41  143.46  143.46 ^ u_scalar.square[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       1   28.17  167.01   92.18  299.00 ^ rebuffer7023/Y (INVx2_ASAP7_75t_SL)
                                -133.00   slack (VIOLATED)

Raising the placer's timing weights (``-timing_driven_net_weight_max 10``, ``-timing_driven_nets_percentage 20``)
left run I at -138 ps. A trial ``repair_timing -setup`` on run I's placement, outside the flow, closed it to
+24.2 ps in 13 s with 4,320 cells resized (2,203 of them to another threshold) and area from 17,472 to 17,509 um2,
so the misses are drive and wire, not logic depth. The placement stage keeps repair_design only, and timing
repair is left to the stage after the clock tree, where propagated clocks count.

The rho' sum over users and the broadcast of the step and shift controls are the links that a register at each
end would make independent of the draw. Hold, the clock tree and routing were not run.
