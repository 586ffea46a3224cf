Own checks
==========

The project's own checks (``make own-checks``) run inside ``make signoff`` beside the whole sign-off, on the layout
that it has just rebuilt. Release 3.0's and release 2.0's figures are in their sections below. The figures that follow first are those of run AE, the clean-checkout ``make signoff`` of commit
6549b11, which is the layout of release 1.1:

::

    FLOORPLAN CHECK PASS
    SCAN SHIFT PASS: 8 chains shift 256 bits each, lengths 1855 to 1855
    RESET XPROP PASS: control outputs known from reset cycle 4 of 8 and in all 200 cycles after
    RESET NETLIST PASS: control outputs known from reset cycle 4 of 8 and in all 250 cycles after, on the netlist of build/flow/final.def
    XPROP BENCH PASS: bench run sigma passed in four states, 1176 output beats in 3 cases with no unknown bit
    VT MIX PASS: SLVT 16.7% of 84759 cells (limit 35%)
    GATED FLOPS PASS: 99.8% of 14840 flops behind clock gates (limit 90%)
    PORT SKEW PASS: slow +12.1 ps (mean insertion 345 ps, 241 port flops), fast +10.4 ps (mean insertion 200 ps, 241 port flops) from the mean, limit 30.0 ps, extracted parasitics
    POWER PASS: standard cells idle 5.4% of full (limit 15%), standard cells half load 57.9% of full (limit 60%), standard cells full load 12.17 mW (limit 12.60 mW), whole block idle 8.6% of full (limit 15%), whole block half load 56.2% of full (limit 60%). 0.65 / 7.05 / 12.17 mW of standard cells and 1.43 / 9.31 / 16.57 mW for the whole block, estimates on extracted parasitics and typical-only SRAM views

The floorplan check gave 54.63% utilization by the plan's definition (17,014.3 um2 of cells and macros over the
core's 31,147.3 um2).

The reset check runs twice: on the RTL, where an unknown ``if`` condition takes its else branch and can hide an
unknown, and on the routed netlist with the kit's cell models, from an all-unknown start through the 8-cycle
minimum reset. The four-state bench check runs the bench's ``sigma`` run (the cases ``sigma``, with masks 0x01 and
0x03, ``weak_channel`` and ``small_diagonal``) on the RTL with every assertion, and fails on any unknown bit of a control output or of valid output data.

The power figures are taken at the typical corner over the bench's idle window (20,000 cycles) and six passes of
its ``halfload`` and ``workload`` runs (27,648 cycles each), on the extracted parasitics. Each SRAM's power comes
from its Liberty with the traced activity of its pins. They are estimates, because the SRAMs have only typical
views, and the SRAM figures leave out the macros' read-data outputs, whose activity the timer doesn't take. The
check's table:

::

    ==================================== ========== ========== ========== =========
    Part                                  Idle (mW)  Half (mW)  Full (mW) Half/Full
    ==================================== ========== ========== ========== =========
    Matrix-vector array (u_matvec)            0.031      1.610      4.447       36%
    Scalar and update unit (u_scalar)         0.114      1.441      2.246       64%
    Output unit (u_output)                    0.019      0.357      0.443       81%
    Prior unit (u_prior)                      0.029      0.394      0.405       97%
    Ingress (u_ingress)                       0.013      0.144      0.144      100%
    Sequencer (u_sequencer)                   0.001      0.088      0.088      100%
    Clock tree (clkbuf_*)                     0.369      2.232      2.840       79%
    Hold and repair buffers                   0.044      0.618      1.208       51%
    Everything else                           0.033      0.168      0.353       48%
    ==================================== ========== ========== ========== =========
    Standard cells                            0.652      7.052     12.174       58%
    ==================================== ========== ========== ========== =========
    Gram 0 (u_gram_ram0)                      0.129      0.501      1.571       32%
    Gram 1 (u_gram_ram1)                      0.129      0.501      1.572       32%
    Matched filter (u_mf_ram)                 0.129      0.209      0.209      100%
    Priors (u_prior.u_prior_ram)              0.129      0.209      0.209      100%
    Warm start (u_warm_ram)                   0.129      0.229      0.229      100%
    Residual (u_scalar.u_residual_ram)        0.129      0.609      0.609      100%
    ==================================== ========== ========== ========== =========
    SRAM macros                               0.773      2.258      4.398       51%
    ==================================== ========== ========== ========== =========
    Whole block                               1.425      9.309     16.572       56%
    ==================================== ========== ========== ========== =========

    ==================================== ================ ========== ======
    Figure                                       Measured      Limit Result
    ==================================== ================ ========== ======
    Standard cells, idle                     5.4% of full        15%   pass
    Standard cells, half load               57.9% of full        60%   pass
    Standard cells, full load                    12.17 mW   12.60 mW   pass
    Whole block, idle                        8.6% of full        15%   pass
    Whole block, half load                  56.2% of full        60%   pass
    ==================================== ================ ========== ======

Release 1.0's layout (run AB) gave 0.61 / 7.23 / 12.35 mW of standard cells and 15.67 / 25.16 / 30.28 mW for the
whole block; power_sram_gates.rst sets the two side by side. How the gating by user took standard-cell half load
from 78.6% to 58.5% is in power_half_load.rst.

Each check was seen to fail once on a bad input: the floorplan check on a 225 x 150 um die, the power check on a
layout whose dmap_tvalid register takes scan_en, the netlist reset check with the dmap_tlast register's reset cut,
the four-state bench check with the sigma stage's zero select removed, and, on the first pass's layout, the scan
check with one flop's scan enable tied low (one of eight chains corrupt). The whole-block power check failed on run
AB's layout, whose SRAM clocks are ungated, at whole-block idle 51.8% and half load 83.1% of full load. Its clock
count failed on AB's idle trace (40,000 toggles of each ungated macro clock with no access), and its annotation
test on that trace with one chip-enable net removed. The Vt-mix, gated-flop and port-skew
checks were run on faulted layouts of the first pass (all cells SLVT, clock gates bypassed), whose verdicts were
not kept in a record. The ungated 0.2% of the flops are the reset tree, the skid buffers' port registers and the SRAM read flags.

Release 3.1
-----------

The figures of run BB, the clean-checkout ``make signoff`` of commit b91103f, which is release 3.0's layout with the
SPEF that sign-off times. Port skew and power read that SPEF, and the other figures are run BA's:

::

    PORT SKEW PASS: slow +11.2 ps (mean insertion 357 ps, 241 port flops), fast +8.7 ps (mean insertion 207 ps, 241 port flops) from the mean, limit 25.0 ps, extracted parasitics
    POWER PASS: standard cells idle 6.3% of full (limit 15%), standard cells half load 59.0% of full (limit 60%), standard cells full load 12.44 mW (limit 12.60 mW), whole block idle 9.2% of full (limit 15%), whole block half load 57.0% of full (limit 60%). 0.78 / 7.34 / 12.44 mW of standard cells and 1.56 / 9.59 / 16.84 mW for the whole block, estimates on extracted parasitics and typical-only SRAM views

Every other line of run BB, flat timing and the crosstalk check included, is the same as run BA's below. Run BB also
ran the two new benches' targets: ``make scan-gap`` ended with ``BENCH PASS`` after six rounds and ``make
lanes-check`` with ``lanes-check: PASS``.

Release 3.0
-----------

The figures of run BA, the clean-checkout ``make signoff`` of commit 67e9cb1, which is the layout of release 3.0.
Flat timing and the crosstalk check read sign-off's parasitics and run after it:

::

    FLOORPLAN CHECK PASS
    SPARE CELLS PASS: 63 groups of 27 cells, 1.70% of the standard-cell area, farthest cell 23.6 um from a group
    SCAN SHIFT PASS: 8 chains shift 256 bits each, lengths 1855 to 1857, as expected
    RESET XPROP PASS: control outputs known from reset cycle 4 of 8 and in all 200 cycles after
    RESET NETLIST PASS: control outputs known from reset cycle 4 of 8 and in all 250 cycles after, on the netlist of build/flow/final.def
    XPROP BENCH PASS: bench run sigma passed in four states, 1176 output beats in 3 cases with no unknown bit
    VT MIX PASS: SLVT 16.4% of 87386 cells (limit 35%)
    GATED FLOPS PASS: 99.8% of 14844 flops behind clock gates (limit 90%)
    PORT SKEW PASS: slow +10.8 ps (mean insertion 354 ps, 241 port flops), fast +8.8 ps (mean insertion 204 ps, 241 port flops) from the mean, limit 25.0 ps, extracted parasitics
    HOLD CELLS PASS: 6207 hold cells, 392.4 um2, limit 524.0 um2
    POWER PASS: standard cells idle 6.2% of full (limit 15%), standard cells half load 58.9% of full (limit 60%), standard cells full load 12.58 mW (limit 12.60 mW), whole block idle 9.2% of full (limit 15%), whole block half load 56.9% of full (limit 60%). 0.78 / 7.41 / 12.58 mW of standard cells and 1.56 / 9.66 / 16.97 mW for the whole block, estimates on extracted parasitics and typical-only SRAM v
    FLAT TIMING PASS: worst hold move -0.04 ps (bound 1), worst setup move -0.09 ps (bound 5), worst port slack +35.53 ps, insertion spread at least 62.6 ps, 4 instances, runs FF_func, FF_shift, SS_func
    COUPLING ESTIMATE PASS: every path of the block keeps the goal after its estimate; 115323 paths to 58915 endpoints estimated; windowed terms (ps) scan links 1.0, register to register 5.5, SRAM inputs 17.0, scan ports 1.5, input ports 10.5, output ports 11.0, clock gate enables 5.0; aligned terms (ps) scan links 15.0, register to

The crosstalk check's least slack after each path's own loss was 6.95 ps on register paths, 7.08 ps on scan links,
12.76 ps on SRAM inputs and 56.15 ps on clock-gate enables. The port registers are now judged against 25 ps, and
power misses release 3.0's target of under 12.20 mW at full load (signoff/pending).

Release 2.0
-----------

The figures of run AN, the clean-checkout ``make signoff`` of commit 06474f5, which is the layout of release 2.0:

::

    FLOORPLAN CHECK PASS
    SPARE CELLS PASS: 63 groups of 27 cells, 1.64% of the standard-cell area, farthest cell 23.5 um from a group
    SCAN SHIFT PASS: 8 chains shift 256 bits each, lengths 1855 to 1857, as expected
    RESET XPROP PASS: control outputs known from reset cycle 4 of 8 and in all 200 cycles after
    RESET NETLIST PASS: control outputs known from reset cycle 4 of 8 and in all 250 cycles after, on the netlist of build/flow/final.def
    XPROP BENCH PASS: bench run sigma passed in four states, 1176 output beats in 3 cases with no unknown bit
    VT MIX PASS: SLVT 14.7% of 95121 cells (limit 35%)
    GATED FLOPS PASS: 99.8% of 14844 flops behind clock gates (limit 90%)
    PORT SKEW PASS: slow -28.0 ps (mean insertion 343 ps, 241 port flops), fast -15.8 ps (mean insertion 197 ps, 241 port flops) from the mean, limit 30.0 ps, extracted parasitics
    POWER PASS: standard cells idle 4.7% of full (limit 15%), standard cells half load 57.1% of full (limit 60%), standard cells full load 12.20 mW (limit 12.60 mW), whole block idle 8.1% of full (limit 15%), whole block half load 55.6% of full (limit 60%). 0.57 / 6.96 / 12.20 mW of standard cells and 1.35 / 9.22 / 16.60 mW for the whole block, estimates on extracted parasitics and typical-only SRAM views

The reset-window bench passed (``BENCH PASS``, offsets -1 to 4 around pair 2 of passes 0 and 1). The scan shift
check was given the specification's lengths (1,857, 1,857 and six of 1,855). The floorplan check gave 54.64%
utilization by the plan's definition (17,019.5 um2 of cells and macros over the core's 31,147.3 um2), spare cells
included. The spare flops are left out of the scan, gating and port-skew checks by name, and the spare-cell check
judges them (scripts/README.rst). The Vt mix and the power figures count the spare cells, whose leakage is in the
standard cells' figures. The power check's table:

::

    ==================================== ========== ========== ========== =========
    Part                                  Idle (mW)  Half (mW)  Full (mW) Half/Full
    ==================================== ========== ========== ========== =========
    Matrix-vector array (u_matvec)            0.031      1.627      4.459       36%
    Scalar and update unit (u_scalar)         0.123      1.471      2.296       64%
    Output unit (u_output)                    0.019      0.362      0.451       80%
    Prior unit (u_prior)                      0.028      0.392      0.403       97%
    Ingress (u_ingress)                       0.013      0.143      0.143      100%
    Sequencer (u_sequencer)                   0.001      0.094      0.094      100%
    Clock tree (clkbuf_*)                     0.289      2.113      2.838       74%
    Hold and repair buffers                   0.042      0.658      1.265       52%
    Everything else                           0.025      0.102      0.252       41%
    ==================================== ========== ========== ========== =========
    Standard cells                            0.573      6.963     12.199       57%
    ==================================== ========== ========== ========== =========
    Gram 0 (u_gram_ram0)                      0.129      0.501      1.571       32%
    Gram 1 (u_gram_ram1)                      0.129      0.501      1.572       32%
    Matched filter (u_mf_ram)                 0.129      0.209      0.209      100%
    Priors (u_prior.u_prior_ram)              0.129      0.209      0.209      100%
    Warm start (u_warm_ram)                   0.129      0.229      0.229      100%
    Residual (u_scalar.u_residual_ram)        0.129      0.609      0.609      100%
    ==================================== ========== ========== ========== =========
    SRAM macros                               0.773      2.258      4.398       51%
    ==================================== ========== ========== ========== =========
    Whole block                               1.347      9.220     16.597       56%
    ==================================== ========== ========== ========== =========

Against release 1.1 (run AE), standard-cell full load rose by 0.03 mW to 12.20 mW. Hold and repair buffers rose by
0.06 mW while the hold cells rose from 5,047 to 14,245, of which 14,200 are delay cells, whose internal power is
under half a BUFx2's. Run AH, with 17,790 BUFx2 hold cells and no spare cells, failed this check at 12.62 mW of
standard-cell full load, and run AL, with delay cells, passed at 12.41 mW, 0.30 mW of it in a clock tree that run
AN did not repeat (runs/revision_2_0.rst).

The port-skew check's worst register, ``u_prior.u_skid.port_valid``, is 28.0 ps early at SS, against the 30 ps bar,
where release 1.1's worst was 12.1 ps.

Release 1.2
-----------

``make signoff`` also runs every check on the ECO's layout with the patched sources (``make own-checks-eco1``),
and the reset-window bench on both RTLs. The figures of run AG, the clean-checkout ``make signoff`` of commit
010ed0c:

::

    FLOORPLAN CHECK PASS
    SCAN SHIFT PASS: 8 chains shift 256 bits each, lengths 1855 to 1859, as expected
    RESET XPROP PASS: control outputs known from reset cycle 4 of 8 and in all 200 cycles after
    RESET NETLIST PASS: control outputs known from reset cycle 4 of 8 and in all 250 cycles after, on the netlist of build/eco1/final.def
    XPROP BENCH PASS: bench run sigma passed in four states, 1176 output beats in 3 cases with no unknown bit
    VT MIX PASS: SLVT 16.7% of 84783 cells (limit 35%)
    GATED FLOPS PASS: 99.8% of 14844 flops behind clock gates (limit 90%)
    PORT SKEW PASS: slow +12.1 ps (mean insertion 345 ps, 241 port flops), fast +10.4 ps (mean insertion 200 ps, 241 port flops) from the mean, limit 30.0 ps, extracted parasitics
    POWER PASS: standard cells idle 5.4% of full (limit 15%), standard cells half load 58.0% of full (limit 60%), standard cells full load 12.18 mW (limit 12.60 mW), whole block idle 8.6% of full (limit 15%), whole block half load 56.2% of full (limit 60%). 0.65 / 7.06 / 12.18 mW of standard cells and 1.43 / 9.32 / 16.58 mW for the whole block, estimates on extracted parasitics and typical-only SRAM views

The scan shift check was given the specification's lengths, chain 0 at 1,859 and the others at 1,855, and on
release 1.1's layout eight chains of 1,855. The floorplan check gave 54.64% utilization (17,019.5 um2 of cells and
macros over the same core). Against release 1.1's table the power check's rows moved only
for the sequencer (0.088 to 0.094 mW at half and full load, where its new flops sit on the unit clock), the clock
tree (+0.003 mW, the four new sinks) and "Everything else" (+0.001 mW, where the ECO's 20 gates count, since their names carry no
unit). Standard-cell full load rose by 0.009 mW to 12.183 mW. Run AG repeated release
1.1's figures above exactly, and the reset-window bench passed on release 1.1's RTL and on the patched RTL.


Release 2.1
-----------

Run AT, the clean-checkout ``make signoff`` of commit c36af40, rebuilt release 2.0 and ran every check above on it
with the same figures as run AN. It then ran the checks on the ECO layout of release 2.1 (``make
own-checks-eco2``), with the patched RTL, bench and cases, the ECO's list of the spare cells that it used, and the
cone check:

::

    FLOORPLAN CHECK PASS
    SPARE CELLS PASS: 63 groups of 27 cells, 64 used, 1.64% of the standard-cell area, farthest cell 23.5 um from a group
    SCAN SHIFT PASS: 8 chains shift 256 bits each, lengths 1855 to 1857, as expected
    RESET XPROP PASS: control outputs known from reset cycle 4 of 8 and in all 200 cycles after
    RESET NETLIST PASS: control outputs known from reset cycle 4 of 8 and in all 250 cycles after, on the netlist of build/eco2/final.def
    XPROP BENCH PASS: bench run sigma passed in four states, 1176 output beats in 3 cases with no unknown bit
    VT MIX PASS: SLVT 14.7% of 95121 cells (limit 35%)
    GATED FLOPS PASS: 99.8% of 14844 flops behind clock gates (limit 90%)
    PORT SKEW PASS: slow -28.1 ps (mean insertion 343 ps, 241 port flops), fast -15.8 ps (mean insertion 197 ps, 241 port flops) from the mean, limit 30.0 ps, extracted parasitics
    POWER PASS: standard cells idle 4.7% of full (limit 15%), standard cells half load 57.1% of full (limit 60%), standard cells full load 12.20 mW (limit 12.60 mW), whole block idle 8.1% of full (limit 15%), whole block half load 55.6% of full (limit 60%). 0.57 / 6.97 / 12.20 mW of standard cells and 1.35 / 9.23 / 16.60 mW for the whole block, estimates on extracted parasitics and typical-only SRAM views
    BENCH PASS
    CONE CHECK PASS: the change reaches 8 registers, all of them its own, and the other 15225 registers and macros keep the release's cones

The scan shift check was given release 2.0's lengths, since the ECO joins no flop to a chain and takes none out.
The reset checks ran on the patched RTL and on the ECO's netlist, and the four-state bench run and the
reset-window bench (``BENCH PASS``) on the patched bench and cases. The spare-cell check judged the 64 listed cells
as used, each with exactly the inputs that the list leaves tied (two, on the OAI21 and OAI22 merge gates), and the
other 1,637 as before. Its report of each kind's reach:

::

    kind SDFHx1_ASAP7_75t_L      126 unused, farthest rebuffer2757 at 25.65 um, within reach
    kind INVx1_ASAP7_75t_L       180 unused, farthest hold9545 at 25.06 um, within reach
    kind INVx4_ASAP7_75t_L        57 unused, farthest u_scalar._56049_ at 30.46 um, beyond reach
    kind BUFx2_ASAP7_75t_L        53 unused, farthest u_scalar._61674_ at 40.09 um, beyond reach
    kind BUFx4_ASAP7_75t_L        53 unused, farthest u_scalar._57726_ at 40.34 um, beyond reach
    kind HB1xp67_ASAP7_75t_L      63 unused, farthest u_matvec._14571_ at 23.60 um, within reach
    kind NAND2x1_ASAP7_75t_L     118 unused, farthest u_output._11475_ at 35.99 um, beyond reach
    kind NOR2x1_ASAP7_75t_L      124 unused, farthest u_output._11509_ at 25.68 um, within reach
    kind AOI21x1_ASAP7_75t_L      63 unused, farthest u_matvec._13986_ at 23.44 um, within reach
    kind OAI21x1_ASAP7_75t_L      62 unused, farthest u_output._11516_ at 26.70 um, within reach
    kind AOI22x1_ASAP7_75t_L     173 unused, farthest hold20046 at 34.94 um, beyond reach
    kind OAI22x1_ASAP7_75t_L      62 unused, farthest hold8273 at 27.05 um, within reach
    kind AO22x1_ASAP7_75t_L       63 unused, farthest u_matvec._15062_ at 23.65 um, within reach
    kind AO31x2_ASAP7_75t_L       62 unused, farthest u_scalar._49627_ at 30.32 um, beyond reach
    kind OA31x2_ASAP7_75t_L       63 unused, farthest rebuffer2757 at 25.54 um, within reach
    kind XOR2x1_ASAP7_75t_L       63 unused, farthest rebuffer2757 at 24.81 um, within reach
    spare_cells: 10 of 16 kinds within 30.0 um of every cell (SDFHx1, INVx1, HB1xp67, NOR2x1, AOI21x1, OAI21x1, OAI22x1, AO22x1, OA31x2, XOR2x1)

Power moved by less than 0.01 mW against release 2.0, within the figures' rounding: the new gates switch only in
header beats and on configuration packets.
