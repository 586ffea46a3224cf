ECO eco2, the header mask (runs AO to AT)
=========================================

Release 2.1 puts MASK of the batch's configuration packet into bits 31:24 of every output header, result and abort
packets alike. It is made by ECO eco2 on release 2.0's routed layout (``build/flow/final.def``, the layout of run
AN) in metal alone: every new gate, repeater and inverter is an unused spare cell of release 2.0, and only the nets
whose pins change are routed again. The stages are ``eco/eco2/edit.tcl``, ``eco/eco2/route.tcl``,
``eco/eco2/splice.py`` and ``eco/eco2/finish.tcl``, run by ``make eco2`` into ``build/eco2``, and
``signoff/cgeq_eco2.toml`` judges the result with the limits of release 2.0, its hold goals, and a ``[frozen]``
table whose start is release 2.0's routed DEF. The plan is doc/plan.rst, section Header mask ECO, reviewed in rows
K1 to K5 of doc/design_review.rst.

The change
----------

The RTL patch (``eco/eco2/10-rtl.patch``) gives the output unit both slots' masks, and puts ``result_mask`` into a
result header and ``slot_mask[abort_slot]`` into an abort header. The model, the cases and the bench take the
change as patches too. Every case's expected output changes, since every case has a batch with a nonzero mask, and
four cases are new: ``mask_aborts`` (aborts while loading and while waiting, with masks 5a, a5, ff and 00, each
followed by a new batch in the slot), ``mask_slots`` (masks 00 and ff in flight together, then 96 and 69), and
``mask_reset_pre`` and ``mask_reset_post`` (a reset that cuts a batch, with each slot's mask complemented across
it). The bench compares bits 31:24 of every header with the model and checks that bits 23:0 are zero. On release
2.0's RTL the patched bench fails in every run that sends a header with a nonzero mask, for example with
``MASK 00, expected ff``.

Mapping as built
----------------

The edit stage maps the change onto 64 spare cells of 16 groups, as the plan lays out. The table gives each new
gate, the spare cell that it became, and the distance (Manhattan, between cell centres) to the farthest driver of
its inputs and to the farthest load of its output:

========================= ======================== ======== ======== ======
New gate                  Spare cell               In (um)  Out (um) Tied
========================= ======================== ======== ======== ======
pending                   spare_g33_invx4_0            10.8     23.3
pending_n_copy            spare_g33_invx1_0             1.9     25.1
abort_select0             spare_g33_aoi22x1_0           4.1      2.3
abort_mask0               spare_g33_bufx4_0             2.3     79.6
abort_mask_far0           spare_g27_bufx4_0            79.6     99.1
abort_select1             spare_g33_aoi22x1_1           7.3      3.8
abort_mask1               spare_g33_bufx2_0             3.8     80.2
abort_mask_far1           spare_g27_bufx2_0            80.2     58.0
abort_select2             spare_g32_aoi22x1_0          23.5      2.0
abort_mask2               spare_g32_bufx4_0             2.0     85.7
abort_mask_far2           spare_g26_bufx4_0            85.7    113.4
abort_select3             spare_g32_aoi22x1_1          22.9      2.5
abort_mask3               spare_g32_bufx2_0             2.5     85.0
abort_mask_far3           spare_g26_bufx2_0            85.0     72.0
abort_select4             spare_g44_aoi22x1_0          25.1      3.2
abort_mask4               spare_g44_bufx4_0             3.2    120.9
abort_mask_far4           spare_g19_bufx4_0           120.9     58.8
abort_select5             spare_g44_aoi22x1_1          23.8      2.7
abort_mask5               spare_g44_bufx2_0             2.7     79.6
abort_mask_far5           spare_g36_bufx4_0            79.6     99.2
abort_select6             spare_g34_aoi22x1_0          24.3      2.0
abort_mask6               spare_g34_bufx4_0             2.0     40.6
abort_mask_far6           spare_g36_bufx2_0            40.6    119.5
abort_select7             spare_g34_aoi22x1_1          26.5      3.4
abort_mask7               spare_g34_bufx2_0             3.4     81.3
abort_mask_far7           spare_g19_bufx2_0            81.3     57.3
valid_n                   spare_g27_invx1_0            21.1      1.3
writer_valid              spare_g27_nand2x1_0          11.7     60.3
first_beat                spare_g27_ao31x2_0           17.7      3.6
first_beat_n              spare_g27_nand2x1_1           3.6     60.5
writer_valid_far          spare_g20_bufx4_0            60.3     20.9
first_beat_n_far          spare_g20_bufx2_0            60.5     19.7
result_header             spare_g21_nor2x1_0           53.1     24.0
abort_header              spare_g21_nor2x1_1           53.9     23.8
result_mask7              spare_g37_invx4_0             5.8     79.3
header_mask_n7            spare_g21_aoi22x1_0          79.3      3.5
entry_n7                  spare_g21_invx1_0            18.4      1.5
merge7                    spare_g21_nand2x1_0           3.5      3.5
result_mask5              spare_g37_bufx4_0            30.0     79.4
header_mask_n5            spare_g21_aoi22x1_1          99.2      1.9
entry_n5                  spare_g21_invx1_1            18.8      1.1
merge5                    spare_g21_nand2x1_1           1.9      4.4
result_mask4              spare_g39_invx4_0            13.7     42.1
header_mask_n4            spare_g21_aoi22x1_2          58.8      1.2
entry_n4                  spare_g21_invx1_2            19.2      3.0
merge4                    spare_g21_oai21x1_0           3.0      7.2 A2
result_mask0              spare_g20_invx4_0            13.4     39.1
header_mask_n0            spare_g13_aoi22x1_0          99.1     22.2
entry_n0                  spare_g21_invx4_0            12.0      1.8
merge0                    spare_g21_oai22x1_0          22.2      4.7 A2,B2
result_mask6              spare_g50_invx4_0            10.1     84.8
header_mask_n6            spare_g13_aoi22x1_1         119.5     43.4
entry_n6                  spare_g29_invx1_0            12.1      1.2
merge6                    spare_g29_nand2x1_0          43.4     23.5
result_mask3              spare_g37_invx1_0            11.0     57.1
header_mask_n3            spare_g29_aoi22x1_0          72.0      2.4
entry_n3                  spare_g29_invx1_1            13.9      1.5
merge3                    spare_g29_nand2x1_1           2.4     20.5
result_mask2              spare_g39_invx1_0            10.3     63.4
header_mask_n2            spare_g13_aoi22x1_2         113.4      1.8
merge2                    spare_g13_nand2x1_0          20.1     12.7
result_mask1              spare_g37_bufx2_0            30.5     58.5
header_mask_n1            spare_g20_aoi22x1_0          58.5     43.4
merge1                    spare_g13_nand2x1_1          43.4     15.6
========================= ======================== ======== ======== ======

Bit 31's old data is taken ahead of the hold buffer ``hold22156``, and bits 25 and 26 take the input of the
inverters ``rebuffer2964`` and ``rebuffer2968``, which were the last cells before their flops. These three cells
keep their inputs, and their output nets keep their driver and no load. Two merge gates are an OAI21
(``spare_g21_oai21x1_0``, A2 tied) and an OAI22 (``spare_g21_oai22x1_0``, A2 and B2 tied), which the list of used
cells gives in its last column.

.. image:: eco2_cells.png

The picture (``make eco2-picture``, drawn from the ECO's DEF by ``flow/cells_picture.py``) marks the 64 cells in
red: the sequencer's gates in the west, the writer's decode and the relays in the middle, and the header gates by
the output unit's write port in the east.

Nets and layers
---------------

144 nets changed their pins: 64 new nets, 27 register outputs, 4 outputs of existing gates, 11 nets of the entry
flops' old data and 38 tie nets. The routing stage held the other 99,492 signal nets as special wiring, routed the
144 on M2 to M5 (3,888 um of wire and 2,951 vias, no violation by the router's count), and the splice found every other net's
DEF entry equal to release 2.0's, line for line. Sign-off's ``frozen`` check then gave:

::

    pass ports: 0 changes            pass placement: 0 changes
    pass outline: 0 changes          pass base_layers: 0 changes
    pass pins: 0 changes             pass clock_tree: 0 changes
    pass pin_order: 0 changes        pass layer/V5, M6, V6, M7, V7, M8, V8, M9: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=144

The layers that changed are M1 (the pads of new V1 vias), V1, M2, V2, M3, V3, M4, V4 and M5. A first trial that also
held M1 failed with 122 changes, all new VIA12 cuts at the new pins.

Timing, power and the other checks
----------------------------------

========================================= ============================ ============================
Figure                                    Release 2.0 (run AN)         Release 2.1 (ECO layout)
========================================= ============================ ============================
Setup at SS, block (sign-off)             +26.5 ps                     +26.5 ps
Hold at FF, both modes (sign-off)         +17.8 ps                     +17.8 ps
Setup at SS, new paths (flow's timer)     --                           +28.1 ps
Hold at FF, new paths (flow's timer)      --                           +44.7 ps
Setup at SS, block (flow's timer)         +20.5 ps                     +19.9 ps
Hold at FF, block (flow's timer)          +19.0 ps                     +18.9 ps
Power by sign-off (typical corner)        22.465 mW                    22.470 mW
Signal wire                               593,036 um                   596,480 um
Static IR drop                            1.06%                        1.06%
Clock slew, port skew (sign-off)          26.3 ps, 22.0 ps             26.3 ps, 22.0 ps
========================================= ============================ ============================

Sign-off's worst paths of the block are release 2.0's, and by the flow's timer the new paths stay 8.2 ps above the
block's worst setup path. The worst new path in setup is the old data of bit 26 through the existing inverter and a merge gate in the
group south of its flop (+28.1 ps); before routing the edit stage estimated +46.3 ps. The worst new path in hold
is the old data of bit 31 from ``gain_hold[31]`` (+44.7 ps), now that its hold buffer is bypassed. No pin breaks a
slew or load limit, and the antenna check after routing found no violation. The kit has no antenna rules in
sign-off.

Equivalence
-----------

Sign-off's equivalence compares the ECO's netlist, register by register, with a synthesis of the patched RTL. It
did not finish in any of four attempts:

======================================================= ================================================
Attempt                                                 Next states undecided (of 14,851)
======================================================= ================================================
Usual time, fresh synthesis of the patched RTL (AO)     14,848: the first proof step ran out of time
Three times the time (AP, and AQ on the final layout)   547: update multipliers, step registers, reciprocals
Synthesis that follows release 2.0's operator           165: the update multipliers of users 1 and 2 and
choices, three times the time (AR)                      the step registers of the scalar unit
The same at eight times the time (AS)                   165
======================================================= ================================================

A fresh synthesis of the patched RTL differs from release 2.0's throughout: the scalar unit alone has 1,264 cells
fewer, because a small change of the text draws the cells anew. Where the multipliers are built otherwise than in
the layout, the proof has no inner points to match, and more time did not help. With release 2.0's operator
choices (``SYNTH_EARLIER``), 208 of 218 operators were built as before, and the ten that were not, whose timing
differed, hold the 165 points. The item stands in signoff/pending as a ``tool:`` row.

The ECO touches none of those registers. The own check ``eco2-cone-check`` compares the ECO's netlist with release
2.0's and follows the 72 cells that read another driver than before (the 64 spare cells and the eight header flops)
to the registers that they reach: the eight header flops of bits 24 to 31 and nothing else. Every other register
keeps release 2.0's cone gate for gate, and run AN proved those cones equal to release 2.0's synthesis. Sign-off's
``rtl`` check compared the ECO's netlist with the patched RTL and passed, with 1,657 of 45,255 compare points, all in
the lanes' products, resting on 20,000 random cycles. The project's equivalence tool, run by hand on the ECO's
netlist against the patched RTL with release 2.0's synthesis as hints, ended inconclusive after 15 minutes, with
no relation found for 5,897 registers; it is not part of the flow.

Runs
----

======= ====================================================== ==================================================
Run     What                                                   Result
======= ====================================================== ==================================================
AO      first ECO layout: 54 cells, 129 nets, new wires on     whole sign-off: 28 checks pass, setup +26.5 ps,
        M2 to M6; M6 and V5 changed by two result mask nets    hold +17.8 ps; equivalence left 14,848 of 14,851
                                                               next states undecided (its proof ran out of
                                                               time), no record row yet
AP      AO's equivalence at three times the time               547 next states undecided, in the update
                                                               multipliers and the step registers
AQ      M6 and V5 held: new wires on M2 to M5, relays, merge   whole sign-off: every check passes but
        groups by path length, 64 cells, 144 nets (the         equivalence (547 undecided) and the record;
        release layout)                                        ``make views views-trial`` meets every budget
AR      AQ's layout against a synthesis of the patched RTL     165 next states undecided
        that follows release 2.0's operator choices
AS      AR at eight times the time                             165 next states undecided, the same as AR
AT      ``make signoff SIGNOFF_FLAGS=--record`` on a clean     release 2.0: SIGNOFF PASS, 29 checks, AN's
        checkout of commit c36af40                             figures; release 2.1: SIGNOFF OPEN, 28 checks
                                                               pass and equivalence is open (165 undecided);
                                                               every own check passes on both layouts
======= ====================================================== ==================================================

What failed on the way
----------------------

* The first mappings put one bit on each group's single AO31, so that the merge gates stood 60 to 120 um from
  their flops and setup missed by 355 ps before routing. Merging by an inverter and a NAND2 fixed it.
* Capping the new wires at M5 broke the slew limit on the runs from the sequencer and the decode (up to 345 ps
  against 320 ps) until the relays were added, and a merge group chosen by distance to the midpoint of a bit's
  path put the inverter and the merge gate in different groups (+1.1 ps). Placing both by the path's length gave
  +28.1 ps.
* The equivalence proof against a fresh synthesis of the patched RTL did not finish (runs AO to AS).

What was not checked
--------------------

* No flat timing of several instances was run.
* Sign-off's DRC judges 69 of 345 windows, drawn anew for each layout.
* The new paths' timing comes from the flow's timer; sign-off times every path but names only the worst.
