Scalar column position
======================

The residual and warm-start macros stand on the south edge with the scalar unit between them, and the two Gram
macros stand above them on the north edge with the lane array between them. Runs A to C moved this column pair
and nothing else, on one netlist (71,939 cells, 14,692 flops), so the figures compare directly. The share is the
left edge of the residual and Gram 0 macros, then of the warm-start and Gram 1 macros, over the core width.

===== ================ ============== ========= ========= ========
Run   Shares           Scalar channel WNS (ps)  TNS (ps)  Overflow
===== ================ ============== ========= ========= ========
A     0.48, 0.727      37 um          -3.1      -3.1      0.099
B     0.38, 0.60       31 um          -92.4     -418.8    0.100
C     0.42, 0.70       44 um          -22.7     -95.6     0.099
===== ================ ============== ========= ========= ========

In run B the Gram pair sits at the centre of the north edge, as the zone table first suggests, but the channel of
the scalar unit (39,000 cells, the largest) narrows to 31 um. Its control register ``step`` then reaches the
operand multiplexers through a buffer with 30 loads, and an OAI322xp33 behind it drives 6 fF with a slew of 246 ps:

::

    Startpoint: u_scalar.step[11]$_DFF_P_
    Endpoint: u_scalar.g_operand[2].operand_value[9]$_DFF_P_
      30   26.75   49.05   57.36  270.38 v load_slew6868/Y (BUFx6f_ASAP7_75t_L)
       1    6.15  246.18  125.28  395.66 ^ u_scalar._66148_/Y (OAI322xp33_ASAP7_75t_L)
                                -92.42   slack (VIOLATED)

Run C widens the scalar channel to 44 um and came out 20 ps behind run A. Run A keeps the Gram pair 27 um clear of
the keep-out and leaves 42 um east of the warm-start macro for the output unit, and it gave the best draw, so the
shares 0.48 and 0.727 stay in ``flow/settings.tcl``. The pair's centre then lies east of the die's centre, in the
centre-to-east zone that the scalar unit shares with the sequencer.

Seeds were not varied, so each figure is one draw, and a later netlist moved by up to 110 ps between draws
(``place_seed_draws.rst``). Neither difference lies outside that spread, and more draws are needed to rank the
positions. Hold, the clock tree and routing were not run.
