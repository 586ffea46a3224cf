Integration notes
=================

Damavand-CGEQ is delivered as a flat ASAP7 hard macro of 222.75 x 148.50 um with one clock, ``clk``, at 941 ps. Its
core sits 2.16 um inside the outline on every side, and six SRAMs stand along its north and south core edges. The
ports, packets and reset are specified in Damavand-CGEQ interface.

Pins
----

Signal pins stand at the outline, on M4 on the west and east edges and on M5 on the north and south edges. The
floorplan holds each stream to a span of its edge, and the LEF abstract gives every pin's exact place.

================================ ====== ===== =====================================================================
Pins                             Edge   Layer Span
================================ ====== ===== =====================================================================
``gram_*``                       west   M4    y = 88.16 to 144.34 um, above the matched-filter SRAM
``prior_*``                      north  M5    x = 4.16 to 105.03 um, west of the Gram SRAMs
``dmap_*``                       east   M4    y = 4.16 to 122.50 um, below the keep-out
``clk``, ``rst_n``, ``scan_en``  south  M5    near the middle of the edge, in the gap between two SRAMs
``scan_in[n]``, ``scan_out[n]``  south  M5    side by side near x = (n + 0.5) * 27.84 um, clear of the SRAMs
================================ ====== ===== =====================================================================

Supply grid
-----------

The supply pins ``VDD`` and ``VSS`` are the block's own M9 straps. They run north to south over the whole core
(y = 2.15 to 146.35 um), 1.6 um wide, every 10.8 um for each net, with each ``VSS`` strap 3.2 um west of a ``VDD``
strap. Stacked vias take them straight down to the M1 and M2 rails. The block's M8 straps (1.6 um wide, east to west,
8.64 um apart for each net) stand only over the six SRAMs, where they join M9 to an M5 grid that reaches each SRAM's
own supply pins. Signals route on M2 to M7, and M1 serves only for pin access.

M8 over the block belongs to the block, whose straps over the SRAMs and via stacks from M9 to the rails use it. The
LEF abstract obstructs M5 to M8 over the whole outline and M1 to M4 over all of it but the keep-out. On M9 the
abstract shows only the supply pins. Your grid
must reach every strap, on M9 along the strap's own track or from the pad layer through V9. Place no wire or via of
your own on M8 over the block, and nothing on M9 there but the joins of your grid to the straps.

The block's own static drop was 1.05% of the supply on release 3.1's layout (run BB), against the specification's 2% per rail. It is an
estimate that rests on the SRAMs' power from their typical-only views under the bench's workload. The drop in your grid adds to
it, so the two levels must share the 2%.

Keep-out
--------

The northeast corner holds an 18 x 24 um keep-out (x = 204.75 to 222.75 um, y = 124.50 to 148.50 um) for the SoC's
process and thermal monitor. The block places no cell there, its rows and rails stop short of it, and it draws no
wire or via on M1 to M4 there. Its M5 to M7 signals and its M9 straps may cross the corner, and no SRAM stands within
10 um of it.

In the LEF abstract the keep-out lies outside the block's footprint, which overlap shapes (``LAYER OVERLAP``) give
as the outline less the corner, and it has no obstruction on M1 to M4. The obstructions on M5 to M8 cover it,
because the block routes there. The kit's technology LEF has its overlap layer commented out, so read a technology
LEF that defines it (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``) when you place the monitor in the corner. With the
kit's file as it is, the reader drops the overlap shapes with a warning, keeps every obstruction and takes the whole
outline as the footprint.

Clock and port timing
---------------------

Each port budget of the specification is the part of the cycle that the path outside the block may take, counted
from the mean clock arrival at the block's registers. For an input it runs from that clock edge to the pin, and for
an output from the pin to the next edge. Hold is checked against an outside delay of zero, so an input must not
change before the block's mean clock arrival.

======================================= ====== ============== ==============
Ports                                   Edge   Functional     Scan shift
======================================= ====== ============== ==============
``gram_*``                              west   376 ps         3 ns
``prior_*``                             north  518 ps         3 ns
``dmap_*``                              east   423 ps         3 ns
``rst_n``                               south  470.5 ps       3 ns
``scan_en``, ``scan_in``, ``scan_out``  south  282.3 ps       3 ns
======================================= ====== ============== ==============

The budgets hold in both directions of each stream, ``tready`` included. ``rst_n`` has half the period, and the scan
ports have 30% of the period in either mode. In functional mode ``scan_en`` is held low.

On release 3.1's layout (run BB) sign-off measured the mean clock arrival at the block's registers, with the
constraints' driver on ``clk``, at 329 ps at the slow corner, 241 ps at the typical one and 192 ps at the fast one.
Every functional port register lay within 21.1 ps of that mean at the slow corner (sign-off's bar is 5% of the
period, 47 ps), and the project's own check, against 25 ps (the specification's bar for these registers is 30 ps),
found them within 11.2 ps at the slow corner and 8.7 ps at the fast one. The Liberty views give the arrival from an
ideal edge at ``clk`` without the port driver (290, 216 and 175 ps). To use the budgets as they stand, clock your registers on each
interface at the block's mean arrival, which lies that insertion after the edge at the ``clk`` pin. The Liberty
views carry the insertion in their arcs, so a top-level timing run with them sees it at each corner.

Sign-off's shift-mode port-skew figure (21.1 ps on run BB, against 5% of the 10 ns shift period) counts every
register of the block, because ``scan_en`` reaches them all. It is not the figure that the specification's 30 ps
bar applies to, which is that of the functional port registers above.

The SRAMs have only a typical view, so the constraints derate their delays by 10% at both corners.

Hold at the cluster
-------------------

The block keeps hold slack at FF of at least 6 ps in both modes on sign-off's own figure, and every hold path inside
it keeps 6 ps more than its own estimated crosstalk loss (Damavand-CGEQ specification, section Hold margin). On
release 3.1's layout (run BB) sign-off measured +7.7 ps in both modes. The margin holds in flat timing of the cluster under these
conditions:

* the block's cells are timed with the specification's 5% derates and 10 ps of hold uncertainty, on the delivered
  SPEF, with clock reconvergence pessimism removed down to the block's clock pin;
* the inputs of a gate are timed one at a time. A timer that treats inputs switching together as one event read a
  few endpoints of release 2.0 up to 4.0 ps lower at FF, which the 5 ps allowance for the top's own timer covers;
* the clock may reach ``clk`` through the top's own tree and wire. The project's flat run (``make flat-timing``)
  hangs four instances on a tree of BUFx16f and BUFx12f with M5 wire whose insertion differs by 62.6 ps at FF, and
  the hold slack of each instance's 2,000 worst internal endpoints moved by at most 0.04 ps on release 3.1. With the pessimism
  removal turned off at the top, the same run moved them by up to 81.7 ps on release 2.0.

Crosstalk between the block's own nets is in its margin. Coupling between the top's wires and the block's pins is
not, nor is the top's own extraction, which the 5 ps allowance stands for.

Port paths are timed with no delay outside the block, against the block's mean clock arrival. In the flat run a
top register clocked at the instance's mean arrival launches into ``gram_tdata``, ``gram_tvalid`` and
``gram_tlast``, 40 um of wire away, and one captures ``dmap_tdata``, ``dmap_tvalid`` and ``dmap_tlast``. Their worst
hold slack at FF on release 3.1's layout was +59.9 ps into the block and +35.5 ps out of it, with the top
registers clocked 6.4 ps ahead of the instance's mean arrival. The clock skew between a
register that launches into the block and the block's mean arrival, less that register's fast clock-to-output
delay and wire, must stay within the first figure, and likewise for a register that the block's outputs reach.

Scan test
---------

The flops form eight chains, from ``scan_in[n]`` to ``scan_out[n]``. On the layouts of releases 2.0 and 3.0 chains 0
and 1 hold 1,857 flops and chains 2 to 7 hold 1,855, 14,844 in all. On release 1.1's layout each chain holds 1,855 flops,
14,840 in all, and release 1.2 adds the four flops of the abort cause to chain 0, which then holds 1,859. The chains are stitched by placement and reordered by clock leaf and clock arrival after the tree, so their order is given by
the netlist, not by the RTL. Each scan flop passes its inverted output to the next one, so a chain of odd length
inverts. A bit that enters ``scan_in[n]`` leaves ``scan_out[n]`` complemented, as many cycles later as the chain has
flops.

To shift, hold ``scan_en`` high and run ``clk`` at 10 ns. While ``scan_en`` is high every clock gate is open and
every SRAM holds its chip enable low, so a shift keeps the SRAM contents. Shift mode is timed at 10 ns with
``scan_en`` free, so a capture edge at the shift clock is timed too. A capture at the functional clock is not part
of either mode. A shift leaves the control registers with chain data, so hold ``rst_n`` low for at least 8 cycles
before functional traffic.

The netlist also holds 126 spare scan flops (``spare_g*_sdfhx1_*``, two in each of 63 spare groups), which are not
in any chain. Their clock, data, scan-in and scan-enable pins are tied low and their outputs are open, so they
appear in timing as unclocked registers and in test as flops outside the chains. Leave them out of your fault
list. A later metal-only change that uses a spare flop may join it to a chain, which then grows by one flop and no
longer inverts if its length becomes even; such a change gives the new lengths.

Abort causes
------------

From release 1.2 (and in release 2.0's RTL) an abort packet says why its batch was dropped, in CAUSE (output header bits 58:57, see
Damavand-CGEQ interface, section Output packet). The table gives what firmware can learn from each value.

===== ==================== ========================================================================================
CAUSE Abort                What it points to
===== ==================== ========================================================================================
0     load timeout         the Gram engine or the matched-filter source fell behind, or stopped, for this batch
1     malformed load       a Gram or matched-filter packet of the wrong length, or with RB at or above the batch's
                           RBS, so a fault of that producer or of the link
2     priors timeout       the decoder did not return the priors of the pass within the timeout, counted from the
                           end of the pass's output, so a long stall on ``dmap`` counts too
3     malformed priors     the decoder sent a prior packet of the wrong length for the batch
===== ==================== ========================================================================================

A timeout (0 or 2) usually calls for a longer TIMEOUT in the configuration, or for a look at the load of the
producer, while 1 and 3 are faults of the producer that sent the packet, which DROPS also counts. A timeout can
also come from the block's own holds: a prior header is held while its batch still runs the pass before, and the
other slot's priors behind it wait, and a stale prior packet that is still streaming delays the next one. When a malformed packet
and the timeout end a batch in the same cycle, CAUSE names the packet, so a malformed packet that ends the batch is
never reported as a timeout. A malformed packet that ends after the timeout is dropped and counted in DROPS only,
so a timeout abort whose DROPS grew in the same window may have a malformed packet behind it.

Release 1.1 sends 0 in these bits, which reads as a load timeout. Firmware that has to serve both releases must
take the release from the SoC's configuration, because no register of the block gives it.

Header mask
-----------

From release 2.1 on, bits 31:24 of every output header, result and abort packets alike, carry MASK of the batch's
configuration packet (Damavand-CGEQ interface, section Active-user mask). Release 2.0 and older releases send zero
there. Your demapper can then tell an inactive user's zero symbol and gain from an active user's without a side
channel. Every other port behaviour, the timing of the streams and the throughput of 96 cycles for each subcarrier
and pass are those of release 2.0.

Release 2.1 is made from release 2.0's layout by a change in the metal layers alone, so its base layers are
release 2.0's: the same cells in the same places, fill included, and the same outline, pins, pin order, SRAM places,
clock tree and scan chains. The change routes M1 to M5 and V1 to V4 again over 144 nets, and V5, M6 to M9 and V6 to V8
keep release 2.0's masks. A top level drawn for release 2.0 takes release 2.1's abstract unchanged. Re-read the
Liberty views, the netlist and the SPEF of release 2.1, since 64 spare cells of release 2.0 are now logic.

Release 3.0 carries the mask in its RTL. It is a new base layer set with the same outline, pins and pin order as
release 2.0, so a top level drawn for release 2.0 takes its abstract, but its Liberty views, netlist and SPEF must be
read anew.

Release 3.1 is release 3.0's layout cell for cell. Its abstract leaves the keep-out open on M1 to M4 and outside the
footprint, and its SPEF, Liberty views and SDC files come from the extraction that sign-off times. A top level
drawn for release 3.0 takes release 3.1's abstract and netlist, but must read its Liberty views and SPEF anew.

Hand-off views
--------------

``make views`` builds the set below from the routed layout in ``build/flow`` and copies it into
``build/flow/handoff``. The sets of releases 2.1 and 2.0 are built at their commits (README, section Releases).

================================== ================================================================================
File                               Content and how it is built
================================== ================================================================================
``final.gds``                      The routed layout with the kit's drawn cells merged in. The SRAMs stay as their
                                   abstracts, because the kit has no layout for them.
``cgeq.lef``                       Abstract of the routed layout, with the signal pins on M4 and M5, the supply
                                   pins on M9, obstructions over the whole outline on M5 to M8 and over all of it
                                   but the keep-out on M1 to M4, and overlap shapes that leave the keep-out outside
                                   the footprint. ``make views`` reads it back with the kit's technology LEF and
                                   with one that defines the overlap layer.
``cgeq_CORNER.lib``                Timing models at the slow corner (SS, 0.63 V, 100 C), the typical one (TT,
                                   0.70 V, 25 C) and the fast one (FF, 0.77 V, 0 C), named for CORNER ``slow``,
                                   ``typical`` and ``fast``. They are written from the routed layout with the
                                   delivered SPEF and propagated clocks. Each corner is written in a
                                   session of its own, because a session with several corners gives the fast view
                                   slow delays. Each reads a copy of the functional SDC without its
                                   ``set_driving_cell`` lines, because the port driver would otherwise count into
                                   every arc.
``final.v``                        Netlist of the routed layout, scan chains included.
``final.spef``                     Parasitics of the routed layout, extracted as sign-off extracts them, with the
                                   kit's one set of rules and sign-off's via resistances. One file serves every
                                   corner, as in sign-off. ``make views`` extracts the layout again and compares
                                   every net's capacitance and resistance with it. On run BB the file equalled
                                   sign-off's own parasitics line for line below the header.
``cgeq_func.sdc``,                 Constraints of the functional and scan shift modes, written by the timer from
``cgeq_shift.sdc``                 the routed layout and the delivered SPEF, each in a session of its own at the
                                   slow corner.
================================== ================================================================================

The project's own SDC finds the register at the mean clock arrival through a procedure of the sign-off
installation. The hand-off SDC files name that register as the reference pin of every port budget instead, so the
netlist, the parasitics and these files time the block with nothing else. The timing-model writer leaves out the
constraints' 5% derates, so the Liberty views are nominal: derate them at the top as you derate your own cells.
``make views-trial`` reads the abstract into the router and each view into the timer, as an integrator would, and
times one port arc of each stream against its budget (runs/views_trial.rst).

Power figures
-------------

The power figures are those of release 3.1's layout (run BB), taken at the typical corner (TT, 0.70 V, 25 C) with
the delivered SPEF. The activity comes from the bench's idle window and the steady-state windows of its
halfload and workload runs, with four and eight users active, traced on the routed netlist. Each SRAM's power comes
from its Liberty with the traced activity of its pins. The SRAMs have only typical views, which give their pin
loads and their own power, so every figure below is an estimate.

======================= ============================== ============================== =========================
Activity                Standard cells                 Whole block, SRAMs included    Limit, both columns
======================= ============================== ============================== =========================
Idle                    0.78 mW, 6.3% of full load     1.56 mW, 9.2% of full load     at most 15% of full load
Half load, four users   7.34 mW, 59.0% of full load    9.59 mW, 57.0% of full load    at most 60% of full load
Full load, eight users  12.44 mW                       16.84 mW                       none, the reference
======================= ============================== ============================== =========================

The idle window is 20,000 cycles with no traffic. The load windows are six passes (27,648 cycles) from the second
pass's first result on ``dmap`` to the eighth's. Each SRAM is clocked only in the cycles in which it is read or
written, so an idle SRAM draws its leakage alone (0.13 mW). The SRAM figures leave out the macros' read-data
outputs, whose activity the timer doesn't take. runs/own_checks.rst breaks the figures of releases 1.1 and 2.0 down
by unit and by macro.
