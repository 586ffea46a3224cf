SRAM clock gates (runs AC to AE)
================================

Release 1.0 (run AB) met the specification's standard-cell power limits, but its power report showed that the six
SRAM macros drew 15.07 of the block's 15.67 mW in the bench's idle window, and 17.93 of 30.28 mW under full load.
Both macro views charge 1.345 pJ to the clock pin on every edge, with or without ``ce_in``, and five of the six clock
pins hung on the ungated register tree. Release 1.1 clocks each macro through a gate of its own in its wrapper,
enabled by the macro's chip enable (review rows M1 to M6), and the power check now judges whole-block power as well.

Checks of the change
--------------------

The wrappers' assertions and the lanes' restored checks were each seen to fail in the bench on a copy of the RTL
with one fault, and to pass on the RTL as committed:

::

    gate enabled by chip enable a cycle late (256x128 wrappers, before the second assertion was added)
    %Error: cgeq_sram_256x128.sv:72: Assertion failed in cgeq_tb.dut.u_warm_ram: an access reached the macro while its clock gate was closed
    gate held open by its test enable (128x64 wrappers)
    %Error: cgeq_sram_128x64.sv:75: Assertion failed in cgeq_tb.dut.u_gram_ram0: the macro was clocked in a cycle without an access
    lane operand registers on the ungated clock
    %Error: cgeq_lane.sv:130: Assertion failed in cgeq_tb.dut.u_matvec.g_lane[1].u_lane: an operand register changed while its gate was closed

Gate cell and place (runs AC and AD)
------------------------------------

Run AC took the new RTL through the unchanged flow, with the SRAM gates' clock pins taken off the tree while it was
built and then hung ahead of the macros' writers. The wrapper's ICGx1 cells stood where global placement left them,
2.5 to 47.5 um from the macro pins, and took 63 to 95 ps at the fast corner from their clock pin to the macro's. The
residual macro's gate found no net early enough on the scalar unit's tree and kept a lead of only 7.1 ps, and five
gate outputs broke the slew limit::

    u_warm_ram.u_macro_gate.u_icg/GCLK    320.00  418.59  -98.59 (VIOLATED)
    u_scalar.u_residual_ram.u_macro_gate.u_icg/GCLK  320.00  380.62  -60.62 (VIOLATED)
    u_prior.u_prior_ram.u_macro_gate.u_icg/GCLK  320.00  346.03  -26.03 (VIOLATED)
    u_gram_ram0.u_macro_gate.u_icg/GCLK   320.00  341.61  -21.61 (VIOLATED)
    u_gram_ram1.u_macro_gate.u_icg/GCLK   320.00  327.63   -7.63 (VIOLATED)

The ECO stage ended at -7.6 ps, on a path of the scalar unit's step register to a solution register that carried
five hold buffers. Run AD changed only the clock-tree stage: before the tree each SRAM gate becomes an ICGx4 and is
placed beside its macro's clock pin. The gates then took 25 to 29 ps, and each macro pin led its earliest writer by
19.7 to 38.2 ps at the fast corner (aim 25 ps, on the nearest of the tree's discrete arrivals). The slew
violations were gone, and the ECO stage ended at +27.7 ps and +6.0 ps of hold in the flow's own timing.

Run AE is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 6549b11. Its flow rebuilt a DEF
byte for byte equal to run AD's.

Power
-----

The power check of run AC, before it judged whole-block power, gave its macro figure apart: 0.77 / 2.26 / 4.40 mW
idle, at half load and at full load, which puts whole-block idle at 8.6% and half load at 55.9% of full load. No
second attempt was needed for either target. The check's whole-block version on run AE's layout (the same figures
came from run AD's):

==================================== ================================ ================================
Part (mW)                            Run AB: idle, half, full         Run AE: idle, half, full
==================================== ================================ ================================
Matrix-vector array                  0.033, 1.613, 4.453              0.031, 1.610, 4.447
Scalar and update unit               0.119, 1.425, 2.226              0.114, 1.441, 2.246
Output unit                          0.020, 0.365, 0.453              0.019, 0.357, 0.443
Prior unit                           0.029, 0.395, 0.407              0.029, 0.394, 0.405
Ingress                              0.013, 0.144, 0.144              0.013, 0.144, 0.144
Sequencer                            0.001, 0.088, 0.088              0.001, 0.088, 0.088
Clock tree                           0.317, 2.431, 3.102              0.369, 2.232, 2.840
Hold and repair buffers              0.043, 0.616, 1.143              0.044, 0.618, 1.208
Everything else                      0.030, 0.151, 0.334              0.033, 0.168, 0.353
Standard cells                       0.605, 7.228, 12.351             0.652, 7.052, 12.174
Gram 0                               2.988, 2.989, 2.988              0.129, 0.501, 1.571
Gram 1                               2.988, 2.989, 2.988              0.129, 0.501, 1.572
Matched filter                       2.988, 2.988, 2.988              0.129, 0.209, 0.209
Priors                               2.988, 2.988, 2.988              0.129, 0.209, 0.209
Warm start                           2.988, 2.988, 2.988              0.129, 0.229, 0.229
Residual                             0.129, 2.991, 2.991              0.129, 0.609, 0.609
SRAM macros                          15.067, 17.934, 17.930           0.773, 2.258, 4.398
Whole block                          15.672, 25.161, 30.281           1.425, 9.309, 16.572
==================================== ================================ ================================

================================== ============ ============ =====================
Figure                             Run AB       Run AE       Target
================================== ============ ============ =====================
Whole block, idle                  51.8%        8.6%         at most 15% of full
Whole block, half load             83.1%        56.2%        at most 60% of full
Standard cells, idle               4.9%         5.4%         at most 15% of full
Standard cells, half load          58.5%        57.9%        at most 60% of full
Standard cells, full load          12.35 mW     12.17 mW     at most 12.60 mW
================================== ============ ============ =====================

Each idle macro now draws only its leakage, 0.129 mW. Over the 27,648 cycles of a load window the chip enables
were high in 13,952 cycles of each Gram macro at full load and 3,584 at half load (the reads follow the mask), and
in 4,608 cycles of the residual macro, 960 of the warm-start macro and 768 of each of the matched-filter and priors
macros at either load. Each clock toggled exactly twice for each of those cycles. The accesses that don't follow
the mask are 0.26 of a cycle, as the specification's count gave, and they leave half load 3.8 points under its
target. Standard-cell full load fell 0.18 mW, mostly in the clock tree, which no longer carries five macro pins
on its root nets.

All SRAM and whole-block figures are estimates, because the macros have only typical views. The timer takes no
activity for the macros' read-data outputs, so their internal power and the switching of the read-data nets are
left out of every SRAM figure (about 0.55 mW at full load on run AB's layout, from the traced toggles and the
Liberty's energy for each toggle).

Timing of the gates
-------------------

The flow's timing of run AE's ECO database (extracted, 5% derates) gives each gate's enable and each macro's chip
enable these slacks:

================= ================ ================ ================ ================
Macro             Gate enable, SS  ce_in, SS        Gate enable, FF  ce_in, FF
                  setup (ps)       setup (ps)       hold (ps)        hold (ps)
================= ================ ================ ================ ================
Gram 0            292.3            245.0            149.8            90.7
Gram 1            330.8            300.0            131.6            72.1
Matched filter    555.3            545.4            111.0            45.6
Priors            533.2            575.9            117.5            35.7
Warm start        284.4            268.4            184.0            123.3
Residual          272.3            315.7            158.7            74.7
================= ================ ================ ================ ================

The gate's enable has less setup slack than ``ce_in`` on two macros and more on four, because the macro's own
setup time (50 ps in its view) is about as long as the gate's setup time and delay together. It has more hold slack on all six. The tightest macro input for hold is bit 0 of the matched-filter
macro's write data at +18.6 ps, behind a lead of 29.4 ps.

Sign-off
--------

The whole sign-off of run AD failed only its record check, whose power figure was still release 1.0's (22.42 mW
against 36.15 mW recorded); every other check passed. Run AE, with ``--record``, gave::

    PASS  bench        15 of 15 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 428 s
    PASS  lvs          7 of 7 items passed, 728 s
    PASS  gatesim      24 of 24 items passed, 1001 s
    PASS  power        3 of 3 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 1352 s
    PASS  ir           2 of 2 items passed, 1398 s
    PASS  rtl          7 of 7 items passed, 1543 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cgeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of run AE's report equals run AD's, the RTL simulation's run time aside. Beside release 1.0 (run AB),
setup at SS rose from +32.4 to +38.3 ps and hold at FF fell from +6.5 to +6.0 ps, so neither lost more than 5 ps.
Static drop fell from 1.20% to 0.91%, and sign-off's workload power at TT from 36.15 to 22.42 mW. The worst paths of
the final layout in each mode, from sign-off's reports:

::

    setup, func, SS
    Startpoint: u_scalar.step[5]$_DFF_P_
    Endpoint: u_scalar.g_update_user[5].g_part[1].u_multiplier.partial_low[18]$_DFF_P_
                        0.0116    0.0001    0.3567 ^ u_scalar.step[5]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
                        0.0369    0.0001    1.1577 ^ u_scalar.g_update_user[5].g_part[1].u_multiplier.partial_low[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                        0.0172    0.0016    1.2317 ^ u_scalar.g_update_user[5].g_part[1].u_multiplier.partial_low[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0280    1.2037   clock uncertainty
                                  0.0223    1.2260   clock reconvergence pessimism
                                 -0.0300    1.1960   library setup time
                                            0.0383   slack (MET)

    setup, shift, SS
    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_prior.u_unit_gate.u_icg
         1    8.7240    0.0339    0.0144    3.3589 ^ scan_en (in)
                        0.1413    0.0342    4.6750 ^ u_prior.u_unit_gate.u_icg/SE (ICGx1_ASAP7_75t_L)
                        0.0242    0.0045   10.1097 ^ u_prior.u_unit_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
                                 -0.0598   10.0219   library setup time
                                            5.3469   slack (MET)

    hold, func and shift, FF
    Startpoint: u_output.u_reciprocal.error_4[13]$_DFF_P_
    Endpoint: u_output.u_reciprocal.error_4[15]$_DFF_P_
                        0.0129    0.0012    0.1683 ^ u_output.u_reciprocal.error_4[13]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
                        0.0116    0.0002    0.1924 v u_output.u_reciprocal.error_4[15]$_DFF_P_/SI (SDFHx2_ASAP7_75t_SL)
                        0.0142    0.0015    0.1993 ^ u_output.u_reciprocal.error_4[15]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
                                  0.0100    0.2093   clock uncertainty
                                 -0.0306    0.1787   clock reconvergence pessimism
                                  0.0076    0.1864   library hold time
                                            0.0060   slack (MET)

The worst setup path in functional mode runs from the scalar unit's step decode into an update multiplier. In
shift mode it is ``scan_en`` at its 30% input budget into a unit gate's test enable. The worst hold path is
the same scan shift step in both modes, between two neighbours of one chain under the output unit's reciprocal.

What was not checked
--------------------

The SRAM figures leave out the read-data outputs, as above, and rest on typical-only views. DRC was judged on
sign-off's 69 of 345 windows and four more draws of 69 (review_draws.rst), which can repeat windows. The mutant
review draws, run again on this RTL, all pass, and the one new survivor has a reason from reading the RTL. The gate enables' slacks above come from the flow's timing,
not from sign-off's.
