Clock latency in synthesis
==========================

The port budgets count from the registers' mean clock arrival (``at_mean_arrival``), which before the tree is
the ideal edge. Synthesis, with no latency given, counts port delays from the clock's source instead, so it took
every output path to lose the tree's depth. On run D it reported the clock missed on an output and gave up the
spare time of the rest:

::

    [FLOW-040] 71963 cells, 14736 of them registers, area 15674.6; the clock of 941 ps is missed by 2 ps
    [FLOW-046] the latest path runs from u_output/dmap_tdata[9]$_DFF_P_/QN to dmap_tdata[9]

``tools/synth.tcl`` now gives the clock a latency of 0 after reading the constraints. Synthesis then met the clock
with 1 ps to spare by its own estimate, and its latest path moved into the scalar unit. Runs D to G used one RTL.

===== ==================================== ======== ========= ========== ====
Run   Synthesis                            Cells    WNS (ps)  TNS (ps)   SLVT
===== ==================================== ======== ========= ========== ====
D     as read                              71,963   -46.7     -325.5     --
E     10% late derate added                72,130   -45.3     -198.0     22.7%
F     latency 0                            71,869   -24.3     -200.4     18.3%
G     latency 0 and 10% late derate        72,903   -91.1     -1,377.7   24.6%
===== ==================================== ======== ========= ========== ====

Run G shows how far one draw can move. Its worst path starts at an operand register of the scalar unit's update
multipliers whose x1 output drives 12 fF, with a slew of 161 ps, through a chain of inverters that global
placement added. No timing repair runs at placement, so such a register keeps its size until the stage after the
clock tree. The extra derate was therefore left out and run F was kept. Runs H and I (``place_seed_draws.rst``)
show that one netlist moves by 25 to 110 ps between placement draws, so these single draws do not rank the
settings. The latency of 0 stays because it states the budgets as sign-off reads them.

Run F's worst endpoints by register group, from ``place.endpoints.rpt`` (25 of 75,743 endpoints fail):

======= ======= =================================================================================
WNS     Failing Register group
======= ======= =================================================================================
-24.3   2       ``u_matvec.sigma_real_low``, low half of a sigma term's product
-22.6   2       ``u_matvec.sigma_imaginary_low``
-21.2   8       ``u_scalar.g_update_user[*].g_part[*].u_multiplier.partial_low``
-15.7   2       ``u_prior.s2_partial_low``
-8.8    6       ``u_scalar.g_update_user[*].g_part[*].u_multiplier.partial_high``
-7.7    2       ``u_scalar.u_reciprocal.low_5``
-6.9    1       ``u_output.m1_partial_high``
-1.9    2       ``u_output.m1_partial_low``
======= ======= =================================================================================

Each is one half of a 16-bit product and its carry chain in a single cycle, started by a register with a fan-out of
13 to 30. Hold, the clock tree and routing were not run.
