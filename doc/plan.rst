Damavand-CGEQ specification
===========================

Damavand-CGEQ solves ``(G + N0*diag(1/v)) z = y + N0*diag(1/v) m`` for eight users on every subcarrier of a
batch, by conjugate gradients warm-started from the previous pass's z. G is the resource block's Gram matrix, y
the matched-filter output, and m and v the decoder's soft means and variances. It is one flat ASAP7 hard macro,
``cgeq``, clocked at 1.0625 GHz (941 ps). The ports and packets are given in the interface document. This
document gives the arithmetic, the schedule, the units and the physical plan.

Because the block is one flat level with no hardened partition, its sign-off timing is the flat timing of the
whole block.

Number formats
--------------

Every value is an integer. The table gives its width and the number of fraction bits that give it meaning.

=================================== ======= ========= ===============================================
Quantity                            Width   Fraction  Notes
=================================== ======= ========= ===============================================
G, A, y, b, z, r, p, q, d           16      12        signed; complex ones as real and imaginary parts
soft mean m (each component)        8       7         signed
variance v                          8       7         unsigned, 128 is 1.0 and is the value with no prior
N0                                  16      12        unsigned
variance reciprocal R               16      8         unsigned
gain estimate                       16      15        unsigned, at most 32768
lane accumulator, sigma, rho        36      24        signed
=================================== ======= ========= ===============================================

Two helper operations are used throughout.

``rnd(x, s)`` divides x by ``2^s`` and rounds half away from zero: ``(x + 2^(s-1)) >> s`` for x at least zero,
and ``-((-x + 2^(s-1)) >> s)`` for negative x. ``rnd(x, 0)`` is x.

``sat16(x)`` limits x to the range -32768 to 32767. Every write of a 16-bit quantity goes through ``sat16``.

Prior terms
-----------

The variance reciprocal table has 256 entries, ``R[0] = 65535`` and ``R[v] = floor((32768 + floor(v/2)) / v)``
for v from 1 to 255, which is 32768/v rounded half up.

For each active user k of a subcarrier:

* ``d_k = sat16(rnd(N0 * R[v_k], 8))``, never negative.
* ``A_kk.re = sat16(G_kk.re + d_k)`` and ``A_kk.im = G_kk.im``. Every other entry of A is the Gram entry.
* ``b_k = sat16(y_k + rnd(d_k * m_k, 7))`` for the real and the imaginary part alike.

In pass 0 every user takes ``m = 0`` and ``v = 128``, so ``d_k = sat16(rnd(N0 * 256, 8)) = N0`` limited to 32767.
For an inactive user, b, z0 (whatever the warm-start macro holds) and every q element are zero, d is not added to its
diagonal, so its r, p and z stay zero, and its gain is zero. The gains are formed again in every pass from that
pass's A_kk.

Gain estimate
~~~~~~~~~~~~~

For an active user, ``g_k = G_kk.re / A_kk.re`` in 15 fraction bits, formed with the reciprocal below:
if ``G_kk.re <= 0`` or ``A_kk.re <= 0`` then ``g_k = 0``; otherwise, with ``(mant, shift) = recip(A_kk.re)``,
``g_k = min(32768, rnd(G_kk.re * mant, shift - 15))``.

Reciprocal
----------

``recip(x)`` takes a positive integer x below ``2^36`` and returns a 16-bit mantissa and a shift with
``1/x`` close to ``mant / 2^shift``. It is used for sigma, rho and the gains.

1. ``L`` is the bit length of x (1 to 36). ``xm = (x << (36 - L)) >> 20``, the top 16 bits with the leading one
   in bit 15.
2. The seed table has 256 entries, ``SEED[i] = floor(2^31 / (32768 + 128 i + 64) + 1/2)``, and
   ``y0 = SEED[xm[14:7]]``.
3. One Newton step: ``t = xm * y0``, ``u = 2^32 - t``, ``y1 = min(65535, (y0 * u + 2^30) >> 31)``.
4. ``mant = y1`` and ``shift = L + 15``.

Mantissa of a sum
~~~~~~~~~~~~~~~~~

``mantissa(x)`` of a non-negative 36-bit x is ``(x << (36 - L)) >> 20`` with L its bit length, and 0 for x = 0,
whose bit length is 0.

Scaled products
~~~~~~~~~~~~~~~

A step size is a pair ``(mant, exp)``, an unsigned 16-bit mantissa and a signed exponent, worth
``mant * 2^exp``. ``apply(x, mant, exp)`` for a 16-bit x is:

* ``w = x * mant``, a 32-bit signed product;
* if exp is at least zero, ``w << min(exp, 18)``; otherwise ``rnd(w, min(-exp, 40))``;
* the result limited to the range ``-2^17`` to ``2^17 - 1``.

The update that adds it then applies ``sat16``.

Direction scaling
-----------------

Every direction after product 0 is scaled by a power of two before it enters the lanes, so that q keeps its
significant bits when p is small and stays in range when a strong prior makes A large. For a vector of 16
components c (eight complex entries), ``rsb(c)`` is the number of leading bits of the 16-bit c that repeat its sign
bit, 0 to 15. The exponent is ``e = (min over components of rsb(c)) - 4``, from -4 to 11. The scaled direction is
``p_s = p << e`` for e at least zero and ``rnd(p, -e)`` per component otherwise. Its components lie within -2048 to
2048, and the largest is at least 1024 in magnitude unless p is zero.

Conjugate gradients
-------------------

The matrix-vector product ``q = A u`` of the lanes is, for each active row k,
``acc_k = sum over j of A_kj * u_j`` in complex arithmetic (``re = a.re*u.re - a.im*u.im``,
``im = a.re*u.im + a.im*u.re``), summed without loss in 36 bits, and ``q_k = sat16(rnd(acc_k, 12))`` for each
part. Inactive rows give ``q_k = 0``.

A dot product ``<a, b>`` is ``sum over k of (a_k.re * b_k.re + a_k.im * b_k.im)``, exact in 36 bits, with 24
fraction bits.

For each subcarrier and pass, with K iterations:

1. Product 0: ``q = A z0``. ``r = sat16(b - q)`` per part, ``p = r``, ``rho = <r, r>``, and ``(p_s, e)`` is
   the scaled p.
2. Each iteration: ``q = A p_s`` and ``sigma = <p_s, q>``.

   * If ``sigma <= 0`` or ``rho = 0``, the iteration changes nothing: z, r, p_s, e and rho are held.
   * Otherwise ``(ms, ss) = recip(sigma)`` and ``alpha = ((mantissa(rho) * ms) >> 16, L(rho) + e - ss)``.
     ``z = sat16(z + apply(p_s, alpha))`` and ``r = sat16(r - apply(q, alpha))`` per part.
     ``rho_new = <r, r>``. ``(mr, sr) = recip(rho)`` and
     ``beta = ((mantissa(rho_new) * mr) >> 16, L(rho_new) - sr - e)``.
     ``p = sat16(r + apply(p_s, beta))`` per part, ``(p_s, e)`` is the scaled p, and ``rho = rho_new``.

3. After the last iteration, z goes to the output and to the warm-start macro.

Here ``L(x)`` is the bit length of x. The held iteration covers the case in which q rounds to zero, so sigma is
zero while rho is not (one weak user, or two strongly correlated ones), and the case rho = 0. The scaling of the
direction keeps q from rounding to zero for a weak user whose residual is small but not zero.

The reference model (model/) is the executable form of this section and the interface document. It gives every
output beat bit for bit.

Schedule
--------

A batch is 48 subcarriers in four resource blocks of 12, or fewer (RBS). Two batches are in flight in slots 0 and
1. Each slot moves through these states:

========== ====================================================================================
State      Left when
========== ====================================================================================
FREE       a well-formed configuration packet opens it
LOAD       every Gram and matched-filter packet of the batch is in (to RUN pass 0), or on an abort
RUN        the last pair of the pass has left the lanes and its results are written
WAIT       the priors of the next pass are complete (to RUN), or on an abort
DRAIN      the outputs of the last pass, or the abort packet, have left the output buffer
========== ====================================================================================

The timeout counts every cycle in LOAD and WAIT and aborts the slot at ``(TIMEOUT + 1) * 1024`` cycles.

Subcarriers 2i and 2i+1 form a pair. The pair's two subcarriers alternate in the lanes product by product
through their whole pass, and while one is in the lanes, the other runs its scalar recurrence. A product takes
32 cycles with two lanes, so a pair takes ``64 (K + 1)`` cycles. When the last pair of a pass has been started,
the sequencer starts the first pair of the other slot's pass if that slot is in RUN, and otherwise the lanes wait.
The next pair's b, d and z0 are fetched while the current pair runs, so pairs follow with no gap. A pass that has
started runs to its end, and then the other slot goes next if it is in RUN, otherwise the same slot's next pass.
A slot entering RUN while the lanes are idle starts its first pair about 32 cycles later, the time of the prefetch.

The output buffer holds 32 beats. The sequencer keeps its credit, 32 at reset: a pair start takes 14 and an abort
packet 1, and a credit returns when a beat leaves the buffer. An abort wins over a pair start in the same cycle. A
slot frees one cycle after its final beat (the last result beat of its last pass, or its abort packet) is taken on
``dmap``, and the timeout aborts a slot exactly ``(TIMEOUT + 1) * 1024`` cycles after it enters LOAD or WAIT.

Recurrence budget
~~~~~~~~~~~~~~~~~

Subcarrier A's product takes lane cycles 0 to 31 and B's 32 to 63, so A's next direction must reach the lane
operand registers at cycle 64. The lanes take at most 5 cycles from an operand register to the q element in the
lane output register, which leaves 28 cycles from the last q element leaving the lanes to the first new p element
reaching them. The cycle table counts every register of the loop. Cycle c is the one in which the lane operand registers
hold row 0, word 0 of a product, so the last q element is in ``lane_q`` at c+35 and the next direction must be in
the operand registers at c+64.

=============== ====================================================================
Cycle           Register
=============== ====================================================================
c+36 to c+38    sigma partial products, sigma term, sigma (inside the lane array)
c+39 to c+44    reciprocal of sigma, six stages; the hold flag is set at c+39
c+45, c+46      alpha partial products, alpha mantissa
c+47, c+48      update bank: q times alpha, partial products, then sum and shift
c+49            new r
c+50 to c+52    squares of r, partial products and sums, then the new rho
c+53, c+54      bit length and mantissa of the new rho
c+55, c+56      beta partial products, beta mantissa (1/rho is formed during the product)
c+57, c+58      update bank: p_s times beta, partial products, then sum and shift
c+59            new p
c+60            direction exponent e
c+61            link register with the scaled word 0
c+62            direction word 0 in the lane array
c+63            earliest operand load, one cycle before it is needed
=============== ====================================================================

The loop uses 27 of its 28 cycles, with one spare. The z update runs from c+58 to c+60, off the loop. In product 0,
r = b - q is formed at c+37, rho at c+40, and the direction link runs from c+40 to c+43.

Units
-----

======================= ===================== =================================================================
Unit                    Module                Function
======================= ===================== =================================================================
Ingress loader          cgeq_ingress          gram stream, skid buffer, packet parser, Gram and MF macro writes
Pass sequencer          cgeq_sequencer        slot states, timeouts, pair schedule, output credit
Prior unit              cgeq_prior            prior stream, priors macro, reciprocal table, d and b, prefetch
Matrix-vector array     cgeq_matvec           two complex lanes, direction and diagonal registers, sigma
Scalar and update unit  cgeq_scalar           rho, reciprocals, alpha, beta, z, r and p updates, scaling
Output unit             cgeq_output           gain estimates, output buffer, dmap stream
======================= ===================== =================================================================

Wrappers hold every SRAM (``cgeq_sram_256x128``, ``cgeq_sram_128x64``) and every clock gate
(``cgeq_clock_gate``, around the kit's ICG cell).

Memories
--------

================= ================= ===== =============================================================
Macro             Cell              Words Contents and address
================= ================= ===== =============================================================
Gram 0, Gram 1    fakeram7_128x64   128   slot s's Gram matrices, word ``rb*32 + 4*row + w``
Matched filter    fakeram_256x128   192   y, word ``slot*96 + sc*2 + h``: users 4h to 4h+3
Priors            fakeram_256x128   192   word ``slot*96 + sc*2``: means; ``+1``: variances in bits 63:0
Warm start        fakeram_256x128   192   z, word ``slot*96 + sc*2 + h``: users 4h to 4h+3
Residual          fakeram_256x128   8     r and p_s of the pair's subcarriers between updates, word ``half*4 + n``
                                          (half 0 for A, 1 for B; n = 0 and 1 r, 2 and 3 p_s, users 4n' to 4n'+3)
================= ================= ===== =============================================================

A 128-bit word holds two stream beats, the earlier one in bits 63 to 0. All six macros are single-port with a
218 ps clock-to-output and one typical view. Each output is registered before any logic. In shift mode the
wrapper holds chip enable low. Each macro's clock pin is driven by a clock gate in its wrapper, open only in the
cycles in which the macro is read or written (see SRAM clock gates).

Clocks, reset and clock gating
------------------------------

One clock, ``clk``, enters on the south edge. Mode ``func`` runs it at 941 ps with ``scan_en`` low. Mode
``shift`` runs it at 10 ns with ``scan_en`` free. There are no clock-domain crossings.

``rst_n`` is synchronous and active low. It is registered at the port and distributed by a pipelined tree of
two more stages, and every control register resets from the last stage. Datapath registers have no reset. The
distributed reset is ORed into the enable of every register clock gate at both levels, because a synchronous
reset acts only on a clock edge. The SRAM gates have no reset term (see SRAM clock gates). The minimum reset length of 8 cycles covers the port register and the two tree stages,
the gate's enable latch, one edge under reset, and margin.

Each unit has a unit gate, closed when the unit has no work, and the registers with a common enable share a
fine gate behind it. The test enable of every gate is ``scan_en``. At least 90% of the flops are behind a gate.

Gating by user
~~~~~~~~~~~~~~

The schedule gives a pair the same 96 cycles a subcarrier whatever the mask, so power can follow the number of
users only through the gates. The arithmetic of a user that the mask leaves out is known (its q, r, p and z are
zero), so the lane array and the scalar unit clock none of its registers:

* Lane array. Each lane has one gate for each of its operand, partial-product and product stages, open for a word
  only when its entry is active, that is when the row's user and the column's user are both in the mask. The
  accumulator stage has one gate for both lanes, open for every word of an active row, and an inactive entry adds
  zero into it. The q of an inactive row is written into ``lane_q`` as zero. The activity and first-word flags of
  each stage travel in the array's ungated control pipeline beside the word's position.
* Scalar unit. A user gate for each of the eight users hangs on the unit gate, and every per-user gate of that user
  (q entry, update operand, multiplier stages, residual, direction and the solutions of both halves) hangs on it.
  User u's gate is open when u is in the mask of either subcarrier of the pair in the unit, and in the two cycles
  in which the pair's warm starts are loaded (the pair start and the second subcarrier's context step). The factor
  and the shift amount of an inactive user's update multipliers are held at zero, so that they don't follow the
  shared step size.
* Gram reads. The array reads the Gram macro only for the rows of active users, so that the read data, and all
  that follows it, stands still through an inactive row. The mask of the pair being issued travels with the issue
  context, and the diagonal of an inactive user is not captured (its gain is zero whatever it holds).
* Scalar unit's update inputs. The base of an inactive user's update (b, the stored r or p, or its own registers)
  is held at zero, so that its adders don't follow the shared selects.
* Reciprocal. The six stages of the scalar unit's reciprocal are clocked only behind a value that is taken later:
  sigma at step 38 and the new rho at its normalize step. A valid flag travels with the value.

The masks are the registers that already select each subcarrier's data (A's loaded at the pair start, B's at the
end of step 28 of A's first product), so every gate follows a mask change at the next pair, which is the next
batch's first pair. A pair of the old batch and one of the new can overlap by one product, with A of the new pair
in the lanes while B of the old one runs its recurrence. Every enable and every select that a mask drives then uses
the mask of the subcarrier whose data it processes, in the scalar unit the mask of the half in the recurrence. The
old B's last use of its mask is its result at its own step 59, which is step 27 of the new A, one cycle before B's
mask register is reloaded. A user gate's enable contains every enable below it.

While a user is inactive its registers hold whatever they held, and after reset they are unknown. No active result
reads them: an inactive entry adds zero, an inactive row gives q = 0, the sigma stage takes zero in place of an
inactive user's direction entry, rho's squares and the direction exponent take active users only, and the result
mask zeroes an inactive user's outputs. Gating therefore changes no output bit, and the bench's outputs are
compared bit for bit as before.

The zeros of an inactive entry and row are selects in front of the accumulator's adder (beside the clear of the
first word) and in front of ``lane_q``, and the zero factor and shift of an inactive user's multipliers are selects
between the step-size registers and the update bank. None adds a register, so the cycle table below is unchanged;
each adds one gate level to a path that the placed timing of each run judges.

With four users of eight, the operand, partial-product and product stages of the lanes are clocked in a quarter of
a product's cycles and the accumulators in half, and half of the scalar unit's user subtrees stop. The design
before this change gave 9.69 mW at half load against 12.37 mW at full load (78.4%) on the routed layout of run T.
A breakdown of run U's netlist over the same activity put 1.33 mW at half load in the lanes' registers, which were
clocked in every cycle of a product, 0.45 mW in the tree below the lane gate, 0.74 mW in the scalar unit's tree,
whose largest group of sinks was the reciprocal's 205 ungated flops, and 1.2 mW in the scalar unit's logic, which
followed the shared step size for every user.

Clock tree split by user
~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder gives each gate's output a tree of its own. The lane array's stage gates and the scalar unit's
user gates stand at the centre of their registers, each user's registers being placed together by their common
nets, so that below a closed gate the whole subtree stops and only the branch up to the gate keeps toggling.

SRAM clock gates
~~~~~~~~~~~~~~~~

The Liberty views of both macros charge the clock pin's internal power (1.345 pJ an edge) on every edge, whether
chip enable is high or not. In release 1.0 five macro clock pins hung on the ungated register tree, and the sixth
(the residual macro) on the scalar unit's gate, so the macros drew nearly as much power in an idle block as under
full load. The power check of run AB, over the same windows as the standard-cell figures, gave:

================================== ========== ========== ==========
Run AB (mW)                         Idle       Half       Full
================================== ========== ========== ==========
Standard cells                      0.605      7.228      12.351
SRAM macros                         15.067     17.934     17.930
Whole block                         15.672     25.162     30.281
================================== ========== ========== ==========

That is 52% of full load when idle and 83% at half load. Each of the five macros on the register tree drew 2.99 mW
when idle, of which 0.13 mW is leakage. SRAM power rests on the typical-only macro views, so every SRAM and
whole-block figure is an estimate.

Each wrapper therefore clocks its macro through a gate of its own (``cgeq_clock_gate``), whose enable is the chip
enable that the macro's ``ce_in`` also takes, and whose test enable is ``scan_en``. Chip enable is formed in the
cycle before the edge at which the macro acts on it, which is the cycle in which the gate's latch is open, so the
gate passes exactly the edges at which the macro is read or written, and needs no earlier enable. The read-data
register behind the macro keeps its own gate, opened by the registered read flag. In shift mode the gate is open
and chip enable is held low, so the macro is clocked but never accessed. In a capture cycle the gate follows chip
enable as in functional mode.

The macro's contents are not defined after reset, and no result reads a word before it has been written, so the
gate needs no reset term. Every chip enable is low from the last stage of the reset tree onwards, and the gate is
closed one cycle later. A mask change reaches the macros only through the accesses that the units make, whose chip
enables the gates follow.

The gates add one cell to each macro's clock path. Their clock pins, not the macro pins, hang on the tree (see
Clock tree), so that the macro pin keeps its lead over the registers that write it. The enable therefore reaches a
clock pin that is the gate's delay earlier than the macro's, and its setup budget is that of ``ce_in`` less the
gate's delay at SS, with the gate's setup in place of the macro's. Its hold at FF gains the same amount. The lead is
set at the fast corner, and at SS it grows with the clock cells' delays, which the timing of each run judges.

The wrappers assert both directions: no chip enable reaches a macro in a cycle whose clock edge the gate did not
pass, and with ``scan_en`` low the gate passes no edge without an access.

Accesses
~~~~~~~~

With the gates, each access costs the macro 2.69 pJ (two clock edges) and an idle macro only its leakage. The Gram
reads follow the mask, one for each word of an active row. The other accesses carry four users a word and are made
whatever the mask. For a batch of RBS 4, K 2 and three passes (13,824 cycles in the lanes):

================= ================================= ==============================================================
Macro             Writes                            Reads
================= ================================= ==============================================================
Gram              128                               one for each word of an active row
Matched filter    96                                288
Priors            192                               192
Warm start        288                               192
Residual          4 for each subcarrier iteration   4 for each subcarrier iteration
================= ================================= ==============================================================

Whole-block power is judged by the project's own targets for release 1.1, which the statement of work doesn't
set: idle at most 15% and half load at most 60% of full load. Because only the Gram reads follow the mask, the
half-load target leaves a margin of about one access in seven cycles for all the others together, and run AB's
figures put the accesses above at one in four. The power check measures it on the routed layout.

RTL freeze
----------

The RTL and the outline are frozen at commit 82c6c22, the RTL of the first full pass (run U, SIGNOFF PASS). From then
on an RTL change needs a reason from a report, a review or a failing test. These changes have been made since:

* the gating by user, whose reason is the half-load power check of runs T and U (78.4% and 78.6% of full load),
  with review rows P1 to P5;
* the ingress and prior faults of review rows S1 and S2, whose reason is a simulation against the model, with
  their cases;
* the clearing of the scalar unit's masks at reset, whose reason is the four-state run of the bench (review row P3);
* the SRAM clock gates, whose reason is run AB's power report, with review rows M1 onwards;
* the abort cause, made first as ECO eco1 on release 1.1's routed layout for release 1.2, with review rows E1
  onwards, and folded into the RTL for release 2.0 (section Abort cause). This is the one RTL change of release
  2.0. Its reason is the specification's output header, whose bits 58:57 carry the cause, and the bench and cases
  that check it: once the sources carry them, eco1's patches no longer apply, and a base-layer revision should not
  carry a functional change as a patch on an older layout.

Scan
----

Every flop of the design is scanned. The flow swaps each flop for the kit's scan flop after the floorplan and
stitches eight chains by location after global placement, each of odd length where the count allows, so the chains
invert. The spare flops (section Spare cells) stay out of the chains.

Size
----

The first synthesis at LANES = 2 (slow corner, LVT base) counted 71,869 cells, 14,736 of them flops, for 9,464 um2
of standard cells, against the planned 50,000 placed instances. The planned size is corrected to this count, and the
design is neither padded nor cut. The table gives that synthesis by unit; the RTL with the gating by user counts
72,697 cells and 14,840 flops for 9,558 um2, most of the difference in the scalar unit (39,730 cells).

=========================== ========= ========= ===========
Unit                        Cells     Flops     Area (um2)
=========================== ========= ========= ===========
Scalar and update unit      38,941    4,874     4,565
Matrix-vector array         12,586    2,796     1,766
Output unit                 9,118     3,173     1,454
Prior unit                  8,528     2,743     1,240
Ingress loader              1,221     558       206
Pass sequencer              677       194       93
SRAM wrappers               392       388       114
Top and reset tree          406       10        26
Total                       71,869    14,736    9,464
=========================== ========= ========= ===========

The scalar unit is the largest because it updates all eight users at once, with a bank of 16 update multipliers, so
that the recurrence fits its 28 cycles. The output buffer of 32 words of 64 bits is most of the output unit.

The block is built with two lanes. LANES is a parameter of ``cgeq`` with a default of 2, and elaboration fails with
an error for any other value, because the matrix-vector array and its schedule are written for two lanes. The
cluster's 32 blocks equalize 3,276 subcarriers at 28,000 symbols a second and three passes, which is 8.6 million
subcarrier-passes a second for each block, or at most 123.6 cycles each at 1.0625 GHz. Two lanes take 96 cycles a
subcarrier at K = 2, which meets the carrier.

Synthesis by unit
-----------------

Synthesis builds each of the six units apart, behind the ports that its RTL declares, and then builds the top (the
SRAM wrappers, the reset tree and the glue) around them. No logic crosses a unit's ports, so no constant, register
or gate is shared between two units. Each unit is built against fixed budgets at its ports, which give for every port
bit the time at which it arrives or is needed and the load behind it. The budgets are kept beside the synthesis
script and every synthesis of the block reads them. The netlist is written flat, with every cell under its unit's
instance name (``u_scalar.``), as before.

A unit's build reads its own text, the libraries, the settings, the clock and its budgets, and nothing of the other
units or of the top. A unit whose text does not change therefore comes out gate for gate as before, with the same
cells, names and connections, whatever changes in another unit or in the top. A unit whose ports change gets new
budgets from the synthesis estimate of the whole block, and the units around it keep theirs. Two runs on the same
RTL give the same netlist byte for byte, at four threads and at the flow's eight.

This is what a metal-only ECO needs. After a change of one unit, a fresh synthesis of the patched RTL holds every
other unit's gates as the release's synthesis held them, so the equivalence of the ECO layout with that synthesis
has only the changed unit's logic left to decide. The layout adds to every unit what the flow inserts (hold cells,
resized cells, repair buffers, the scan flops and their chains), and sign-off's equivalence proves the ECO layout
against the synthesis with scan held off, as for a release. The chains of an ECO layout are checked by the scan
shift simulation. The unit is the one of the six units that changed: a change inside the scalar unit still draws
its 40,538 cells anew, the update multipliers and step registers among them, and this scheme does not split it
further.

Why the units were built apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 and the first synthesis of the header mask built the units in place, in one build of the whole block.
That build repeats exactly, but a change anywhere in the text draws every unit anew. Against release 2.0, the header
mask changed the fan-in cones of 10,813 of the 11,476 registers and macros outside the output unit and the top,
4,924 of them in the scalar unit, and a change of one constant inside the output unit changed 10,807. The update
multipliers and step registers of the scalar unit were among them, and 165 of their next states stayed undecided in
the equivalence check of release 2.1. The unit budgets of an earlier run are only taken by units that are built
apart, so passing release 2.0's budgets to that scheme changed nothing.

A unit built apart is timed on a die of its own size, so its wires come out shorter than in the block. At the full
period the estimate of the whole block missed the clock by 44 to 51 ps, in the timeout counters of the pass
sequencer. Every build therefore aims at 92% of the period (866 ps), and the estimate of the whole block then meets
the clock with 23 ps to spare.

Budgets
~~~~~~~

The budgets were made from the current RTL, which is release 2.0 with the header mask. They stay as they are for
every ECO of a release. Make them anew only for a new base release, or after the synthesis program changes, as the
tool notes describe. The table of units that every synthesis writes names the units that were built to the given
budgets and those that got new ones. A unit took its budgets when the times and loads at its ports that the run
writes equal those that it was given, which happens whenever its ports are the same. Synthesis stops when no unit
took its budgets, since a file from another program version or another set of ports would then leave nothing as it
was.

Locality check
~~~~~~~~~~~~~~

``make synth-locality`` synthesizes the RTL of release 2.0 (commit 06474f5) in its own build folder and compares its
register cones with the build's synthesis of the current RTL, with the output unit and the top given as changed
(project checks, section Cone check). The results were as follows.

========================================================= ==========================================================
Comparison                                                Result
========================================================= ==========================================================
Release 2.0 against the current RTL, units in place       FAIL, 10,813 register cones and 1,220 border cones differ,
                                                          in all five unchanged units
Release 2.0 against the current RTL, units apart          PASS, 11,476 registers and macros and 624 border nets keep
                                                          their cones, and no cell differs inside the five units
A step constant of the scalar unit changed, units apart   PASS for the 10,054 registers and macros outside the
                                                          scalar unit, the output unit and the top included
One gate added in the top, units apart                    no cell differs inside any unit, and the 46 registers of
                                                          the ingress loader behind that gate are named
Two runs on the current RTL, units apart                  the netlist, stages and reports are the same byte for
                                                          byte, but for the CPU time and memory of the run
========================================================= ==========================================================

The equivalence checker proved the netlist of the current RTL equal to its RTL in 57 s on four threads, and that of
release 2.0's RTL in 63 s, and sign-off's size check passes (73,481 logic cells).

Cost
~~~~

The table compares the two schemes on the RTL of release 2.0. Both keep all 14,844 flops and 257 clock gates under
their RTL names. The slack is the worst setup slack of the unit's endpoints at synthesis, with ideal clocks and wires
by fan-out, before any repair. A path counts in the unit where it ends.

=========================== ======== ======== ======== ======== ====== ====== ======== ========
Unit                        Cells    Cells    Area     Area     SLVT   SLVT   Slack    Slack
                            in place apart    in place apart    in     apart  in place apart
                                              (um2)    (um2)    place         (ps)     (ps)
=========================== ======== ======== ======== ======== ====== ====== ======== ========
Scalar and update unit      40,761   40,538   4,692.0  4,679.7  24.5%  27.8%  -232.6   -272.3
Matrix-vector array         12,370   12,586   1,764.6  1,770.6  14.2%  17.4%  -258.9   -215.7
Output unit                 9,179    9,189    1,456.1  1,464.2  7.8%   11.3%  -158.2   -156.8
Prior unit                  8,510    8,636    1,242.3  1,251.7  5.4%   10.9%  -137.4   -61.9
Ingress loader              1,224    1,217    205.9    205.5    2.0%   3.9%   -76.4    -115.9
Pass sequencer              690      687      95.2     94.7     7.0%   19.9%  -203.3   -204.4
SRAM wrappers               396      396      115.2    115.2    0.0%   0.0%   248.3    111.9
Top and reset tree          413      412      26.0     26.0     3.9%   2.4%   185.3    244.0
Total                       73,543   73,661   9,597.3  9,607.6  17.7%  21.2%  -258.9   -272.3
=========================== ======== ======== ======== ======== ====== ====== ======== ========

Building the units apart costs 0.2% of cells and 0.1% of standard-cell area, and 3.5 points of SLVT share, which
stays far below the 35% limit. The worst slack is 13 ps lower, in the scalar unit's update multipliers, while the
total negative slack falls from -188,793 to -101,068 ps and the failing endpoints from 2,788 to 1,539. The estimate
of the laid-out block meets the clock with 23 ps to spare, against 3 ps in place. A synthesis takes about a minute
on four threads in either scheme.

The layout of a netlist built by unit has not been run yet, so its timing after repair, its hold and its SLVT share
after repair are not measured.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall. Utilization is the area of the standard cells and the
macros over the core area less the keep-out, with every flop counted at the area of its scan flop (SDFHx1), before
taps, clock tree and repair. The core was sized at 54% on that count from the first synthesis: 10,538 um2 of cells
and 6,340 um2 of macros gave a core of 218.43 x 144.18 um (54.2%) inside a die of 222.75 x 148.50 um, with a
margin of 2.16 um. This differs from the sign-off tool's utilization, which counts taps and the keep-out, so the
project's floorplan check reports it.

The outline is fixed at the RTL freeze, so the floorplan takes the die and the margin as numbers, and the floorplan
check fails when the die, its 1.5:1 ratio, the margin or the keep-out differ. Utilization is then a measured figure
on the fixed core, and it rises as later RTL adds cells. The RTL with the gating by user (72,697 cells, 14,840 flops)
gives 54.5%, 0.3 points above the first synthesis.

The four 256x128 macros are 16.72 x 84 um, two thirds of the core's height, and each walls off a column. Their pins
are all on one side edge (M4), so each stands at R0 or MY with its pins towards the unit that uses it. The two
128x64 macros are 16.72 x 21.6 um. Every macro stands flush with a core edge.

=================================== ================================================================================
Zone                                Contents
=================================== ================================================================================
South edge, west                    matched-filter macro (pins east) and priors macro (pins west), with the ingress
                                    loader and the prior unit between them
South edge, centre to east          residual macro (pins east) and warm-start macro (pins west), with the scalar unit
                                    between them and its recurrence datapath at the channel's north end
North edge, centre                  Gram 0 (pins east) and Gram 1 (pins west), with the lane array between them,
                                    abutting the scalar unit's recurrence datapath
North edge, centre to east          sequencer
East edge                           output unit, dmap pins below the keep-out
Northeast corner                    keep-out of 18 x 24 um: placement blockage and routing blockages on M1 to M4; no
                                    macro within 10 um of it
=================================== ================================================================================

Prior pins stand on the north edge west of the Gram macros, gram pins on the west edge above the matched-filter
macro, and clk, rst_n and the scan ports on the south edge. The stream pins were placed within these spans by the
pin placer up to release 1.1, and have been frozen since, because the top level is drawn to them: the floorplan
places each from ``flow/pin_places.txt``, a list written from release 1.1's routed DEF, and sign-off's frozen check
compares the pins, their order, the outline and the SRAM places with release 1.2's. Links between zones that are longer than about 40 um get
a pipeline register at each end, inside the recurrence budget where they lie on it.

The power grid feeds the block from M9 straps (1.6 um wide at a 10.8 um pitch), which are its supply pins. Stacked
vias reach the M1 and M2 rails straight from M9. M8 straps stand only over the macros, where they cross M9 and carry
the macro grid down to the SRAMs' own supply pins, because full-width M8 straps blocked the other supply's stacked
vias to the rails. Signals route on M1 to M7. The static drop
is at most 2% per rail, with an estimate of 1.2 mW for each 256x128 macro and 0.7 mW for each 128x64 macro.

Signals route on M2 to M7, and M1 serves only for pin access. Each macro's grid reaches down from M8 by via stacks
only two cuts tall, because full stacks closed M6, the only horizontal layer across a macro column, and global
routing overflowed by 1,335 tracks. Vias between straps use a cut pitch of 78 nm to meet the kit's via spacing.

Clock tree
----------

The tree is built from LVT clock buffers, with clock wires estimated on M5 and the skew bounded at 30 ps. The SRAM
gates' clock pins are taken off the tree while it is built, and then hang on the register tree of their own clock
(the root's tree, or the scalar unit's for the residual macro) rather than on a tree of their own. A macro needs
50 ps of hold at its inputs, so each gate hangs on the tree net whose fast-corner arrival puts the macro's clock pin,
behind the gate's own delay, 25 ps ahead of the earliest register that writes the macro. Before the tree each SRAM
gate becomes the kit's ICGx4 and is placed beside its macro's clock pin, because the smallest gate, left where
placement put it, drove the pin's 25 fF through up to 47 um of wire past the slew limit. Unit gates, user gates and the lane array's stage gates stand at the centre of their loads, and a gate whose
registers stray more than 12 ps from the mean has its clock pin moved. A register on the root's tree that strays
as far (the skid buffers' port registers, the SRAM read flags and the reset tree, at the edges of the core) moves to
the tree net that corrects it, behind a BUFx4 of its own for each unit and net, so that its load doesn't slow that
net. Leaf clusters hold at most 30 sinks within 60 um, so that short leaf nets take small buffers. The constraints
are read again after the tree so that the port budgets follow it. Timing is then repaired for setup and hold at the
slow and fast corners in both modes.

The port registers must lie within 25 ps of the mean clock arrival at SS, 5 ps inside the specification's bar of
30 ps, which leaves room for the top's tree and the extraction of the clock pin's wire. The skid buffers' valid,
ready and count registers are not gated, so they hang on leaves of the root's tree, while the gated registers that
set the mean sit one clock gate deeper. The tree's placement estimates do not show that lead reliably. On release
2.0 they put these registers 13 ps late, the tree stage moved them, and on the routed layout they were 28.0 ps
early. The port registers are therefore left alone by the tree stage and aligned on the routed layout, with
extracted wires. The ECO stage times every port register at SS, and gives each group of them on one clock net that
lies more than 12 ps ahead of the mean a buffer of its own, taking whichever of BUFx2, BUFx3, BUFx4 and BUFx6f
brings the group nearest the mean. Each size is inserted, timed and taken out again, and a group keeps no buffer if
none improves it. The constraints are then read again, so that the port budgets follow, and the stage's setup and
hold repair, which come after the alignment, mend whatever paths into and out of those registers it moved. Port
registers that lie late are left, because their tree has no later net. The own check ``port-skew`` judges 25 ps at
SS and FF on the final layout.

Scan chain order
~~~~~~~~~~~~~~~~

After the tree the scan chains are stitched again, each keeping its flops, its first and last flop and so its
length. A scan link between two flops of one leaf shares the whole clock path but the leaf net, so its skew after
the common-path credit is under 1 ps at FF. What remains is the launching flop's clock-to-QN (about 29 ps with the
early derate when the QN drives little more than the next SI), less the SI hold time (5.6 ps) and the 10 ps hold
uncertainty, which leaves 12 to 19 ps of slack (14.3 ps at the median on release 2.0). A link between two leaves
loses part of the credit, because the clock paths part higher in the tree, and the early and late derates of the
paths that they do not share left 14 ps of skew at the median on release 2.0.

Each chain therefore takes each of its leaves in one run, entered at the flop clocked earliest and left from the
flop whose clock plus clock-to-QN comes latest, with the rest walked by place. The runs of a chain are then ordered
by a local search that moves one run at a time to its cheapest place. A link costs 10 for each ps by which its hold
slack at FF without hold cells falls short of the repair's aim, and 0.5 for each um of its length. The slack of a
candidate link comes from the tree's early and late arrivals at FF, the credit at the deepest clock driver that
the two flops share, the launching flop's measured drive and 0.49 ps for each um of wire (a fit on release 2.0's
placement estimates). On release 2.0's placement, at equal repair aims, this order cut the hold cells on links
between leaves by 43 to 47% against the order of first meeting, for 2.1 to 3.4% more routed wire.

Hold repair
~~~~~~~~~~~

Hold is repaired after the tree and at global route, both modes at both corners, and the ECO stage on the routed
layout mends only the ends that miss. Repair may use the kit's delay cells (HB1xp67 to HB4xp67), whose internal
power is under half a BUFx2's for as much delay, and it takes the least-area mix of them already. The links inside
one leaf form a cliff: on release 2.0 they needed 83 cells for a margin of 10 ps, 446 for 12 ps and 6,334 for
15 ps. The repair therefore aims only 2 ps over the shared margin of section Hold margin (6 ps) before routing and
1 ps over it on the routed layout, where release 2.0 aimed 5 and 2 ps over its 15 ps. On release 2.0's placement,
with the chain order above, a margin of 10 ps took 3,785 hold cells (236.9 um2) with the narrow aims, against
10,315 (618.0 um2) with the wide ones. The routed layout's repair then runs a second time with each register's
crosstalk loss as extra hold uncertainty (section Hold margin), so the cells for crosstalk go only where a path
needs them.

Most of the other hold cells sit on functional transfers through one gate between registers behind different
clock gates, whose clock paths part just below the root. Their mean arrivals agree within a few ps, but on release
2.0 the capturing register's late arrival less the launching register's early one, after the credit of the shared
path, was 23.4 ps at the median, which the repair fills.

Spare cells
-----------

Release 2.0 carries spare cells, so that a later functional change can be made in the metal layers alone, as the
abort cause was for release 1.2. The cells stand in groups, and every standard cell of the design lies within
30 um (Manhattan) of the centre of a group. A change then finds the cells it needs close to the logic it joins.

The groups are placed by the stage ``5_1_spare_cells``, after placement and before the clock tree, so that the
tree, repair and routing are built around them. The stage cuts the core (218.43 x 144.18 um) into 11 x 7 equal
tiles of 19.86 x 20.60 um, the fewest whose sides stay within 21.6 um, and puts a group at the centre of each
tile. On a free core every point then lies within 20.2 um of a group, the corners and edges included. Each point
moves to the nearest place, searched outward on a 0.54 um grid, where the group's two rows fit clear of the macros
and their 2 um halo (with 1 um to spare), of the keep-out and of a 5 um band along the core edge in which the port
buffers and port registers stand. A point that lands within 10.3 um (half a tile's height, Manhattan) of another
group is dropped, which removes the points inside a macro whose moves meet. While a placed cell still lies more
than 26 um from every planned group, a group is added at the nearest place to that cell. The 4 um kept back from
the 30 um reach covers the cells that the tree, repair and hold fixing add after this stage, which are not yet
placed. The stage then legalizes, fixes the spare cells, and marks them and their tie nets do-not-touch, so that
repair, resizing, hold fixing, filling and the later legalizations leave them where they are.

Each group holds 23 cells and four tie cells, 3.28 um2 by the kit's cell sizes:

========================= ===== ===============================================================================
Cell                      Count Use
========================= ===== ===============================================================================
SDFHx1                    2     new state, with scan; eco1 needed four flops at one place, two groups' worth
INVx1                     3     eco1 needed seven inverters over its 20 gates, about three in a group's reach
INVx4                     1     a stronger inverter for a load or a long wire
BUFx2, BUFx4              1, 1  buffers of two drives, for a repeater or a hold fix
HB1xp67                   1     a delay cell, for hold on a new scan link or a short new path
NAND2x1, NOR2x1           2, 2  eco1 used two NAND2 gates; NOR2 is the usual dual
AOI21x1, OAI21x1          1, 1  the smallest complex gates, for enables and gating terms
AOI22x1, OAI22x1          3, 1  eco1 used six AOI22 gates (next-state and select terms)
AO22x1                    1     eco1 used two, as hold multiplexers
AO31x2, OA31x2            1, 1  eco1 used two AO31 and one OA31, for the header bits and the ready term
XOR2x1                    1     a parity or compare term, or an inverting multiplexer with an inverter
TIELOx1                   4     ties; each drives at most 16 of the group's 59 inputs
========================= ===== ===============================================================================

The kit has no two-input multiplexer in the libraries the flow uses, so an AO22 with an inverter, or an XOR,
stands for one. The spare cells, ties included, must take between 1% and 3% of the standard-cell area, which is
the area of every cell of the final layout except the macros, tap cells and fillers, spare cells included. The
figures of a release are those of its final layout (runs/revision_2_0.rst).

Every input of a spare cell, the flops' clock, data, scan-in and scan-enable pins included, is tied low through the
group's tie cells, and every output is left open, so no spare cell switches. A spare flop stays off the clock
tree and out of the scan chains. On the tree it would load a leaf with a register that never toggles and cost
clock power in every cycle. In a chain it would be tested as a register that holds nothing, and a later use would
have to keep its place in the chain. A gated branch for the spare flops, with a clock gate whose enable is tied
low, would keep their clock still in functional mode but not in shift, where every gate is open. The spare flops
are therefore registers with no clock: they appear as unclocked registers in timing and are left out of the
project's chain and clock checks by name, and only when the spare-cell check has found every input on a tie net
of its group and every output open (scripts/README.rst, section spare-cells). The integration notes give the count.

To use a spare flop, a metal-only change must:

* move CLK from the tie net to a net of the clock that the register's function needs, behind the clock gate of
  its unit or user where its enable calls for one, or load it through a hold multiplexer on the unit clock as eco1
  did, and check the leaf's skew and slew;
* move D to its logic, with a reset term where the register needs one, taken from the last stage of the reset
  tree, because the kit's scan flop has no reset pin and only an inverted output (QN);
* move SE to the nearest net of ``scan_en``, and either join the flop to a chain, by cutting the link between two
  flops of its leaf and passing it through SI and QN, or leave SI tied and the flop out of test and list it;
  a chain that gains a flop changes its length, and a chain of even length no longer inverts, so the integration
  notes must give the new lengths;
* fix hold on a new chain link with the group's delay cell or buffers, since same-leaf links meet hold with
  little to spare;
* repair antennas by a change of layer, as the kit has no diode cell;
* name the spare flop after its RTL register in the netlist, so that equivalence matches it.

A gate is used by moving its inputs from the tie net and joining its output, which is open. A change that uses
spare cells is judged by sign-off like any other. Its [frozen] table keeps placement and every cell, so that
``cells_added``, ``cells_moved`` and ``cells_removed`` of zero show that the change is in metal alone.

Worked mapping of eco1
~~~~~~~~~~~~~~~~~~~~~~

eco1 added 24 cells (four SDFHx1, seven INVx1, two NAND2x1, six AOI22x1, two AO22x1, two AO31x2 and one OA31x2) on
release 1.1's layout, whose outline, macros and keep-out release 2.0 keeps. ``scripts/spare_mapping.py`` takes
each eco1 cell and the existing cells that it connects to on release 1.2's layout, and the spare groups of a
release 2.0 layout, and gives each eco1 cell an unused spare cell of the same kind. The spare cell must lie within
40 um (Manhattan, between cell centres) of the nearest existing pin of each net that the eco1 cell reads, and of
every existing load of the net that it drives. A cell that joins only other eco1 cells must lie within 40 um of
each of them. The cells are matched so that no spare cell serves twice.

The two layouts are placed apart, so the mapping shows that the spare pattern serves a change of eco1's size and
spread at eco1's places on this floorplan. It is not a trial of eco1 on release 2.0's own layout, where the abort
cause is already in the RTL. A net between two eco1 cells has no bound. Its ends are set by the logic it joins,
and the longest, from the cause select in the sequencer to the header bits in the output unit, is about 60 um
whichever spare cells are used, so a metal change routes it as a new wire or repeats it with a group's buffer.

On release 2.0's layout 23 of the 24 cells map within 40 um, and ``eco1_entry57``, the AO31 of header bit 57,
does not: its nearest AO31 lies 40.1 um from the header flop that it drives. The cell reads the writer-active flop
of the output unit and drives the header flop, whose pins stand 70.1 um apart on release 1.2's layout, so only a
spare in a diagonal band about 10 um wide between them serves, and eco1's own AO31 stood 45.9 um from the
writer-active flop. Three patterns were tried: a lattice of 24.0 x 21.6 um from the core's corner (no AO31 in the
band), the tiles above (39.8 um on a placement whose pins had moved, 40.1 um on the release placement), and groups
at the centre of each tile's cells (40.2 um). The miss stands in signoff/pending. A metal change would reach the
band with a group's buffer on the writer-active net. The table of the mapping is in runs/revision_2_0.rst.

Header mask
-----------

Bits 31:24 of every output header carry MASK of the batch's configuration packet (doc/interface.rst, section
Output packets). The output unit takes both slots' masks from the sequencer, writes ``result_mask`` into a result
header and the aborting slot's mask into an abort header, and leaves every other beat as before. Up to release 2.0
these bits were zero.

Release 2.1 made this change on release 2.0's routed layout in the metal layers alone, with 64 spare cells and 144
rerouted nets. Its plan, stages and patches stand at that release's commit (section Releases of the README), and
its record is runs/eco2.rst. The RTL, the model, the bench and the cases of this revision carry the change in
their own text, so a layout built from them holds it as ordinary logic and leaves every spare cell unused.

Hold margin
-----------

Sign-off times the block alone at FF with the specification's 5% derates, clock reconvergence pessimism removal and
10 ps of hold uncertainty. The block keeps more hold slack than that, for what changes when the 32 instances are
timed flat in the uplink cluster and for what sign-off's timer does not analyse. Every term of that margin is
below, with how it was measured or on what basis it was estimated.

================================ =========== ===============================================================
Term                             Carried     Basis
================================ =========== ===============================================================
Flat timing at the cluster       1 ps        measured: four instances behind a top tree whose insertion
                                             differs by 62.6 ps at FF moved the hold slack of the 2,000 worst
                                             internal endpoints by at most 0.04 ps on release 2.0
                                             (``make flat-timing``, which judges each layout against 1 ps)
Slew and load at the clock pin   0 ps        measured: in the flat run the pin is driven by the top's tree
                                             and wire, and loads up to 80 fF on it moved no internal hold
                                             slack of release 2.0 (``make clock-pin-hold``)
Crosstalk                        each path's estimated: the slack that the path loses when every aggressor whose
                                 own loss    timing window at FF overlaps it switches against it
                                             (``make coupling-estimate``), judged path by path
The top's timer and extraction   5 ps        an allowance, not measured (see below)
================================ =========== ===============================================================

The shared part of the margin is 6 ps, the same for every class of hold path, and the sign-off goals on
``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns`` hold it. The crosstalk term differs from path to path by
far more than from class to class, so each hold path carries its own estimate on top of the 6 ps, and the project's
own check ``coupling-estimate`` fails where a path's slack less its estimate falls under 6 ps. Sign-off's single
hold figure can't judge that.

Flat timing
~~~~~~~~~~~

In the cluster each instance's clock pin is driven by the top's tree, whose insertion differs between instances.
With reconvergence pessimism removed down to the block's clock pin, the top's part of the tree is common to launch
and capture, and a path inside the block sees only the block's own tree. The flat run confirms it: the worst move
of hold slack inside any instance was 0.04 ps, and 1 ps is carried. With the removal turned off at the top, the
same run moved every endpoint by up to 81.7 ps, so the condition is stated to the integrator.

Crosstalk
~~~~~~~~~

Sign-off's timer grounds each coupling capacitor, which is right only when the aggressor is quiet. For hold, a path
is fastest when its data nets and its launching clock switch with their aggressors, and its capturing clock is
slowest when its aggressors switch against it. The estimate takes each net's switching window at FF from the timer,
keeps each coupling capacitor whose aggressor's window overlaps the victim's transition, and times the paths again
with those capacitors removed on the data and launching side and doubled on the capturing side. Whether two
overlapping aggressors can switch together in one cycle is not analysed, so the estimate is pessimistic within the
windows.

On release 2.0's layout the windows kept 93% of the data nets' coupling, and the estimated losses were:

====================== ======== ========= ======= ============================================================
Class                  Paths    Median    Largest Where the large ones are
====================== ======== ========= ======= ============================================================
Scan links             14,836   1.8 ps    37.9 ps weak drivers (the delay cells, SDFHx1's QN) on links with
                                                  long coupled wire
Register to register   13,700   10.2 ps   60.0 ps one-gate transfers whose nets share much of their
                                                  capacitance with neighbours
SRAM inputs            693      11.0 ps   53.0 ps write data and address, long wires to the macro pins
====================== ======== ========= ======= ============================================================

A uniform term for each class would have to take the class's largest loss and would put delay on every path for
the sake of a few. The repair therefore carries the estimate path by path. On the routed layout the flow's ECO stage
extracts the routed wires as sign-off does, with the open extractor and sign-off's via resistances, and estimates
the crosstalk of every hold path under 100 ps on those parasitics. The layout tool's own extraction gave the paths
that sign-off's parasitics later put under the margin a median 9 ps less loss, so the stage's timing and repair all
read the sign-off extraction. The clock pin of the cell that captures each path (a
register, a clock gate or an SRAM) takes the largest loss of its paths as extra hold uncertainty, and hold is
repaired to the margin again. Scan links lose far less than the functional paths of the same registers, so they
are repaired in a pass of their own with their own losses, each pass holding the other's pins out of repair, and
the uncertainty is taken back afterwards. Both passes run with the setup uncertainty raised by 27 ps, so that their
cells stay off paths with less setup slack than the release's goal, and setup is repaired again after them. Port paths are left to the integration budget. The own check repeats the
estimate on the final layout with sign-off's parasitics and fails where a path keeps less than 6 ps after its loss.

About a third of the loss on the worst paths of release 2.0 came from clock nets, most of them leaf nets, which the
tree builder leaves without its spacing rule. Every clock net is therefore routed at twice the layer's spacing.
Halving the coupling of those nets raised the worst functional path's slack under crosstalk by about 6 ps on
release 2.0 (an estimate on its routes). Spacing data nets gains nothing for hold, because a same-direction
aggressor cancels the coupling capacitance whatever its size, so the data side is carried by hold delay.

The top's timer and extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block can't measure the timer and extraction that the top will use, nor the rounding between them and
sign-off's, so 5 ps stay as an allowance. One difference was seen: the layout tool's own timer, whose default
treats the inputs of a gate that switch together as one event, read the hold of a few endpoints of release 2.0 up
to 4.0 ps lower at FF in the flat run than sign-off's timer does, within the allowance. The integration notes state
the conditions that the margin assumes of the top.

Port paths
~~~~~~~~~~

Port paths are a matter of the integration budget rather than of this margin. The constraints time an input's
hold against registers clocked at the block's mean clock arrival, with no delay outside, and the flat run times a
top register into the Gram ingress and out of the demapper output of each instance. The integration notes give
their hold slack at FF (Damavand-CGEQ integration notes, section Hold at the cluster).

Verification
------------

The reference model under model/ writes the bench's vectors into tests/cases/. The top-level testbench under tb/
checks every output beat against them, and its ``workload`` run measures the throughput as ``FIGURE pass_cycles``.
Its ``idle``, ``halfload`` and ``workload`` runs give the activity for the three power figures.

The power check simulates those three runs on the routed netlist, traces the activity of every net in their windows
(the bench's 20,000 idle cycles, and six passes from the first output beat of the second pass), and takes the
timer's power at the typical corner, the only corner of the SRAM views, on the extracted parasitics. A macro's power
comes from its Liberty with the traced activity of its pins. The check breaks standard-cell power out by unit and
SRAM power by macro, and judges standard-cell and whole-block power alike: idle at most 15% and half load at most
60% of full load. It fails when a macro's clock, chip-enable, write-enable, address or write-data pin is not
annotated from the trace (an idle macro's pins are annotated with no toggles), and when a macro's clock toggles
other than twice for each cycle of its chip enable, which a gate held open or a clock left on the tree gives.

Assertions in the RTL check the gating in every simulation of it. The lane array's gate enables are compared
with the mask and the position of the word that each stage holds, and no user gate of the scalar unit may open
outside its batch's mask. Each lane checks that its
operand, partial-product and product registers hold while their gates are closed, and the array does the same for
the accumulators. The SRAM wrappers check their gates in both directions. These checks hold in functional mode.
While ``scan_en`` is high every gate is open, so they are off, and the checks that read control state stay off until
the next reset, because a shift leaves chain data there. The bench ``make scan-gap`` shifts for 50 to 300 cycles
between a batch and a reset with the assertions on, and checks the batch after each reset against its vectors. The
assertions are left out of the netlists and count for no mutant.

Mutation testing with sign-off's default draw catches 28 of the 30 mutants drawn over all modules and 16 of the 20
drawn in control logic. Six more draws (``--seed 2`` to ``6``) were run for a review. The survivors of seeds 2 to 5
that a port can see got new tests (the long stall of the ``backpressure`` run, the case ``small_diagonal``, and
packets of the wrong length or pass in the cases ``drops`` and ``malformed``). Seed 6 was drawn only after the last
of them and was not looked at before:

========= ===================== =====================
Draw      First run             Final bench
========= ===================== =====================
default   28 of 30, 16 of 20    28 of 30, 16 of 20
seed 2    26 of 30, 17 of 20    27 of 30, 17 of 20
seed 3    24 of 30, 15 of 20    27 of 30, 17 of 20
seed 4    26 of 30, 15 of 20    26 of 30, 16 of 20
seed 5    28 of 30, 19 of 20    29 of 30, 19 of 20
seed 6    27 of 30, 19 of 20    27 of 30, 19 of 20
========= ===================== =====================

The bars are 26 of 30 and 14 of 20. Seed 3's first run missed the first of them. On the RTL of release 1.1 the same
draws caught the same counts, except seed 5 at 29 of 30 and 18 of 20.

The survivors below change nothing at the ports, as far as reading the RTL shows. None of these rows is proved, and
sign-off's own analysis left them undecided:

======================================== ==================================================================
Survivor (draw)                          Why no port sees it
======================================== ==================================================================
gain limit compared with 32832 (default) A_kk.re is never below G_kk.re, because d is never negative, so the
                                         gain before its limit never exceeds 32768
extra write of a direction word          the word is rewritten by the next pair's product 0 before it is read
(default)                                again
extra reload of rho (default)            the reload takes the same value, since nothing rewrites rho in
                                         between
lane-array gate held open when idle      every enable in the array is low when idle, so only power changes
(default)
gain gate enable without one term        the gain feed always runs eight users in a row, so another term
(default)                                holds it
Gram word read with both entries         the read happens only in an active row, and the lanes take nothing
inactive (default)                       from a word whose two entries are inactive
test pin of a partial-product gate       the partial products reload in every cycle, and the scaled stage
inverted, or the update multipliers      and the squares take them in the cycle after the intended load,
loaded in every cycle (seed 2)           before the operands change
extra read of the residual macro in      no step of product 0 takes the read data, and the next product's
product 0 (seed 2)                       reads rewrite it first
squares formed in a held iteration       the partial products are summed only in an iteration that is not
(seed 2)                                 held, and step 56 loads them again
solution register of subcarrier B        the result leaves from the adder in the same cycle, and the register
written in the last iteration (seed 2)   takes the next pair's warm start before it is read
no reset of the flag that clears z0      the flag is loaded from the prefetch request at every edge, and the
(seed 2)                                 request is low from the second edge of a reset
reciprocal's first valid flag held high  each later stage reloads from the one before it, and a stage changes
(seed 3)                                 only when it takes a valid value
warm-start read register loaded after a  a write leaves the macro's read output at the last word read (this
write (seed 3)                           rests on the SRAM model)
lane activity without the valid flag     while idle the array stays at word 0 of row 0, and the next
(seed 3)                                 product's first word reloads the stages before they are read
last-iteration flag of subcarrier A      the operand stage holds A's product and then B's of the same
loaded in every cycle (seed 3)           iteration, whose flags are equal
warm start taken as landed at once       the four reads land within a dozen cycles, and the prior terms that
(seed 3)                                 the operands also wait for take more than 25
prior unit gate without its abort term   an abort is always a drop too, and the drop flag holds the gate open
(seed 3)                                 in the same cycle
extra reads of the Gram macros, or a     the lanes take read data only at the fixed latency after an issued
chip enable held high (seed 4)           read, and writes still take the address first
residual macro's read register loaded    each read is taken two cycles later, and a later reload replaces
in every cycle or after writes (seeds 4  only data that has already been taken
and 5)
inactive user's partial products         the user's multiplier inputs are held at zero and its scaled stage
clocked (seed 4)                         stays closed, so its results stay zero
sign bit of a loaded diagonal stuck at 0 the loaded diagonal can be negative only when G_kk is, and the gain
(seed 4)                                 is then zero from the sign of G_kk
read address reloaded while a request    the address reloads the same value, since the index moves only in
waits, or loaded in every cycle (seed 4) the granted cycle, and the read enables are unchanged
one user's diagonal capture held open    the capture gate opens only on diagonal words of active rows, so the
(seed 5)                                 register ends product 0 with the right value
alpha taken in the first frame (seed 4)  no update reads alpha there, and iteration 1 rewrites it first
pass number of free slot 1 with bit 1    a slot's pass number is read only while the slot is in use (prior
stuck at 1 (seed 6)                      matching, the pair's id, the abort packet), and the configuration
                                         that opens the slot writes it to zero
bit 2 of the low step word stuck at 1 in the high word enters the sum at bit 8, so bits 7 to 0 of the sum
the step mantissa (seed 6)               are the low word's own and never carry into bits 31 to 16, the
                                         mantissa
prefetch request raised under reset      it can rise only in the first cycle of a reset, the cycle after a
(seed 6)                                 pair start. Every control register that it drives takes the
                                         reset, and the fetch and pair registers that it loads are loaded
                                         again by the next request before they are read
pass term of the output unit's gate      the gate then opens in idle cycles, in which every register of the
inverted (seed 6)                        unit takes its own value again. While the pass-end flag is high,
                                         the buffer write registered at the same edge holds the gate open
variance register of subcarrier B        it then follows the priors macro's read register, which changes
loaded in every cycle (seed 5, release   only on a priors read. Each fetch reads B's variances last, so the
1.1)                                     register ends each fetch as before, and in pass 0, when nothing is
                                         read, no prior term uses it
======================================== ==================================================================

The four survivors of seed 6 are the last rows. No port sees them, so the bench gained no test for them, and a
second run of that draw caught the same 27 of 30 and 19 of 20.

Abort cause
-----------

An abort packet carries the cause of its abort (CAUSE, output header bits 58:57, specified in Damavand-CGEQ
interface, section Output packet). Release 1.1 writes zero there. Release 1.2 added the cause as a functional ECO,
eco1, on release 1.1's routed layout: a patch of the RTL, model, bench and cases applied to a copy, and a scripted
stage that added 24 cells in free sites and moved none. Release 2.0 carries the same RTL in ``rtl/``, and its layout
is built by the flow from it. Releases 1.1 and 1.2 are rebuilt from their commits (README, section Releases).

Each slot of the pass sequencer gets one 2-bit register:

=================== ====== ==================== ======================= ==============================================
Register            Bits   Clock                Written                 Value
=================== ====== ==================== ======================= ==============================================
``g_slot[s].cause`` 2      sequencer unit clock in every cycle in which bit 1: the slot waits (WAIT). Bit 0: the
                                                the slot is in LOAD or  abort of the slot's packet stream, from the
                                                WAIT                    ingress loader in LOAD and from the prior unit
                                                                        in WAIT
=================== ====== ==================== ======================= ==============================================

The register is written while the slot can abort, so in the cycle in which the slot leaves LOAD or WAIT it takes
the cause of that cycle's event, and in DRAIN it holds. A timeout leaves bit 0 clear. A packet abort and a timeout
in the same cycle set bit 0, so the packet wins. The register is not reset, because it is read only by the abort
packet, which follows a write. The sequencer passes the cause of the slot whose abort packet is due (slot 0 first)
to the output unit, which writes it into bits 58:57 of the abort beat, where release 1.1 writes zero.

The next state of the four cause flops needs only the slot state (LOAD is 001 and WAIT is 011, so LOAD or WAIT is
bit 0 set and bit 2 clear) and the ingress and prior abort flags. The first slot's pending abort selects the cause
that goes to the output unit. The two header flops of the output unit's write port for bits 57 and 58 gain an OR
term, the selected cause bit while the port is free for an abort beat. That condition, no result being written and
no gain beat due, is formed from the result-valid, writer-active and gain-stage flops.

In release 1.2 the ECO built this from 24 cells: the register loads through a hold multiplexer on the unit clock,
because the ECO adds no clock net, and the four flops joined chain 0, which grew from 1,855 to 1,859 flops. In
release 2.0 synthesis maps the register like any other, and the scan stitch deals the 14,844 flops into chains of
1,857, 1,857 and six of 1,855, so every chain is odd and inverts.

The model gives CAUSE bit for bit, and the vectors carry it in every abort packet, with a case that aborts both
slots with each cause. The timeout races and the resets around an abort depend on the cycle, which the model does
not follow, so two directed tests of the bench check them against the interface's tables:
``abort_race`` places the last beat of well-formed and malformed packets of both streams in each cycle from X - 3
to X + 1, also with both slots ending in one cycle, and ``abort_reset`` places an abort in each cycle from 2 before
to 5 into a reset pulse, with the packet held in the buffer or on the port. The reset-window bench resets the
block in each cycle around a pair start.

