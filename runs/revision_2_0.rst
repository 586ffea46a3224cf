Release 2.0: abort cause in the RTL, spare cells and hold margin (runs AH to AN)
================================================================================

Release 2.0 is a new base-layer revision. The abort cause of release 1.2 is now in ``rtl/``, the layout is built
anew from it, 63 groups of spare cells stand over the standard-cell area, and hold at FF has a margin of at least
+15 ps for flat timing at the cluster, while the outline, pins, pin order, keep-out, SRAM places and supply grid
stay those of release 1.2. Runs AH, AI and AK are trials in the working tree, and AJ, AL, AM and AN are ``make
signoff SIGNOFF_FLAGS=--record`` on clean checkouts. Run AN, of commit 06474f5, is the release run.

===== ============================================== =========== ========= ========== ========= ============ ======
Run   Change                                         Stage       WNS (ps)  TNS (ps)   Hold (ps) Hold cells   Area
                                                                                                (um2)        (um2)
===== ============================================== =========== ========= ========== ========= ============ ======
AG    release 1.1's flow (for comparison)            sign-off    +38.3     0.0        +6.0      5,047        18,448
                                                                                                (415.6)
AH    folded RTL, hold repair 20 ps before routing   sign-off    +24.6     0.0        +18.2     17,790       19,415
      and 17 ps on the routed layout, BUFx2 hold                                                (1,396.9)
      cells, no spare cells
AI    AH with spare cells, hold repair 18 ps before  ECO         -15.8     -17.4      +18.5     --           19,628
      routing
AJ    AH with spare cells (commit 2f3602a),          sign-off    +24.9     0.0        +18.5     19,075       19,720
      SIGNOFF PASS                                                                              (1,494.4)
AK    AJ's spare-cell checkpoint, delay cells for    sign-off    +34.9     0.0        +18.0     14,716       19,148
      hold, routed ECO mends misses only                                                        (903.9)
AL    clean rebuild of commit 0f042cb (DEF as AK),   sign-off    +34.9     0.0        +18.0     14,716       19,148
      SIGNOFF PASS, but 200 stream pins off release                                             (903.9)
      1.2's places
AM    AL with the stream pins from release 1.2's     ECO         +7.1      0.0        +19.0     --           19,050
      list (commit 2715c3e), stopped in sign-off
AN    AM with setup repair at 20 ps on the routed    sign-off    +26.5     0.0        +17.8     14,245       19,051
      layout (commit 06474f5), SIGNOFF PASS with                                                (873.1)
      the frozen floorplan
===== ============================================== =========== ========= ========== ========= ============ ======

WNS is setup at SS and hold is at FF, both over both modes, on sign-off's own extraction (AH and AK by
``signoff run --only parasitics,slack``). Runs AI and AM give the flow's own figures after the ECO stage, since
they were not judged further. Hold cells are the cells named ``hold*`` in the final DEF. Area is the flow's design
area after the ECO stage, macros included. Every run routed with one track of global-route overflow on one gcell
edge and no violation in the detailed router's count.

Pins
----

Run AL signed off, but its stream pins were not release 1.2's: the pin placer follows the netlist, and 200 of the
201 stream pins stood elsewhere on their edges. Release 2.0 must keep release 1.2's pins and their order, so the
floorplan now places each stream pin from ``flow/pin_places.txt``, written by ``scripts/pin_places.py`` from
release 1.1's routed DEF, and sign-off's ``[frozen]`` table compares the layout with release 1.2's die, rows, SRAMs
and pins (``signoff/release_1_2_floorplan.def``, written by ``scripts/frozen_start.py`` from run AG's DEF). On run
AN:

::

    frozen ports 0 changes
    frozen outline 0 changes
    frozen pins 0 changes
    frozen pin_order 0 changes
    frozen placement 0 changes

The keep-out and the supply grid are built by the same scripts and settings as in release 1.2. The DEF's special
nets of run AN equal those of run AG line for line, and the floorplan check passed.

With the pins back at their places the placement changed, and run AM's routed layout had setup at +7.1 ps on the
flow's figure, on a path of the output unit's reciprocal. Setup repair in the ECO stage now aims at 20 ps on the
routed layout. On AM's routed checkpoint it resized 18 cells and added one hold cell, and run AN, which rebuilt
the same layout, reads +20.5 ps in the flow and +26.5 ps in sign-off.

Spare cells as built
--------------------

The stage cut the core into 11 x 7 tiles of 19.86 x 20.60 um (every point of a free core within 20.2 um of a
tile's centre). 14 tile centres moved into a neighbour's place around the macros and were dropped, and no group
had to be added, so 63 groups stand on the layout, 1,701 cells in all (23 spare cells and 4 tie cells each).
The spare-cell check on run AN's final DEF:

::

    pass  groups         63 groups of 27 cells (23 from spare_mix, 4 ties for 59 inputs); faults 0
    pass  area           1701 spare cells 206.7 um2 of 95121 cells 12573.0 um2, 1.64% (limits 1% to 3%)
    pass  ties           3717 inputs on their group's tie nets, at most 16 loads on a tie (limit 16); faults 0
    pass  open_outputs   1449 outputs, 0 with a load
    pass  isolation      252 spare nets, 0 shared with the design; chains of 1857 1857 1855 1855 1855 1855 1855 1855 flops hold 0 spare cells; 0 chains not traced to their scan_out
    pass  fixed          1701 of 1701 fixed, 0 not
    pass  clear          63 group boxes against 8 blocked areas and the core less 5.0 um; faults 0
    pass  coverage       93420 cells, farthest u_matvec._14657_ at 23.52 um from a group centre (reach 30.0 um)

.. image:: spare_cells.png

The picture marks each spare cell in red over the placed cells (grey) and the SRAMs (green).

Sign-off's structure check passed with the spare cells unlisted, and a trial entry for ``spare_*`` under
``[[allow]]`` (what = constant_output) failed it with "1 [[allow]] names that match no finding", so the
configuration lists none. Equivalence, gate-level simulation, LVS and DRC passed with them in runs AJ, AL and AN.

Worked mapping of eco1
~~~~~~~~~~~~~~~~~~~~~~

``make spare-mapping`` with release 1.2's ECO layout (run AG's ``build/eco1/final.def``) and run AN's final DEF
gave 23 of eco1's 24 cells a spare cell of their kind within 40 um of the existing cells they join, and missed
one:

::

    mapping: 24 ECO cells, 1701 spare cells
    ECO cell                                         master               spare cell                 reach (um)
    eco1_cause_select0                               AOI22x1_ASAP7_75t_L  spare_g33_aoi22x1_1               7.4
    eco1_cause_select1                               AOI22x1_ASAP7_75t_L  spare_g24_aoi22x1_2              19.8
    eco1_entry58                                     AO31x2_ASAP7_75t_L   spare_g38_ao31x2_0               29.4
    eco1_pending0                                    INVx1_ASAP7_75t_L    spare_g24_invx1_2                11.2
    eco1_ready                                       OA31x2_ASAP7_75t_L   spare_g39_oa31x2_0                9.8
    eco1_slot0_abort_n                               AO22x1_ASAP7_75t_L   spare_g33_ao22x1_0               16.5
    eco1_slot0_hold                                  NAND2x1_ASAP7_75t_L  spare_g24_nand2x1_1              12.0
    eco1_slot0_load                                  INVx1_ASAP7_75t_L    spare_g33_invx1_2                12.9
    eco1_slot0_next0                                 AOI22x1_ASAP7_75t_L  spare_g25_aoi22x1_2              27.4
    eco1_slot0_next1                                 AOI22x1_ASAP7_75t_L  spare_g33_aoi22x1_0              10.6
    eco1_slot0_state0                                INVx1_ASAP7_75t_L    spare_g24_invx1_1                10.7
    eco1_slot0_state1                                INVx1_ASAP7_75t_L    spare_g24_invx1_0                11.2
    eco1_slot1_abort_n                               AO22x1_ASAP7_75t_L   spare_g24_ao22x1_0               13.6
    eco1_slot1_hold                                  NAND2x1_ASAP7_75t_L  spare_g24_nand2x1_0              11.6
    eco1_slot1_load                                  INVx1_ASAP7_75t_L    spare_g33_invx1_0                13.0
    eco1_slot1_next0                                 AOI22x1_ASAP7_75t_L  spare_g25_aoi22x1_0              28.5
    eco1_slot1_next1                                 AOI22x1_ASAP7_75t_L  spare_g33_aoi22x1_2               9.1
    eco1_slot1_state0                                INVx1_ASAP7_75t_L    spare_g32_invx1_0                20.8
    eco1_slot1_state1                                INVx1_ASAP7_75t_L    spare_g33_invx1_1                10.7
    u_sequencer.g_slot\[0\].cause\[0\]$_DFFE_PP_     SDFHx1_ASAP7_75t_L   spare_g25_sdfhx1_0               23.8
    u_sequencer.g_slot\[0\].cause\[1\]$_DFFE_PP_     SDFHx1_ASAP7_75t_L   spare_g25_sdfhx1_1               23.2
    u_sequencer.g_slot\[1\].cause\[0\]$_DFFE_PP_     SDFHx1_ASAP7_75t_L   spare_g33_sdfhx1_1               13.9
    u_sequencer.g_slot\[1\].cause\[1\]$_DFFE_PP_     SDFHx1_ASAP7_75t_L   spare_g33_sdfhx1_0               13.7
    eco1_entry57                                     AO31x2_ASAP7_75t_L   spare_g49_ao31x2_0               40.1 (nearest, out of reach)
    MAPPING FAIL: 1 ECO cells without a spare cell within 40.0 um: eco1_entry57

``eco1_entry57``, the AO31 of header bit 57, joins the output unit's writer-active flop and the header flop, whose
pins stand 70.1 um apart on release 1.2's layout. Within 40 um of both lies only a diagonal band about 10 um wide,
and eco1's own AO31 stood 45.9 um from the writer-active flop. Three patterns were tried, each on the placement of
its time:

============================================ ============================ ===================================
Pattern                                      Placement                    ``eco1_entry57``
============================================ ============================ ===================================
lattice of 24.0 x 21.6 um from the corner    folded RTL, placer's pins     no AO31 within 40 um
11 x 7 tiles, group at each tile's centre     folded RTL, placer's pins     39.8 um (run AL)
11 x 7 tiles, group at each tile's centre     release 1.2's pins            40.1 um (run AN, the release)
11 x 7 tiles, group at the centre of the      release 1.2's pins            40.2 um (stage alone)
tile's cells
============================================ ============================ ===================================

The miss stands in signoff/pending with its figure and cause. A metal change would reach the band by repeating
the writer-active net with a group's buffer. The mapping also places eco1's connections by release 1.2's layout,
not by release 2.0's, as the plan says.

Hold
----

Before (run AG, release 1.1's flow), the worst hold at FF was +6.0 ps in both modes, a path inside the output
unit's reciprocal:

::

    Startpoint: u_output.u_reciprocal.error_4[13]$_DFF_P_
    Endpoint: u_output.u_reciprocal.error_4[15]$_DFF_P_
                                            0.0060   slack (MET)

After (run AN), the worst hold at FF is +17.8 ps in both modes, between two registers of the ingress loader's
matched-filter write path, one inverter apart:

::

    Startpoint: u_ingress.mf_even_beat[63]$_DFF_P_
    Endpoint: u_ingress.mf_write_data[63]$_DFF_P_
         2    1.5388    0.0158    0.0309    0.1966 ^ u_ingress.mf_even_beat[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    1.1105    0.0189    0.0118    0.2084 v u_ingress._1287_/Y (INVxp33_ASAP7_75t_L)
                                           -0.0197    0.1864   clock reconvergence pessimism
                                            0.0178   slack (MET)

The next worst is in the scalar unit (``second_id[2]`` to ``second_id[12]``, +18.0 ps). Both hold goals of
signoff/cgeq.toml (``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns`` at least 0.015) passed in runs AJ, AL
and AN.

Raising hold repair from 5 to 20 ps before routing took most hold cells onto scan links, whose hold at FF after
the tree lies mostly under 20 ps. After the tree 13,936 ends missed 20 ps in shift mode in run AN, against 1,160
ends at 5 ps in release 1.1's flow. With BUFx2 as the hold cell (run AH) that cost 17,790 hold cells and 1,396.9
um2, and the power check failed on standard-cell full load (12.62 mW against 12.60). From run AK on, hold repair,
and nothing else, may use the kit's delay cells, whose internal power at the typical corner is under half of a
BUFx2's for as much delay or more. Run AN has 14,245 hold cells (12,090 HB1xp67, 1,482 HB2xp67, 540 HB3xp67, 88
HB4xp67 and 45 buffers), 873.1 um2, which is 457.5 um2 and 9,198 cells more than release 1.1's 5,047 (415.6 um2).

At 18 ps before routing (run AI), detailed routing left hold at +14.8 ps, and the routed ECO, which also padded
ends that met the margin narrowly, added about 3,000 hold cells and left setup at -15.8 ps. Runs AH and AJ at 20
ps still had the ECO pad 2,730 ends that met 17 ps, with hold cells on the solution registers' data pins, which
cost setup. The ECO now mends only ends that miss its margin (``-hold_missed_only``); in run AN it added one hold
cell.

Setup
-----

Setup at SS is +26.5 ps in run AN against +38.3 ps in run AG, 11.8 ps less. The worst path runs from the lane
array's partial product ``real_imaginary_low[0]`` to ``product_imaginary[31]`` of lane 0, and carries two delay
cells that hold repair put there, one behind the launch flop for a short path from the same flop and one at the
capture flop's data pin, 55.9 ps together:

::

    Startpoint: u_matvec.g_lane[0].u_lane.real_imaginary_low[0]$_DFF_P_
    Endpoint: u_matvec.g_lane[0].u_lane.product_imaginary[31]$_DFF_P_
         1    0.3926    0.0187    0.0440    0.3807 v u_matvec.g_lane[0].u_lane.real_imaginary_low[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
         3    1.3954    0.0231    0.0319    0.4125 v hold10320/Y (HB1xp67_ASAP7_75t_L)
         1    0.5861    0.0160    0.0241    1.1756 ^ hold22554/Y (HB1xp67_ASAP7_75t_L)
                                            0.0265   slack (MET)

The loss is the price of the hold goal where a register's short and long paths share a pin. In runs AH and AJ,
with BUFx2 hold cells and padding in the ECO, setup had fallen to +24.6 and +24.9 ps on a path from
``u_scalar.step[5]`` to a solution register whose data pin carried three hold buffers (about 60 ps):

::

    Startpoint: u_scalar.step[5]$_DFF_P_
    Endpoint: u_scalar.g_solution_half[1].g_solution_user[0].solution_value[26]$_DFF_P_
         1    0.7876    0.0122    0.0295    1.1768 ^ hold20366/Y (BUFx2_ASAP7_75t_L)
         1    0.5984    0.0091    0.0197    1.1966 ^ hold27024/Y (BUFx2_ASAP7_75t_L)
         1    0.7042    0.0096    0.0191    1.2157 ^ hold27807/Y (BUFx2_ASAP7_75t_L)
                                            0.0246   slack (MET)

Clock pin and port paths
~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-pin-hold`` on run AN's layout, at FF with the flow's timer, loads the clock pin with 0 to 80 fF:

::

    mode    load_ff    slew_ps  hold_slack_ps  largest_loss_ps    inputs_ps   outputs_ps endpoint
    func          0       23.5          19.01             0.00        24.73        34.07 u_output.g_entry[18].stored[18]$_DFF_P_/SI
    func         10       36.5          19.01             0.00        23.84        34.06 u_output.g_entry[18].stored[18]$_DFF_P_/SI
    func         20       50.2          19.01             0.00        23.01        34.05 u_output.g_entry[18].stored[18]$_DFF_P_/SI
    func         40       78.2          19.01             0.00        21.51        34.06 u_output.g_entry[18].stored[18]$_DFF_P_/SI
    func         80      135.2          18.71             0.01        18.71        34.14 u_prior.u_skid.port_data[29]$_DFF_P_/D
    mode    load_ff    slew_ps  hold_slack_ps  largest_loss_ps    inputs_ps   outputs_ps endpoint
    shift         0       23.5          19.01             0.00        24.73        34.07 u_output.g_entry[18].stored[18]$_DFF_P_/SI
    shift        10       36.5          19.01             0.00        23.84        34.06 u_output.g_entry[18].stored[18]$_DFF_P_/SI
    shift        20       50.2          19.01             0.00        23.01        34.05 u_output.g_entry[18].stored[18]$_DFF_P_/SI
    shift        40       78.2          19.01             0.00        21.51        34.06 u_output.g_entry[18].stored[18]$_DFF_P_/SI
    shift        80      135.2          18.71             0.01        18.71        34.14 u_prior.u_skid.port_data[29]$_DFF_P_/D

No internal hold slack of the 2,000 worst endpoints fell by more than 0.01 ps as the slew at the pin rose from 24
to 135 ps, so the slew term of the plan's hold derivation is zero on this tree. Input-port hold fell from +24.7 to
+18.7 ps, because the block's insertion grows with the slower edge while the constraints' outside clock stays at
the mean arrival; at the cluster that is a matter of the top's skew between the blocks (integration notes). This
timer reads the worst internal hold at +19.0 ps where sign-off reads +17.8 ps, because the two extract and model
the clock pin's driver differently.

Port registers
~~~~~~~~~~~~~~

The own port-skew check found the functional port registers within 28.0 ps of the mean clock arrival at SS and
15.8 ps at FF, against the specification's 30 ps, where release 1.1 had 12.1 and 10.4 ps. The worst is
``u_prior.u_skid.port_valid``, clocked early. Sign-off's own port-skew figure for the same register is 22.0 ps
against its bar of 47 ps. The margin is thin, and the clock tree stage's correction of stray registers (12 ps)
was not revisited for it.

Power
-----

The power check of run AN, against release 1.1's layout (run AE) and runs AH and AL:

======================================= ============== ============== ============== ==============
Figure (mW, typical corner, estimates)  AE             AH             AL             AN
======================================= ============== ============== ============== ==============
Standard cells, idle / half / full      0.65 / 7.05 /  0.69 / 7.34 /  0.60 / 7.24 /  0.57 / 6.96 /
                                        12.17          12.62          12.41          12.20
Standard cells, half / full             57.9%          58.2%          58.3%          57.1%
Whole block, idle / half / full         1.43 / 9.31 /  1.46 / 9.60 /  1.38 / 9.50 /  1.35 / 9.22 /
                                        16.57          17.01          16.81          16.60
Clock tree, full load                   2.84           3.10           3.14           2.84
Hold and repair buffers, full load      1.21           1.47           1.26           1.27
Verdict                                 pass           fail (full     pass           pass
                                                       load over
                                                       12.60)
======================================= ============== ============== ============== ==============

Run AH's BUFx2 hold cells (1.47 mW with the other repair buffers) and its clock tree took standard-cell full load
over its limit of 12.60 mW. With delay cells for hold, run AN is at 12.20 mW, 0.03 mW over release 1.1. The clock
trees of runs AH and AL drew about 0.3 mW more than run AE's and run AN's; they were not studied further, since the
release layout's tree is back at release 1.1's figure.

Checks seen to fail
-------------------

* ``flow/checks.tcl`` with one spare flop's clock pin moved from its tie net to a net of its own failed with
  ``FAIL check_setup: spare_g05_sdfhx1_0/CLK`` and the unclocked count (126 against 125 tied), and passed on the
  unchanged layout (126 clock pins of spare flops tied low).
* The spare-cell check failed on each faulty copy of a stage layout listed in scripts/README.rst.
* ``scripts/spare_mapping.py`` failed on the first lattice, as above.

Run AJ's own checks failed the floorplan check (``scan/chains``, 126 flops off the chains), the scan shift and the
port skew, because commit 2f3602a did not yet leave the spare cells out of them. Its power check was stopped
before it ended. Runs AL and AN ran every check with the spare cells left out where the plan says, and every check
passed. Run AM was stopped during sign-off, once its routed setup had been read.

Lock at release 1.2's commit
----------------------------

``signoff run signoff/cgeq.toml --only lock`` on a checkout of commit 010ed0c printed:

::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 11 of 97 locked files are missing or changed: tb/cgeq_tb.sv, tests/cases/abort_causes/count.hex, tests/cases/abort_causes/expect.hex, tests/cases/abort_causes/gram.hex, tests/cases/abort_causes/notes.txt and 6 more

and the same for signoff/cgeq_eco1.toml. A rebuild of release 1.2 or 1.1 at its commit now fails sign-off's lock
check, because the locked bench and cases are those of release 2.0's sources. The rest of such a run is judged
as before.

Not checked
-----------

* No flat timing of two or more instances with a top clock net was run; the plan's 5 ps allowance for it is not
  a measured figure.
* No metal-only ECO with spare cells was tried on release 2.0's layout.
* DRC judges sign-off's sampled windows only, as in earlier releases.
* Power, IR drop and the SRAM figures rest on the SRAMs' typical-only views and are estimates.
