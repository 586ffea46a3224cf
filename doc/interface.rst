Damavand-CGEQ interface
=======================

Damavand-CGEQ has one clock, one synchronous reset, three 64-bit AXI4-Stream interfaces and eight scan chains. The
gram stream brings configuration, Gram and matched-filter packets, the prior stream brings the decoder's priors,
and the dmap stream carries one output packet for each subcarrier and pass. Every port is sampled and driven at
the rising edge of ``clk``. A beat moves at an edge at which its ``tvalid`` and ``tready`` are both high, and a
packet runs from a header beat to the beat whose ``tlast`` is high.

Ports
-----

The Edge column gives the side of the block on which the pin stands.

=============== ===== ===== ====== ===================================================================
Port            Dir   Width Edge   Meaning
=============== ===== ===== ====== ===================================================================
clk             in    1     south  clock, 941 ps in functional mode and 10 ns in scan shift
rst_n           in    1     south  synchronous reset, active low
gram_tdata      in    64    west   configuration, Gram and matched-filter packets
gram_tvalid     in    1     west   gram beat offered
gram_tlast      in    1     west   last beat of a gram packet
gram_tready     out   1     west   gram beat can be taken
prior_tdata     in    64    north  prior packets from the decoder
prior_tvalid    in    1     north  prior beat offered
prior_tlast     in    1     north  last beat of a prior packet
prior_tready    out   1     north  prior beat can be taken
dmap_tdata      out   64    east   output packets to the demapper
dmap_tvalid     out   1     east   output beat offered
dmap_tlast      out   1     east   last beat of an output packet
dmap_tready     in    1     east   output beat can be taken
scan_en         in    1     south  scan shift enable, low in functional mode
scan_in         in    8     south  scan chain inputs, bit n feeds chain n
scan_out        out   8     south  scan chain outputs, bit n ends chain n
=============== ===== ===== ====== ===================================================================

Every output comes from a flop. Every stream input and ``rst_n`` are registered before any logic, except that
``dmap_tready`` enables the output register's load in the same cycle, because the block must know at once whether
its beat was taken, and each input ``tvalid`` also enables the clock gate of its port register. ``scan_en`` drives
the scan enable of every flop, the test enable of every clock gate and the SRAMs' chip enables, and ``scan_in``
drives the first flop of its chain.

Packets
-------

Bits 63 to 60 of a header give the packet type. Data beats are counted from 0 after the header.

====== ====== ====== ==========================================================
Type   Value  Stream Length in beats, header included
====== ====== ====== ==========================================================
CFG    4'h1   gram   2
GRAM   4'h2   gram   33
MF     4'h3   gram   49
PRIOR  4'h4   prior  1 + 36 * RBS, with the RBS of the batch that it matches
OUT    4'h8   dmap   7, or 1 for an abort packet
====== ====== ====== ==========================================================

A packet of any other type, or of a type that belongs to the other stream, is dropped. Header bits that no table
below names are reserved. They are ignored on input and zero on output. A dropped packet is taken at full rate up
to its ``tlast`` and counted in DROPS (see the output header), whatever the cause. A held packet keeps its header at
the head of its stream's skid buffer, which takes at most one more beat, so the stream stops until the hold ends.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

===== ======= ========= ==========================================================================
Beat  Bits    Field     Meaning and legal values
===== ======= ========= ==========================================================================
0     56      SLOT      slot that the batch opens, 0 or 1
1     7:0     TAG       batch tag, any value, but the two batches in flight must have different tags,
                        because priors carry no slot
1     23:8    N0        noise variance, unsigned with 12 fraction bits, any value
1     31:24   MASK      active users, bit k for user k, any value (0 gives all-zero results)
1     34:32   K         iterations per pass, 1 to 4
1     38:36   RBS       resource blocks in the batch, 1 to 4 (12 to 48 subcarriers)
1     41:40   PASSES    passes, 1 to 3
1     55:48   TIMEOUT   a load or a wait for priors aborts after (TIMEOUT + 1) * 1024 cycles
===== ======= ========= ==========================================================================

Bits of beat 1 that the table does not name are ignored.

A configuration whose header names a slot that is not free is held until the slot frees. The hold is decided on
the header alone, so a malformed configuration for a busy slot waits as well. A configuration of the wrong length,
or with K, RBS or PASSES out of range, is then dropped and leaves the slot free. A well-formed one opens the slot
for loading and starts its timeout.

Gram and matched-filter packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both headers carry SLOT in bit 56 and the resource block RB in bits 49 and 48.

A Gram packet carries the 8x8 Gram matrix of the resource block row by row, four data beats a row. Data beat
``4k + w`` carries ``G[k][2w]`` in bits 31 to 0 and ``G[k][2w+1]`` in bits 63 to 32. An entry holds its real part
in its low 16 bits and its imaginary part in its high 16 bits, both two's complement with 12 fraction bits.

A matched-filter packet carries the vectors y of the resource block's 12 subcarriers in order, four data beats a
subcarrier. Data beat ``4i + j`` carries users 2j (bits 31 to 0) and 2j+1 (bits 63 to 32) of subcarrier
``12 * RB + i`` of the batch, in the entry layout of the Gram packet.

Every value of an entry is legal, and the block does not check that G is Hermitian.

=============================================================== ==========================================
Packet                                                          Outcome
=============================================================== ==========================================
names a slot that is not loading                                dropped, no other effect
names a loading slot, right length, RB below the slot's RBS     stored, and a repeated RB overwrites
names a loading slot, wrong length or RB at or above RBS        dropped, and the slot aborts
=============================================================== ==========================================

A packet that is too long is treated like one that is too short. Loading completes when every resource block of
the batch has had one Gram and one matched-filter packet, in any order.

Prior packet
~~~~~~~~~~~~

The header carries TAG in bits 55 to 48 and the pass number PASS in bits 47 and 46. Pass 0 has no priors, so a
legal PASS is 1 or 2 and below the batch's PASSES. The data beats hold three beats for each subcarrier of the
batch, in order.

=========== ===================================================================================
Data beat   Contents of subcarrier i
=========== ===================================================================================
3i          soft means of users 0 to 3, user u in bits 16u+15 to 16u, real part in the low byte
3i + 1      soft means of users 4 to 7, in the same layout
3i + 2      variances of users 0 to 7, user u in bits 8u+7 to 8u
=========== ===================================================================================

A soft-mean component is two's complement with 7 fraction bits. A variance is unsigned with 7 fraction bits, so
128 is 1.0, the variance with no prior. Every value is legal, and the fields of inactive users are ignored.

A prior header is matched against the slots by tag and pass, in this order:

1. If a slot with that tag waits for the priors of that pass, the packet is taken for it, slot 0 first when both
   match. A taken packet of the wrong length is dropped and aborts the slot.
2. Otherwise, if a slot with that tag still runs the pass before, the header is held until that pass has ended and
   is then matched again. Priors therefore never overwrite the ones that a running pass reads.
3. Otherwise the packet is dropped with no other effect. This covers stale priors after a reset or an abort,
   priors with a corrupted tag or pass, and priors that come too early, for a batch that still loads, runs an
   earlier pass or has not been configured.

A decoder sends the priors of a pass once it has outputs of the pass before, so the hold covers priors that
overtake the end of that pass. A packet for pass PASSES, one past the batch's last pass, is held while the last
pass runs and is then dropped.

Output packet
~~~~~~~~~~~~~

============ ========= =======================================================================================
Bits         Field     Meaning
============ ========= =======================================================================================
63:60        TYPE      4'h8
59           ABORT     1 in an abort packet
58:57        CAUSE     cause of the abort in an abort packet (table below), 0 in every other packet
56           SLOT      slot of the batch
55:48        TAG       TAG of the batch
47:46        PASS      pass, 0 to 2
45:40        SC        subcarrier, 0 to 12 * RBS - 1
39:32        DROPS     packets dropped on either input since reset, saturating at 255
31:24        MASK      MASK of the batch's configuration packet, bit k for user k, in result and abort packets
                       alike (from release 2.1)
============ ========= =======================================================================================

Bits 23 to 0 of the header are reserved and zero.

Data beats 0 to 3 carry the solution z in the layout of a matched-filter subcarrier (data beat j carries users 2j
and 2j+1). Data beats 4 and 5 carry the gain estimates, data beat ``4 + j`` users ``4j`` to ``4j + 3``, user
``4j + u`` in bits 16u+15 to 16u. A gain is unsigned with 15 fraction bits, so 16'h8000 is 1.0 and the largest
value. Inactive users give zero in both. The reference model gives every beat bit for bit.

DROPS is the count at the moment the header enters the output buffer. A subcarrier's header enters once its pair
has left the lanes, so a drop that completes while a pair is in flight may or may not be counted in that pair's
headers.

An aborted slot sends one header-only packet with ABORT set, its slot and tag, the cause, the pass that was due (0
while loading) and SC 0, in place of all its remaining output. Its DROPS includes the drop that caused the abort. The
slot then frees. A slot aborts only while it loads or waits for priors, never while a pass runs.

===== ==================== ======================================================================================
CAUSE Abort                The slot aborted because
===== ==================== ======================================================================================
0     load timeout         its load did not complete within its timeout
1     malformed load       a Gram or matched-filter packet taken for it had the wrong length, or an RB at or above
                           RBS
2     priors timeout       the priors of the pass that was due did not complete within its timeout
3     malformed priors     a prior packet taken for it had the wrong length
===== ==================== ======================================================================================

CAUSE is that of the event that moved the slot out of LOAD or WAIT. Where a malformed packet and the timeout end
the slot in the same cycle, the packet wins, so CAUSE is 1 or 3 (see Timeout races). An event that comes after the
slot has aborted changes nothing, so a malformed packet that ends after a timeout is dropped and counted in DROPS,
and CAUSE stays 0 or 2. Such a drop is counted from the second cycle after its last beat reaches the parser, so the
abort packet's DROPS includes it only if the abort packet enters the output buffer after that, for example behind a
result. Each slot keeps its own cause, so when both slots abort, each abort packet carries its own.

Release 1.1 of the block sends 0 in bits 58:57 of every packet, abort packets included. CAUSE is sent from
release 1.2 on: release 1.2 carries it as a change to release 1.1's layout, and release 2.0 in its RTL, with the
same behaviour.

Active-user mask
~~~~~~~~~~~~~~~~

The demapper sees no configuration packet, and an inactive user's zero symbol and zero gain look the same as those
of an active user whose estimate happens to be zero. Every output header therefore carries the MASK of its batch in
bits 31:24, so that you can tell the two apart from the output stream alone, without a side channel. The field is
taken from the slot's copy of MASK, which the configuration packet writes when it opens the slot and which nothing
else changes until the next configuration opens the same slot.

================================================== ==============================================================
Case                                               Bits 31:24 of the headers
================================================== ==============================================================
results of a batch                                 the batch's MASK in every result header of every pass
abort while loading (CAUSE 0 or 1)                 the MASK of the aborted batch
abort while waiting for priors (CAUSE 2 or 3)      the MASK of the aborted batch, as in its results before the
                                                   abort
batch with MASK 8'h00                              8'h00. Every z and gain is zero, and only the header says that no
                                                   user is active.
batch with MASK 8'hFF                              8'hFF
both slots in flight with different masks          each header carries the MASK of its own slot's batch, however
                                                   the two slots' passes and abort packets interleave
new batch in a slot after an abort                 the new batch's MASK alone. The slot frees only when its abort
                                                   packet has left on ``dmap_tdata``, and only then can the next
                                                   configuration write the slot's MASK.
new batch in a slot after a reset                  the new batch's MASK alone. A reset keeps the slots' MASK
                                                   registers, but no header reads them until a configuration after
                                                   the reset has written them again.
================================================== ==============================================================

No header of a batch therefore carries a bit of the mask of a batch that ran, aborted or was cut by a reset before
it in the same slot.

Releases up to 2.0 send zero in bits 31:24 of every output packet. MASK is sent from release 2.1 on, which carries it
as a change to release 2.0's layout. Every other behaviour of release 2.1 is that of release 2.0, including the
throughput of 96 cycles for each subcarrier and pass.

Order and timing
----------------

A pass starts when its slot's load completes (pass 0) or its priors are complete. Its subcarriers are equalized in
pairs (0 and 1, 2 and 3, and so on), and the outputs of one pass leave in subcarrier order. A pass that has started
runs to its end. The other slot's pass goes next if it is ready, otherwise the same slot's next pass. A checker
should match output packets by slot, tag, pass and subcarrier, because the order between the two slots' passes and
the place of an abort packet follow the arrival of loads and priors.

A pair starts when the lanes are free and the output buffer has room for its 14 beats, so back-pressure on
``dmap_tready`` stops the schedule only between pairs. A pair takes ``64 (K + 1)`` cycles in the lanes, and with
both slots kept busy pairs follow each other with no gap. At K = 2 this is 96 cycles a subcarrier and pass. A pass
that starts while the lanes are idle starts its first pair about 32 cycles later, while its operands are fetched.

Where requests meet
-------------------

Each slot has its own Gram macro and its own region (words 0 to 95 and 96 to 191) of the matched-filter, priors and
warm-start macros. Requests from the two slots therefore never share an address, and where they share a port the
order is free, because it changes timing only.

========================================= ==========================================================================
Requests                                  Outcome
========================================= ==========================================================================
Gram load of one slot, pass of the other  Both go ahead in the same cycle, on different Gram macros. A slot's own
                                          macro is written only while it loads and read only while it runs.
MF write and a pair's operand fetch       The fetch reads four words in a row and wins. The write waits, and the
                                          gram stream can stop meanwhile.
prior write and a pair's operand fetch    The fetch wins. The write waits, and the prior stream can stop meanwhile.
z write and a fetch of z0                 The write of a finished subcarrier wins, and the fetch waits.
configuration for a draining slot         The configuration waits until the slot frees, which is the second cycle
                                          after its final beat (the last beat of its last pass, or its abort
                                          packet) is taken. Every beat of the old batch leaves before any of the
                                          new one, and the rest of the gram stream waits behind the configuration.
abort packet and pair start               The abort packet takes the cycle and one beat of credit. The pair starts
                                          later, when the credit is 14 or more again, so the abort packet leaves
                                          ahead of the pair's outputs.
abort packet and a result being written   The abort packet waits, so packets never interleave.
aborts of both slots at once              Slot 0's abort packet goes first, and each carries the cause of its own
                                          slot.
drops on both streams in one cycle        DROPS grows by two.
malformed prior packet, then more priors  The slot aborts at once, so no later packet is taken for it, even one
                                          matched in the next cycle.
========================================= ==========================================================================

Timeout races
~~~~~~~~~~~~~

The races below are fixed by the cycle of the last beat, which the reference model does not follow, so the bench
checks them against this table rather than against the model's vectors.

A slot's timer counts every cycle in LOAD and WAIT, also while a packet for the slot is streaming, and expires in
its ``(TIMEOUT + 1) * 1024``-th cycle there, called cycle X below. An abort in cycle X wins over a load or priors
that complete in the same cycle, and its CAUSE is the timeout's (0 in LOAD, 2 in WAIT). A malformed packet that
ends the slot in cycle X wins over the timeout, and its CAUSE is 1 in LOAD and 3 in WAIT. At the ports, with each
beat reaching the parser in the cycle after it is taken (empty skid buffer, no macro stall):

* LOAD begins in the third cycle after the configuration's last beat is taken, so X comes
  ``(TIMEOUT + 1) * 1024 + 2`` cycles after that beat.
* WAIT begins when the pass's last output beat enters the output buffer, which is the cycle before that beat is
  taken when ``dmap_tready`` is high for it. A stall on ``dmap`` therefore counts against the priors' timeout. With
  ``dmap_tready`` high for that beat, X comes ``(TIMEOUT + 1) * 1024 - 2`` cycles after it is taken.

=================== ================ ================================================================================
Beat                Taken in cycle   Outcome
=================== ================ ================================================================================
last beat of load   X - 3 or earlier the load completes and pass 0 runs
last beat of load   X - 2 or later   the slot aborts, CAUSE 0, and the packet is not counted in DROPS
last prior beat     X - 3 or earlier the priors complete and the pass runs
last prior beat     X - 2 or later   the slot aborts, CAUSE 2, and the packet is not counted in DROPS
last beat of a      X - 2 or earlier the slot aborts, CAUSE 1 (in X - 2, the packet and the timeout end the slot in
malformed load                       the same cycle)
packet
last beat of a      X - 1 or later   the slot aborts in X, CAUSE 0, and the packet is dropped
malformed load
packet
last beat of a      X - 2 or earlier the slot aborts, CAUSE 3 (in X - 2, the packet and the timeout end the slot in
malformed prior                      the same cycle)
packet
last beat of a      X - 1 or later   the slot aborts in X, CAUSE 2, and the packet is dropped
malformed prior
packet
prior header        X - 1 or earlier matched one cycle before X or in X itself, so the packet is taken. If the slot
                                     aborts, the rest of the packet is still taken and written into the slot's
                                     priors region, and its end is ignored apart from a drop for a wrong length.
prior header        X or later       matched one cycle after X, and dropped
=================== ================ ================================================================================

The same holds for a Gram or matched-filter header in LOAD. One matched in X or earlier is taken, and one matched
after X is dropped.

Reset
-----

``rst_n`` passes three registers (the port register and two stages of the distribution tree), so the pulse reaches
the logic three cycles late but whole. Every clock gate of the registers is opened by the distributed reset. The
SRAM macros' gates follow the macros' chip enables, which are low from the first edge at which every register is
reset, so the macros are not clocked from the next edge until their first access after the pulse. Below, cycle n of
the pulse is the n-th rising edge at which ``rst_n`` is sampled low, and cycle n after the pulse is the n-th at which
it is sampled high again. Cycle 0 of the pulse is the last edge before cycle 1, and cycle -1 the one before that.

``rst_n`` is not the streams' ARESETn in the sense of AXI4-Stream. The streams are in reset from cycle 4 of the
pulse to cycle 3 after it.

================================== ===============================================================================
Port                               Behaviour
================================== ===============================================================================
``gram_tready``, ``prior_tready``  as usual in cycles 1 to 3 of the pulse, low while the streams are in reset, and
                                   high again from cycle 4 after the pulse
``dmap_tvalid``                    as usual in cycles 1 to 3 of the pulse, then low from cycle 4 of the pulse, even
                                   if its beat was not taken, until the first result after the reset
``dmap_tlast``                     low from cycle 5 of the pulse
``dmap_tdata``                     no meaning while ``dmap_tvalid`` is low
``scan_out``                       zero in the RTL, where the chains do not exist. In the netlist it follows the
                                   last flop of each chain.
stream inputs                      ignored while the streams are in reset
================================== ===============================================================================

No port therefore accepts or offers a transfer while the logic behind it is in reset. A beat offered in cycle 1
after the pulse is taken in cycle 4 at the earliest. Input beats taken in cycles 1 to 3 of the pulse leave no trace
at the outputs, and neither does the rest of a packet that the reset cuts. A source must restart at a packet
header, because the block parses the first beat after the reset as one. An output packet cut by the reset is never
completed.

A reset frees both slots, clears every timer, empties the skid buffers and the output buffer, returns the output
credit to 32 and clears DROPS. It keeps the SRAM contents, the slots' configuration registers and the datapath
registers. None of these reaches an output beat before it is written again, because a batch runs only after its
whole load, pass 0 starts from z0 = 0, and a later pass reads only priors and solutions written for its batch after
the reset. The block has one clock and one reset, so there is no reset of one domain alone.

An abort that meets a reset follows the same rules. With the output buffer empty, an abort packet is offered in the
fourth cycle after its slot aborts. A slot that aborts in cycle 0 of the pulse or later sends no abort packet, even
where the packet has entered the output buffer, because the buffer is emptied before the packet can be offered. An
abort packet offered in cycles 1 to 3 of the pulse, such as that of an abort in cycle -1, carries its CAUSE and MASK
and is lost if it is not taken by cycle 3, like any beat. The cause of each slot is not reset. It is written in every
cycle in which the slot loads or waits, so an abort packet after a reset carries the cause of its own abort.

``rst_n`` must be held low for at least 8 cycles. Four of them cover the three reset registers and a first
edge at which every register is reset, so that the whole block is in reset before ``rst_n`` rises. The other four
are margin. The clock must run throughout the reset, and ``scan_en`` must be low.

Scan
----

With ``scan_en`` high the flops form eight chains from ``scan_in[n]`` to ``scan_out[n]``, every clock gate is open,
and every SRAM holds its chip enable low, so a shift keeps the SRAM contents. The kit's scan flop has only an
inverted output, so a chain of odd length inverts, as every chain of the current layout does. A shift leaves the
control registers with chain data, so apply a reset before functional traffic. The chain lengths and the shift
protocol are given in Integration notes, section Scan test.
