Runs
====

Each row is one run of the flow on the full RTL at LANES = 2. Setup is timed at the slow corner (SS, 0.63 V, 100 C)
and hold at both corners, in mode func, with 5% derates, 10% on the SRAMs and 28 ps of setup uncertainty. Up to
placement the clocks are ideal, wires are estimated from the placement and hold is not timed. After the tree the
clocks are propagated, and the wires are estimated from the placement (clock tree), from the global routes (global
route) or extracted (detailed route, ECO). Overflow is the global placer's final density overflow up to placement,
and the global router's overflow in tracks over the adjusted capacity after it. DRC is the router's own count. Area
is the design area after the stage's repair, macros included. Every figure that involves an SRAM rests on its
typical-only view and is an estimate.

===== ================================= =========== ========= ========== ===== ======== ===== =========== ======
Run   Change                            Stage       WNS (ps)  TNS (ps)   Hold  Overflow DRC   Area (um2)  Util
===== ================================= =========== ========= ========== ===== ======== ===== =========== ======
A     first full RTL, scalar column at  placement   -3.1      -3.1       --    0.099    --    17,480      55.4%
      0.48 and 0.727 of the core width
B     A with the columns at 0.38, 0.60  placement   -92.4     -418.8     --    0.100    --    17,429      55.3%
C     A with the columns at 0.42, 0.70  placement   -22.7     -95.6      --    0.099    --    17,461      55.4%
D     later RTL, macros on the M4       placement   -46.7     -325.5     --    0.100    --    17,488      55.2%
      track pitch, core margin 2.16 um
E     D, synthesis with 10% late        placement   -45.3     -198.0     --    0.099    --    17,422      55.0%
      derate
F     D, synthesis with no clock        placement   -24.3     -200.4     --    0.099    --    17,472      55.6%
      latency (adopted)
G     F and the 10% synthesis derate    placement   -91.1     -1,377.7   --    0.100    --    17,502      55.2%
H     F, global placement seed 2        placement   -49.3     -520.4     --    0.100    --    17,491      55.6%
I     F, global placement seed 3        placement   -133.0    -2,258.7   --    0.099    --    17,472      55.6%
J     F, tree with SRAMs on the nearest clock tree  +33.6     0.0        +8.7  --       --    19,306      60.9%
      leaf, hold margin 15 ps
K     J, scan chains reordered by clock clock tree  +26.8     0.0        +15.0 --       --    18,603      58.7%
      leaf
L     K, hold margin 5 ps               clock tree  +26.8     0.0        +6.1  --       --    18,196      57.4%
M     L, SRAMs aimed at their writers   clock tree  +22.7     0.0        +5.9  --       --    18,151      57.3%
N     M, adjustment 0.25 on M2 to M7    global      +22.5     0.0        +6.5  1,335    --    18,239      57%
                                        route
O     M, adjustments from N's map       global      +22.5     0.0        +5.9  113      --    18,253      57%
                                        route
P     O, upper layers eased further     global      +25.7     0.0        +5.8  136      --    18,239      57%
                                        route
Q     O, all layers eased               global      +23.3     0.0        +6.2  51       --    18,232      57%
                                        route
R     Q, macro grid stacks two cuts     global      +27.8     0.0        +5.6  9        --    18,074      57%
      tall, new floorplan and tree      route
S     R, M4 and M6 eased, M3 kept       detailed    +24.7     0.0        +5.1  2        0     18,073      57%
                                        route
T     S, ECO stage on its routed        ECO         +24.7     0.0        +5.6  2        0     18,100      57%
      layout
U     later RTL (14,808 flops), repair  clock tree  +28.4     0.0        +5.6  --       --    18,035      57%
      in shift mode too, 78 nm grid
      cuts, gates balanced to the mean
U                                       global      +23.6     0.0        +5.4  2        --    18,151      58%
                                        route
U                                       detailed    +28.4     0.0        +5.5  2        0     18,151      58%
                                        route
U     sign-off of U after its ECO stage sign-off    +40.5     0.0        +5.4  2        0     18,163      57.7%
V     RTL gated by user (73,886 cells), placement   -43.8     -505.4     --    --       --    17,608      56%
      fixed outline, root gates moved
V                                       clock tree  +25.1     0.0        +5.9  --       --    18,346      58%
V                                       global      +11.9     0.0        +7.9  2        --    18,492      59%
                                        route
V                                       ECO         +21.2     0.0        +7.5  2        0     18,508      59%
W     V with Gram rows of active users  placement   -105.4    -3,299.5   --    --       --    17,562      56%
      only, update inputs held, tree
      clusters of 30 within 60 um
W                                       clock tree  +27.9     0.0        +5.3  --       --    18,389      58%
W                                       global      +15.4     0.0        +6.2  1        --    18,484      59%
                                        route
W                                       ECO         +14.7     0.0        +6.3  1        0     18,512      59%
X     W with Gram words of active       ECO         +20.8     0.0        +6.9  2        0     18,466      59%
      entries, gated gain reciprocal,
      capture gates; clean rebuild
X     sign-off of X (fails rtl)         sign-off    +29.2     0.0        +6.7  2        0     18,328      58.6%
Y     X with gate enables named for     sign-off    +28.8     0.0        +7.1  --       0     18,424      58.9%
      the checks (fails port skew)
Z     Y with root-tree registers moved  sign-off    +29.8     0.0        +7.5  --       0     18,438      59.0%
      (fails clock slew at TT)
AA    Z with a buffer for each unit's   placement   -38.9     -141.2     --    --       --    17,572      56%
      moved registers; clean rebuild
AA                                      clock tree  +33.8     0.0        +5.9  --       --    18,477      59%
AA                                      global      +9.2      0.0        +5.2  2        --    18,556      59%
                                        route
AA                                      ECO         +21.2     0.0        +6.6  2        0     18,566      59%
AA    sign-off of AA (SIGNOFF PASS)     sign-off    +32.4     0.0        +6.5  2        0     18,429      59.0%
AB    AA with the stronger bench;       ECO         +21.2     0.0        +6.6  2        0     18,566      59%
      clean rebuild
AB    sign-off of AB (SIGNOFF PASS)     sign-off    +32.4     0.0        +6.5  2        0     18,429      59.0%
AC    RTL with a clock gate for each    placement   -79.4     -1,849.6   --    --       --    17,591      56%
      SRAM (73,475 cells)
AC                                      clock tree  +0.0      0.0        +5.6  --       --    18,683      59%
AC                                      global      -1.7      -1.7       +6.6  --       --    18,755      60%
                                        route
AC                                      ECO         -7.6      -7.6       +6.7  --       --    18,801      60%
AD    AC with each SRAM gate an ICGx4   clock tree  +26.1     0.0        +6.1  --       --    18,315      58%
      beside its macro's clock pin
AD                                      global      +25.7     0.0        +6.1  3        --    18,429      59%
                                        route
AD                                      detailed    +27.7     0.0        +6.0  3        0     18,429      59%
                                        route
AD                                      ECO         +27.7     0.0        +6.0  3        0     18,448      59%
AD    sign-off of AD (fails record,     sign-off    +38.3     0.0        +6.0  3        0     18,448      58.6%
      whose power is release 1.0's)
AE    AD's commit and the ICGx4 model;  ECO         +27.7     0.0        +6.0  3        0     18,448      59%
      clean rebuild, same DEF as AD
AE    sign-off of AE (SIGNOFF PASS)     sign-off    +38.3     0.0        +6.0  3        0     18,448      58.6%
AF    ECO eco1 (abort cause) on AE's    functional  +27.7     0.0        +6.0  --       0     18,452      59%
      layout, 24 cells                  ECO
AG    clean rebuild of release 1.1 (DEF sign-off    +38.3     0.0        +6.0  3        0     18,448      58.6%
      as AE) and sign-off (SIGNOFF
      PASS)
AG    ECO eco1 (DEF as AF) and its      sign-off    +38.3     0.0        +6.0  --       0     18,452      58.6%
      sign-off (SIGNOFF PASS)
AH    abort cause in the RTL, hold      sign-off    +24.6     0.0        +18.2 1        0     19,415      62%
      repair 20 ps (17 ps routed),
      BUFx2 hold cells
AI    AH with spare cells, hold repair  ECO         -15.8     -17.4      +18.5 1        0     19,628      62%
      18 ps before routing
AJ    AH with spare cells, clean        sign-off    +24.9     0.0        +18.5 1        0     19,720      62.6%
      rebuild (SIGNOFF PASS)
AK    AJ's spare checkpoint, delay      sign-off    +34.9     0.0        +18.0 1        0     19,148      60.8%
      cells for hold, routed ECO mends
      misses only
AL    clean rebuild (DEF as AK,         sign-off    +34.9     0.0        +18.0 1        0     19,148      60.8%
      SIGNOFF PASS), stream pins off
      release 1.2's places
AM    AL with release 1.2's stream      ECO         +7.1      0.0        +19.0 1        0     19,050      60%
      pins, stopped in sign-off
AN    AM with setup repair at 20 ps on  sign-off    +26.5     0.0        +17.8 1        0     19,051      60.5%
      the routed layout, release 2.0
      (SIGNOFF PASS)
AO    eco2 on AN's layout: 54 spare     sign-off    +26.5     0.0        +17.8 --       0     19,051      60.5%
      cells, new wires on M2 to M6
      (equivalence undecided)
AP    AO's equivalence at three times   sign-off    --        --         --    --       --    --          --
      the time (547 undecided)
AQ    eco2 with M6 held: 64 cells, 144  sign-off    +26.5     0.0        +17.8 --       0     19,051      60.5%
      nets, relays (equivalence
      undecided)
AR    AQ against a synthesis with       sign-off    --        --         --    --       --    --          --
      release 2.0's choices (165
      undecided)
AS    AR at eight times the time (165   sign-off    --        --         --    --       --    --          --
      undecided)
AT    clean rebuild of release 2.0 and  sign-off    +26.5     0.0        +17.8 --       0     19,051      60.5%
      eco2 (2.0 SIGNOFF PASS, 2.1
      SIGNOFF OPEN on equivalence)
AU    the sources with the header mask, ECO         +20.1     0.0        +18.2 9        0     19,007      60%
      release 2.0's flow (not judged
      by sign-off)
AV    synthesis by unit, port registers sign-off    +26.8     0.0        +17.9 9        0     19,132      61%
      aligned on the routed layout       (timing)
AW    AV with the chain order against   sign-off    +27.7     0.0        +10.4 3        0     18,451      59%
      the clock arrival, hold aims 12   (timing)
      and 11 ps
AX    hold margin 6 ps, crosstalk       sign-off    +33.8     0.0        +7.4  3        0     18,485      59%
      repair on the layout tool's       (timing)
      extraction (crosstalk check
      fails)
AY    AX with every clock net at twice  sign-off    +29.7     0.0        +7.7  3        0     18,477      59%
      the spacing                       (timing)
AZ    AY with the ECO stage on          sign-off    +4.5      0.0        +7.7  3        0     18,606      59%
      sign-off's extraction             (timing)
AZ2   AZ with the crosstalk cells kept  sign-off    +25.2     0.0        +7.7  3        0     18,606      59%
      off paths under 27 ps of setup    (timing)
BA    AZ2 with routed setup repair at   sign-off    +25.9     0.0        +7.7  3        0     18,606      59%
      28 ps, clean rebuild of commit
      67e9cb1, release 3.0 (SIGNOFF
      PASS)
BB    BA's layout with the RTL's        sign-off    +25.9     0.0        +7.7  3        0     18,606      59%
      checks disarmed in scan shift,
      the open keep-out in the
      abstract and the sign-off SPEF,
      clean rebuild of commit
      b91103f, release 3.1 (SIGNOFF
      PASS)
===== ================================= =========== ========= ========== ===== ======== ===== =========== ======

Util is the placer's figure after repair, taps and port buffers included, and after the tree also the tree and hold
buffers. The sign-off row gives sign-off's own figures (setup at SS and hold at FF over both modes on its own
extraction, the count of its routing check and its utilisation_pct) beside the ECO stage's area. Runs AH and AK
were judged by sign-off's parasitics and slack checks alone, so their DRC is the router's count, AH's Util is the
placer's figure, and AK's is AL's, whose DEF is the same. Runs AO to AT are eco2's on AN's layout; AP, AR and AS ran
sign-off's equivalence check alone, and AO and AQ give sign-off's figures, with the area and utilization of AN,
whose cells they keep. Run AM's row gives the flow's own figures. By the plan's definition (flops at the scan flop's area, before taps and repair) each floorplan started at
53.8% to 54.2%.

Records:

* ``place_macro_columns.rst``: runs A to C, the place of the scalar unit's column.
* ``place_synthesis_clock.rst``: runs D to G, how synthesis sees the port budgets.
* ``place_seed_draws.rst``: runs F, H and I, how far one netlist moves between placement draws.
* ``cts_hold_buffers.rst``: runs J to M, SRAM clock pins, scan order and the hold margin at the clock tree.
* ``route_macro_grid.rst``: runs N to S, layer adjustments and the macro grid at global route.
* ``signoff_first_layout.rst``: runs T and U, the first two whole sign-off runs, of which U passed.
* ``power_half_load.rst``: runs V to X and the tree builds on V's placement, the half-load power of the gating
  by user.
* ``signoff_gating_layout.rst``: runs X to AA, the clean rebuilds of the gated layout, of which AA passed.
* ``views_trial.rst``: the hand-off views of the release layout and their trial as an integrator would take them.
* ``review_draws.rst``: review draws of DRC windows and mutants on run AA, and the stronger bench of run AB.
* ``power_sram_gates.rst``: runs AC to AE, the SRAM clock gates of release 1.1 and their power.
* ``eco1.rst``: runs AF and AG, the functional ECO of release 1.2 on release 1.1's layout, and its sign-off.
* ``revision_2_0.rst``: runs AH to AN, release 2.0 with the abort cause in the RTL, spare cells and the hold margin.
* ``eco2.rst``: runs AO to AT, the metal-only ECO of release 2.1 on release 2.0's layout, and its sign-off.
* ``sources_header_mask.rst``: run AU, the header mask carried in the sources, with the bench, coverage and mutants.
* ``revision_3_0.rst``: runs AV to BA, release 3.0 with synthesis by unit, the derived hold margin and its crosstalk
  repair, and the port registers aligned on the routed layout.
* ``release_3_1.rst``: run BB, release 3.0's layout with the gating checks disarmed in scan shift, LANES fixed at
  two, the keep-out open in the abstract and the SPEF that sign-off times delivered.

