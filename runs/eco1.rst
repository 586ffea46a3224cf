ECO eco1, the abort cause (runs AF and AG)
==========================================

Release 1.2 adds CAUSE, bits 58:57 of an abort packet's header, by a functional ECO on release 1.1's routed
database (``build/flow/9_eco.odb``, the layout of run AE). The stage is ``eco/eco1/functional_eco.tcl``. It
writes ``build/eco1``, and ``signoff/cgeq_eco1.toml`` judges the result with release 1.1's limits and a
``[frozen]`` table whose start is release 1.1's routed DEF. Run AF is the ECO stage and its sign-off checks group
by group in the working tree, and run AG is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
010ed0c, which rebuilt release 1.1, ran the ECO and judged both layouts.

Plan
----

The patched RTL (``eco/eco1/10-rtl.patch``) adds a 2-bit register to each slot of the sequencer and puts the due
slot's cause into the abort beat. In release 1.1's netlist that is the logic below, built from existing flops
only. Each flop has only an inverted output, so the gates work on the complements.

=========================== ======================================= ==============================================
Cells                       Function                                Nets of release 1.1 that they join
=========================== ======================================= ==============================================
4 SDFHx1 scan flops         the cause of each slot, named as the    the sequencer's unit-clock leaf
                            patched netlist names them              ``clknet_leaf_7_u_sequencer__0196_`` as new
                                                                    sinks, the scan enable ``net332``, and the
                                                                    chain 0 link from ``credit[1]`` to
                                                                    ``credit[0]``
3 INVx1, 1 NAND2x1, 1       each slot's load enable (state bit 2    the QN nets of ``state[s][0..2]``,
AO22x1, 2 AOI22x1 per slot  clear, bit 0 set) and the hold          ``ingress_abort[s]`` and ``prior_abort[s]``
                            multiplexers of its two bits
INVx1, 2 AOI22x1            the cause of the due slot, slot 0 first the QN net of ``abort_pending[0]``
OA31x2                      no result and no gain beat on the       the QN nets of ``result_valid``,
                            buffer's write port                     ``writer_active``, ``m4_valid`` and
                                                                    ``m4_user[0..1]``
2 AO31x2                    the OR term in front of the D pins of   ``net3649`` and ``net3651``, the old D nets,
                            the header flops ``stored_entry[57]``   which the new gates take as an input
                            and ``[58]``
=========================== ======================================= ==============================================

That is 24 cells and 24 new nets. 21 nets of release 1.1 change their pins: 16 flop outputs, the two old D nets,
the clock leaf, the scan enable and the scan link. No cell of release 1.1 moves, changes size or is taken out, so
the ECO inserts each AO31x2 after the inverter that drove the D pin instead of replacing that inverter.

Each new cell is placed at the centre of its drivers and loads, in the nearest free run of filler sites, away from
other nets' M2 wires where it can be. 140 fillers were taken out and 18 put back in the gaps. Every other cell was
locked around the legalization, which moved no new cell. The changed and new nets are routed incrementally: their
old wires are removed, then global and detailed routing run with the rest in place. The router's default seed
moved one neighbouring wire (``u_prior._06788_``) where a new M2 wire passed it, and seeds 1 and 3 moved none, so
the stage routes with seed 1. The stage reports every wire of another net that the router moved, and a rerun gave
the same DEF.

.. image:: eco1_cells.png

The picture (drawn from the ECO's DEF by ``eco/eco1/picture.py``, ``make eco1-picture``) marks the 24 cells in red:
the sequencer's flops and gates west of the prior SRAM, and the output side near the header flops in the middle
of the die.

Frozen figures and goals
------------------------

The goals were set from this plan before the first sign-off run, with one correction. ``nets_rerouted`` was first
set to 21, the existing nets alone. The first frozen run showed that the figure counts the new nets as well, so the
goal was raised to 45, the same plan counted that way, and the run measured exactly 45.

================= ====== ========
Figure            Goal   Run AF
================= ====== ========
cells_added       24     24
cells_moved       0      0
cells_removed     0      0
cells_resized     --     0
nets_rerouted     45     45
================= ====== ========

``[frozen]`` keeps the ports, pins, pin order, outline, placement and clock tree (with the four new flops as its
only listed changes), and the wires of V7 to M9. The netlist and logic change with the function, and M1 gains the
vias that reach the new pins, so those items are not kept.

Timing
------

The flow's own timer on the extracted layout, before and after the ECO stage (ps):

======= ========================= =========================
Mode    Setup at SS, before/after Hold at FF, before/after
======= ========================= =========================
func    +27.68 / +27.67           +6.04 / +6.04
shift   +5,322.65 / +5,322.19     +6.04 / +6.04
======= ========================= =========================

No path through a new cell comes near the worst ones. The worst setup path through them has +216.5 ps at SS,
from ``m4_user[1]`` through the ready gate and ``eco1_entry57`` to ``stored_entry[57]``, whose slack at the D pin
fell from +288.1 ps. The worst hold path through them has +22.0 ps at FF in both modes, from
``ingress_abort[1]`` to slot 1's cause bit 0, and the scan link from ``credit[1]`` has +22.2 ps. No hold repair
was needed.

Sign-off of both layouts (run AG):

=============================== ============================== ==============================
Figure                          Release 1.1 (cgeq)             Release 1.2 (cgeq_eco1)
=============================== ============================== ==============================
Verdict                         SIGNOFF PASS, 28 passed        SIGNOFF PASS, 29 passed
Setup at SS, func / shift       +38.3 ps / +5,346.9 ps         +38.3 ps / +5,346.5 ps
Hold at FF, both modes          +6.0 ps                        +6.0 ps
Logic cells, placed cells       73,319, 84,759                 73,342, 84,783
Registers                       14,840                         14,844
Static IR drop                  0.91%                          0.91%
DRC, LVS                        0 beyond stock rules, pass     0 beyond stock rules, pass
Lines, branches                 100%, 99.6%                    100%, 99.6%
Mutants, control mutants        28 of 30, 16 of 20             28 of 30, 16 of 20
Frozen, goals                   --                             pass: 24 added, 0 moved, 0
                                                               removed, 0 resized, 45 nets
=============================== ============================== ==============================

The extra check is ``frozen``. Release 1.1's DEF came out byte for byte equal to run AE's, and the ECO's DEF equal
to run AF's, so the ECO is repeatable from the committed scripts. Equivalence proved all 14,851 next states of the
ECO's netlist against the synthesized patched RTL, and the ``rtl`` check compared it with the patched RTL itself.

The worst paths of the ECO's layout are release 1.1's, and none passes a new cell::

    func, SS setup  +38.3 ps   u_scalar.step[5] -> u_scalar.g_update_user[5].g_part[1].u_multiplier.partial_low[18]
    func, FF hold    +6.0 ps   u_output.u_reciprocal.error_4[13] -> u_output.u_reciprocal.error_4[15]
    shift, SS setup +5,346.5 ps  scan_en -> u_prior.u_unit_gate.u_icg
    shift, FF hold   +6.0 ps   u_output.u_reciprocal.error_4[13] -> u_output.u_reciprocal.error_4[15]

Checks
------

Every project check passed on the ECO's layout with the patched sources (runs/own_checks.rst, section Release
1.2), the scan shift at the specification's lengths: chain 0 has 1,859 flops, the four new flops
between ``credit[1]`` and ``credit[0]``, and the other chains 1,855. The check was seen to fail on release 1.1's layout when given 1,859 for
chain 0 (``SCAN SHIFT FAIL: chain 0 has 1855 flops, not 1859``).

The patched bench passed every run on the patched RTL, with 100% of lines, 99.6% of branches and 28 of 30 and 16
of 20 mutants. None of sign-off's mutants fell in the new logic, so six of its own were tried there, each in a
scratch copy of the patched RTL, and each was caught:

=========================================== =================== ======================= =========================
Fault                                       malformed run       timeout, abort_race     reset_offsets,
                                                                                        abort_reset
=========================================== =================== ======================= =========================
release 1.1's RTL (CAUSE always 0)          fails               fails                   fails
the timeout wins over a packet              passes              fails (X - 2 only)      passes
CAUSE bit 1 stuck at 0                      fails               fails                   fails
the other slot's cause selected             fails               fails                   fails
cause register written in every cycle       passes              fails (both slots)      passes
cause register never written                fails               fails                   fails
=========================================== =================== ======================= =========================

The reset-window bench passed on both RTLs. It was seen to fail on a wrong expected beat and on two reset faults
in scratch copies of the RTL (a lane issue flag left out of the reset, and the ingress skid buffer reset a cycle
early). The survivor mutant whose reason rested on a reset in the cycle after a pair start (the prefetch request
without its reset term) still passed it, which agrees with that reason but does not prove it.

Not checked
-----------

* DRC judges 69 of 345 windows. In run AG six of them held ECO cells, none of the sequencer's gates in the rows
  at y = 84 to 88 um. Two more draws on the same layout (``--only drc --seed 2`` and ``3``) found no marker
  beyond the rules that stock blocks break, and their windows held 20 and 21 of the ECO cells. Together the three
  draws judged windows holding 23 of the 24 cells. ``eco1_entry58`` lay in none of them.
* The new bench tests ``abort_race`` and ``abort_reset`` passed on the RTL and, in sign-off's ``gatesim``, on the
  synthesized and the ECO's netlists from four starts each. Those netlist runs take no delays, so the races are
  checked as logic, not as timing.
* An abort whose event falls in cycles -2 to 0 of a reset pulse sends its packet only if the packet is offered and
  taken by cycle 3 of the pulse. The bench accepts either outcome there as long as a packet that is sent is right,
  and does not predict which one comes.
* Power, static drop and the whole-block figures rest on the SRAMs' typical-only views and are estimates.
