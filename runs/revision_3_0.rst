Release 3.0: hold margin derived and measured, header mask in the RTL (runs AV to BA)
=====================================================================================

Release 3.0 is a new base-layer revision built from the RTL that carries the header mask. Its synthesis builds each
unit apart against fixed budgets, its ECO stage aligns the port registers on extracted wires, its scan chains are
ordered against the clock arrival, and its hold margin is derived term by term (doc/plan.rst, section Hold margin):
6 ps shared by every hold path, and each path's own crosstalk loss on top. The outline, pins, pin order, keep-out,
SRAM places and supply grid stay release 1.2's. Runs AV to AZ are trials in the working tree, each judged with
``signoff run --only parasitics,slack`` where the table gives sign-off's figures, and run BA is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout, the release run.

===== ============================================== ========= ========= ============ ========== ==============
Run   Change                                         Setup SS  Hold FF   Hold cells   Area       Crosstalk check
                                                     (ps)      (ps)      (um2)        (um2)
===== ============================================== ========= ========= ============ ========== ==============
AN    release 2.0 (for comparison)                   +26.5     +17.8     14,245       19,051     fails (-8.0)
                                                                         (873.1)
AV    synthesis by unit, port registers aligned on   +26.8     +17.9     14,402       19,132     not run
      the routed layout, release 2.0's hold aims                         (876.6)
AW    AV with the chain order against the clock      +27.7     +10.4     4,037        18,451     not run
      arrival, aims 12 and 11 ps (margin 10 ps)                          (247.2)
AX    margin of 6 ps (aims 8 and 7 ps), crosstalk     +33.8     +7.4      4,408        18,485     fails (2,512
      repair on the layout tool's extraction                             (271.6)                 paths, -8.8)
AY    AX with every clock net at twice the spacing,  +29.7     +7.7      4,279        18,477     not run
      port registers left to the ECO stage                               (263.2)
AZ    AY with the ECO stage on sign-off's             +4.5      +7.7      6,207        --         passes
      extraction                                                         (392.3)
AZ2   AZ with the crosstalk cells kept off paths     +25.2     +7.7      6,207        18,606     passes
      under 27 ps of setup                                               (392.4)
BA    AZ2 with routed setup repair at 28 ps, clean   +25.9     +7.7      6,207        18,606     passes (6.95)
      checkout (commit 67e9cb1), release run                             (392.4)
===== ============================================== ========= ========= ============ ========== ==============

Setup and hold are sign-off's worst slack at SS and at FF in both modes. Hold cells are the cells named ``hold*``
in the final DEF, counted by the own check ``hold-cells``. Area is the flow's design area after the ECO stage,
macros included. The crosstalk check is ``make coupling-estimate`` with sign-off's parasitics at FF. Every trial
routed with at most 9 tracks of global-route overflow and no violation in the detailed router's count.

Synthesis by unit
-----------------

Release 2.1's equivalence stayed undecided because a fresh synthesis of its patched RTL drew the scalar unit anew,
although its text had not changed. The units were built in place, in one build of the whole block, and any change
anywhere drew every unit again. Synthesis now builds each unit apart against the budgets at its ports in
``tools/unit_borders.txt``, aiming at 92% of the period. ``make synth-locality`` synthesizes release 2.0's RTL with
the same scheme and compares every register's cone with the build's synthesis of the current RTL:

::

    CONE CHECK PASS: 11476 registers and macros and 624 border nets outside top u_output keep their cones gate for gate
    (units in place) CONE CHECK FAIL: 10813 register cones and 1220 border cones differ, 0 registers missing and 0 added, in u_ingress u_matvec u_prior u_scalar u_sequencer

On release 2.0's RTL the scheme costs 118 cells (0.2%), 10.3 um2 (0.1%) and 3.5 points of SLVT at synthesis (cost
table in doc/plan.rst, section Synthesis by unit). Run AV, the first layout built by unit, kept release 2.0's
setup (+26.8 ps against +26.5 ps) with the same hold aims.

Port registers
--------------

On release 2.0 the skid buffers' valid and ready registers ended 28.0 ps early at SS. They are not gated and hang on
leaves of the root's tree, and the tree stage, whose placement estimate put them 13 ps late, moved them behind a
buffer aimed 45 ps earlier. The tree stage now leaves port registers alone, and the ECO stage times them on the
extracted wires and gives each group more than 12 ps early a buffer of its own, the size that brings it nearest the
mean. On the first trial of the header-mask layout the two skid pairs moved from -19.2 and -19.4 ps to +1.8 and
+1.0 ps behind BUFx6f. The own check ``port-skew`` judges 25 ps at both corners, and it failed on release 2.0's
layout (``PORT SKEW FAIL: slow -28.0 ps ... limit 25.0 ps``).

Chain order and hold aims
-------------------------

A study on release 2.0's layout found that 10,515 of its 14,245 hold cells (632.7 um2) sat on scan links, 9,100 of
them inside one clock leaf, where a link has 12 to 19 ps of hold slack without a cell (14.3 ps at the median). The
flow aimed hold repair at 20 ps before routing for a goal of 15 ps, on that cliff. Links between leaves lost the
common-path credit and needed more. The chains now take each leaf in one run and order the runs against the clock
arrival, and repair aims 2 ps over the margin before routing and 1 ps over it after. Run AW, at a margin of 10 ps,
came to 4,037 hold cells (247.2 um2).

Hold margin
-----------

``make flat-timing`` timed four instances of release 2.0 behind a top tree whose insertion differs by 62.6 ps at
FF. No internal endpoint's hold slack moved by more than 0.04 ps, so 1 ps is carried, and the check judges each
layout against it. With reconvergence pessimism removal off at the top it failed:

::

    FLAT TIMING FAIL: 16 misses, first FF_func u_eq0 hold slack 38.31 ps worse than alone; worst hold move -81.71 ps (bound 5), ...

``make coupling-estimate`` on release 2.0 estimated, for each hold path, the slack lost when the aggressors whose
windows overlap it switch against it: 1.8 ps at the median on scan links, 10.2 ps on register paths and 11.0 ps on
SRAM inputs, up to 60 ps. A uniform term would have been 22, 26 and 16.5 ps for the three classes, so the term is
carried path by path: the sign-off goals hold the shared 6 ps (1 ps flat timing and a 5 ps allowance for the top's
timer), and the check fails where a path keeps less than 6 ps after its own loss. Release 2.0 fails it (worst
-7.98 ps), which its uniform 15 ps did not cover.

Crosstalk repair
----------------

Run AX repaired crosstalk in the ECO stage with the layout tool's own extraction, and its final layout failed the
check on sign-off's parasitics with 2,512 paths, worst -8.78 ps. On the same layout with the layout tool's
extraction the check passed: the two extractions differ, and the short paths lost a median 9.1 ps more on
sign-off's. The ECO stage now extracts the routed layout with the open extractor and sign-off's cut resistances,
and run AZ passed the check. Its crosstalk cells went onto the operand registers' shared data pins, and setup fell
to +4.5 ps, so the crosstalk passes now run with the setup uncertainty raised by 27 ps, which keeps their cells off
paths with less setup than that (run AZ2, +25.2 ps). About a third of the loss on the worst paths of release 2.0
came from clock leaf nets without the tree's spacing rule, so every clock net is now routed at twice the spacing
(run AY). With the stage timing sign-off's extraction, its setup aim of 20 ps left +25.2 ps at sign-off, and run
BA aims at 28 ps.

Release run
-----------

Run BA is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 67e9cb1. Sign-off gave SIGNOFF PASS
with 29 checks:

::

    PASS  equiv        6 of 6 items passed, 419 s
    PASS  frozen       5 of 5 items passed, 429 s
    PASS  slack        36 of 36 items passed, 514 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cgeq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: setup_slack_func_SS_ns=0.025859 hold_slack_func_FF_ns=0.00773 hold_slack_shift_FF_ns=0.00773

The own checks on the same layout all passed, flat timing and the crosstalk check included. The least slack after
each path's own crosstalk loss was 6.95 ps on register paths (shift mode), 7.08 ps on scan links and 12.76 ps on
SRAM inputs, against the margin of 6 ps:

::

    HOLD CELLS PASS: 6207 hold cells, 392.4 um2, limit 524.0 um2
    PORT SKEW PASS: slow +10.8 ps (mean insertion 354 ps, 241 port flops), fast +8.8 ps (mean insertion 204 ps, 241 port flops) from the mean, limit 25.0 ps, extracted parasitics
    FLAT TIMING PASS: worst hold move -0.04 ps (bound 1), worst setup move -0.09 ps (bound 5), worst port slack +35.53 ps, insertion spread at least 62.6 ps, 4 instances, runs FF_func, FF_shift, SS_func
    COUPLING ESTIMATE PASS: every path of the block keeps the goal after its estimate; 115323 paths to 58915 endpoints estimated; ...
    POWER PASS: standard cells idle 6.2% of full (limit 15%), standard cells half load 58.9% of full (limit 60%), standard cells full load 12.58 mW (limit 12.60 mW), whole block idle 9.2% of full (limit 15%), whole block half load 56.9% of full (limit 60%). 0.78 / 7.41 / 12.58 mW of standard cells and 1.56 / 9.66 / 16.97 mW for the whole block, estimates on extracted parasitics and typical-only SRAM views

============================== ================== ================== =============================================
Figure                         Release 2.0 (AN)   Release 3.0 (BA)   Target of release 3.0
============================== ================== ================== =============================================
Hold cells                     14,245, 873.1 um2  6,207, 392.4 um2   at most 524 um2, with the derived margin met
Hold at FF, both modes         +17.8 ps           +7.7 ps            at least 6 ps, and 6 ps after each path's loss
Setup at SS                    +26.5 ps           +25.9 ps           at least +26.5 ps (missed)
Placed instances               95,121             87,386             reported
Standard-cell area             12,573.0 um2       12,128.4 um2       reported
Port registers from the mean   28.0 ps at SS      10.8 ps at SS      at most 25 ps
Standard cells, full load      12.20 mW           12.58 mW           below 12.20 mW (missed)
Routed wire                    593.0 mm           638.8 mm           reported
============================== ================== ================== =============================================

Setup against the hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS is 0.6 ps under release 2.0's and under the target. With every hold cell removed and its nets rejoined
(the nets estimated from the placement and corrected by the same nets with the cells kept, every other net on
sign-off's extraction), the worst path of each layout would be:

=============================================== ================== ==================
Worst setup at SS                               Release 2.0        Release 3.0
=============================================== ================== ==================
With the hold cells (sign-off's parasitics)     +26.51 ps          +25.88 ps
Without the hold cells                          +31.38 ps          +29.61 ps
What the hold cells cost                        4.87 ps            3.73 ps
=============================================== ================== ==================

The smaller cost of the hold cells gave back 1.1 ps of setup, and the rest of the layout lost 1.8 ps, so the net
change is -0.6 ps. Release 3.0's worst path, from ``u_scalar.first_residual`` to ``solution_value[25]`` of user 5,
carries two HB1xp67 on the capturing register's data pin (54.3 ps at SS) and would have +74.5 ps without them. 89
hold cells lie on paths under 40 ps of setup, all on the scalar unit's ``solution_value`` and ``operand_value``
registers, against 20 on release 2.0. Without any hold cell the worst path would be the output unit's reciprocal
(``mantissa[10]`` to ``m1_partial_high[22]``, +29.6 ps), which carries none. The miss stands in signoff/pending.

eco1 mapping
~~~~~~~~~~~~

Release 1.2's ECO layout was rebuilt at commit 010ed0c (``make eco1``), and ``make spare-mapping`` mapped its 24
cells onto release 3.0's spare cells:

::

    MAPPING PASS: 24 ECO cells mapped onto spare cells, farthest reach 39.8 um

Release 2.0's layout left ``eco1_entry57`` at 40.1 um, so its row has left signoff/pending.

What failed, and what was not checked
-------------------------------------

* Runs AX and AZ failed as described above. Run BA missed the setup target by 0.6 ps and the standard-cell power
  target by 0.38 mW (12.58 against 12.20 mW). The power rise was not broken down: the layout has 481 um2 less of
  hold cells, but 45.7 mm more routed wire, every clock net at twice the spacing, 16.4% SLVT against 14.7% and setup
  repair aimed at 28 ps. Both misses stand in signoff/pending.
* The crosstalk term rests on timing windows without logical correlation, and on one extraction's coupling
  capacitors above 0.1 fF. The ECO stage pads some paths for a loss that belongs to another path to the same
  register.
* The 5 ps for the top's timer is an allowance. No other timer than the layout tool's was compared with sign-off's.
* The trials AV to AZ2 were judged by sign-off's timing checks only; no DRC, LVS, power or simulation ran on them.
* Power and IR figures rest on the SRAMs' typical-only views and are estimates.
