Release 3.1: release 3.0's layout with corrected checks and hand-off views (run BB)
===================================================================================

Release 3.1 keeps release 3.0's layout cell for cell and changes what is checked and delivered around it: the RTL's
gating assertions in scan shift, the LANES parameter, the hand-off abstract at the keep-out and the hand-off SPEF.
Run BB is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit b91103f, followed by the release run
and ``make views views-trial`` on its layout.

Gating assertions in scan shift
-------------------------------

A simulation of the RTL that ran a batch, raised ``scan_en`` for a few hundred cycles and then reset the block
stopped during the shift:

::

    cgeq_reciprocal.sv:175: reciprocal stage 1 changed while its gate was closed

The gating checks of the reciprocal, the lanes, the matrix-vector array and the scalar unit decided that a gate was
closed from its functional enable alone, while ``scan_en`` opens every gate through its test enable. The checks now
skip every edge at which ``scan_en`` is high, and those that read control state stay off from the first shift edge
until the next reset, because a shift leaves chain data there. The SRAM wrappers' checks already exempted
``scan_en``.

The new bench (``make scan-gap``) loads a batch, shifts for 50, 173 or 300 cycles, idles for 2 or 300 cycles,
resets and checks the next batch against its vectors, six rounds, with the assertions on. On release 3.0's RTL it
failed at its first shift:

::

    [996814] %Error: cgeq_lane.sv:130: Assertion failed in cgeq_scan_gap_tb.dut.u_matvec.g_lane[0].u_lane: an operand register changed while its gate was closed
    scan-gap: bench exit status 1

With the error limit raised, the same run also fired ``cgeq_lane.sv`` lines 133 and 136, ``cgeq_matvec.sv:627`` and
``cgeq_reciprocal.sv:175`` in both reciprocal instances, and every batch still matched its vectors. On the new RTL:

::

    tb: scan_gap: 6 rounds of shift, gap, reset and batch checked by cycle 9323
    BENCH PASS

That the checks arm again after the reset was seen in copies of the RTL in which one check of each of the four
modules was made to treat a gate as closed from the first shift edge: each fired in the batch after the shift and
the reset. That they stay off between the shift and the reset rests on reading the RTL alone, because the RTL has
no chains and no run of the bench shifts chain data into its control registers.

LANES
-----

``cgeq`` elaborated with LANES = 1 without a message and built the two-lane block, since LANES was read only by a
range check of 1 to 2. Elaboration now fails for any value but 2. ``make lanes-check`` on release 3.0's RTL:

::

    lanes-check: verilator LANES=1 exit status 0, must fail with 'LANES must be 2': FAIL
    lanes-check: slang LANES=1 exit status 0, must fail with 'LANES must be 2': FAIL
    lanes-check: FAIL

On the new RTL both tools elaborate LANES = 2 and refuse 1 and 3 with ``cgeq.sv:149:5: ... cgeq: LANES must be 2``.

Synthesis of the new RTL gives release 3.0's netlist byte for byte (sha256 beginning 1acfb3dc), so the layout flow
ran on the same input. Its ECO database came out the same as that of commit 7ec5076 (``9_eco.def``, sha256
beginning fd9de59d), and sign-off's record of run BB equals run BA's in every figure.

Abstract at the keep-out
------------------------

The abstract obstructed M1 to M8 over the whole outline, the keep-out included, so a top level could neither place
the process and thermal monitor in the corner nor wire it on M1 to M4 without editing the LEF. It now cuts the
keep-out out of its obstructions on M1 to M4 and out of its footprint, which overlap shapes give as the outline less
the corner. M5 to M8 stay obstructed over the whole outline, because the block routes there. The kit's technology
LEF has its overlap layer commented out. Read with it, a macro whose OBS began with the overlap shapes lost every
obstruction in the layout tool's reader (``ODB-0176``, undefined layer OVERLAP), so the overlap shapes come last,
where only they are dropped.

The abstract check now runs with the kit's technology LEF and with a run-time copy that defines the overlap layer.
On release 3.0's abstract:

::

    FAIL  obstruction/keepout      18.0 x 24.0 um obstructed on M1 M2 M3 M4
    note  footprint                not judged in this session: the technology has no overlap layer
    Abstract check: 1 failed

    FAIL  obstruction/keepout      18.0 x 24.0 um obstructed on M1 M2 M3 M4
    FAIL  footprint/keepout        0 overlap shapes, 0.0 um2 of the die, 0.0 um2 of the keep-out
    Abstract check: 2 failed

On run BB's abstract, in the second session:

::

    pass  obstruction/routing      over the die on M1 M2 M3 M4 M5 M6 M7 M8, the keep-out excepted on M1 M2 M3 M4
    pass  obstruction/keepout      18.0 x 24.0 um open on M1 M2 M3 M4
    pass  obstruction/supply       0 supply pin shapes under an obstruction
    pass  footprint/keepout        2 overlap shapes, 32646.4 um2 of the die, 0.0 um2 of the keep-out
    Abstract check: all passed

No top level was placed or routed against the new abstract, and whether a given placer honours the overlap shapes
was not tried.

Hand-off SPEF
-------------

``final.spef`` was a copy of the ECO stage's own extraction, which uses the kit's default via resistances, and the
Liberty views and the hand-off SDCs were written from it, while sign-off and the ECO stage time the layout on the
extraction of ``flow/extract.tcl``. The flow now delivers that extraction of the ECO layout and writes the views
from it, and ``make views`` extracts ``final.def`` again and compares every net's total capacitance, coupling
capacitance and resistance with the delivered file. On release 3.0's SPEF:

::

    spef check: largest total capacitance difference 247.852% on u_matvec\._13195_
    spef check: largest coupling capacitance difference 244.740% on _0416_
    spef check: largest resistance difference 26.250% on u_prior\._00021_
    SPEF CHECK FAIL: 91766 nets beyond 0.1%, 0 nets missing, 0 nets not in the layout

On run BB's:

::

    spef check: 91766 nets delivered, 91766 extracted
    SPEF CHECK PASS: every net within 0.1% of the sign-off extraction

Run BB's ``final.spef`` and sign-off's own parasitics of the same layout (``parasitics/SS.spef``, ``TT.spef`` and
``FF.spef``) are the same file from the fourth line on, the lines before being the header with its date.

The port-skew and power checks read ``final.spef``, so their figures moved with it:

========================================== ================== ==================
Figure                                     Release 3.0 (BA)   Release 3.1 (BB)
========================================== ================== ==================
Port registers from the mean, SS and FF    10.8 and 8.8 ps    11.2 and 8.7 ps
Views' mean clock arrival, SS, TT and FF   287.0, 213.7 and   289.6, 216.3 and
                                           172.8 ps           175.4 ps
Standard cells, idle, half and full load   0.78, 7.41 and     0.78, 7.34 and
                                           12.58 mW           12.44 mW
Whole block, idle, half and full load      1.56, 9.66 and     1.56, 9.59 and
                                           16.97 mW           16.84 mW
========================================== ================== ==================

Full-load power of the standard cells still misses release 3.0's target of under 12.20 mW.

Run BB
------

Run BB took 35 minutes on 15 cores: the flow from the RTL to GDS, the whole sign-off, flat timing, the crosstalk
check and the project's own checks, the two new ones included.

::

    SIGNOFF PASS cgeq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FLAT TIMING PASS: worst hold move -0.04 ps (bound 1), worst setup move -0.09 ps (bound 5), worst port slack +35.53 ps, insertion spread at least 62.6 ps, 4 instances, runs FF_func, FF_shift, SS_func
    COUPLING ESTIMATE PASS: every path of the block keeps the goal after its estimate; 115323 paths to 58915 endpoints estimated; ...
    own checks: all passed

Setup at SS is +25.9 ps and hold at FF +7.7 ps in both modes, as in run BA, and the targets missed there stay
missed (signoff/pending). The views trial met every stream's budget at every corner (runs/views_trial.rst, section
Release 3.1), and the release run's verdict is in runs/release.rst.
