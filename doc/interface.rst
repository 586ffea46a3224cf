Damavand-CGEQ interface
=======================

The block has one clock, one synchronous reset, three AXI4-Stream interfaces and the scan ports. Every
stream is 64 bits wide, carries packets that begin with a header beat and end with ``tlast``, and follows
the AXI4-Stream rules: a beat moves in a cycle in which ``tvalid`` and ``tready`` are both high, and a
source never drops ``tvalid`` or changes a beat while it waits.

Ports
-----

======================= ===== ===== ====== ==============================================================
Port                    Dir   Width Edge   Function
======================= ===== ===== ====== ==============================================================
clk                     in    1     south  functional clock, 941 ps; 10 ns in scan shift
rst_n                   in    1     south  synchronous reset, active low
gram_tdata              in    64    west   configuration, Gram and matched-filter packets
gram_tvalid             in    1     west
gram_tlast              in    1     west
gram_tready             out   1     west   from a flop of the ingress skid buffer
prior_tdata             in    64    north  prior packets from the decoder
prior_tvalid            in    1     north
prior_tlast             in    1     north
prior_tready            out   1     north  from a flop of the prior skid buffer
dmap_tdata              out   64    east   output packets to the demapper
dmap_tvalid             out   1     east
dmap_tlast              out   1     east
dmap_tready             in    1     east
scan_en                 in    1     south  scan shift enable, held low in functional mode
scan_in                 in    8     south  scan chain inputs
scan_out                out   8     south  scan chain outputs
======================= ===== ===== ====== ==============================================================

Every output comes from a flop. Every input is registered in the block before any logic, with two exceptions that
the stream protocol forces: ``dmap_tready`` enables the output register's load in the same cycle, because the block
must know at once whether its beat was taken, and each input ``tvalid`` also enables the clock gate of its port
register.

Packet header
-------------

Bits 63 to 60 of every header give the packet type. A type that is not listed here is malformed.

====== ======== ============== ================================================
Type   Value    Stream         Length in beats, header included
====== ======== ============== ================================================
CFG    4'h1     gram           2
GRAM   4'h2     gram           33
MF     4'h3     gram           49
PRIOR  4'h4     prior          1 + 3 * (12 * RBS) of the slot that it matches
OUT    4'h8     dmap           7, or 1 for an abort packet
====== ======== ============== ================================================

Header bits that a table below does not name are reserved. They are ignored on input and zero on output.
A packet type that belongs to the other stream is malformed on this one. A dropped packet is counted in DROPS
whatever its cause, and a timeout is not a drop.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

The header names the slot in bit 56. The second beat carries the configuration of the batch.

========= ========= ============================================================================
Bits      Field     Meaning
========= ========= ============================================================================
7:0       TAG       batch tag, returned in every output header and matched by prior headers
23:8      N0        noise variance, unsigned, 4 integer and 12 fraction bits
31:24     MASK      active users, bit k for user k
34:32     K         iterations per pass, 1 to 4
38:36     RBS       resource blocks in the batch, 1 to 4 (12 to 48 subcarriers)
41:40     PASSES    passes, 1 to 3
55:48     TIMEOUT   a load or a wait for priors is aborted after (TIMEOUT + 1) * 1024 cycles
========= ========= ============================================================================

A configuration header that names a slot that is not free is held in the ingress skid buffer until the
slot frees, so ``gram_tready`` falls and the gram stream waits. A configuration packet of the wrong length,
or with K, RBS or PASSES out of range, is dropped and leaves the slot free. A well-formed one opens the slot
for loading and starts its timeout.

Gram packet
~~~~~~~~~~~

The header names the slot in bit 56 and the resource block in bits 49 and 48. The 32 data beats carry the
8x8 Gram matrix row by row, four beats a row. Beat ``4*k + w`` (k the row, w from 0 to 3) carries entry
``G[k][2w]`` in bits 31 to 0 and ``G[k][2w+1]`` in bits 63 to 32. An entry holds its real part in its low 16
bits and its imaginary part in its high 16 bits, both two's complement with 12 fraction bits.

Matched-filter packet
~~~~~~~~~~~~~~~~~~~~~

The header names the slot in bit 56 and the resource block in bits 49 and 48. The 48 data beats carry the
matched-filter vectors y of the resource block's 12 subcarriers in order, four beats a subcarrier. Beat
``4*i + j`` carries users 2j (bits 31 to 0) and 2j+1 (bits 63 to 32) of subcarrier i, with the entry layout of
the Gram packet.

A Gram or matched-filter packet that names a slot which is not loading is dropped and has no other effect.
One that names a loading slot but has the wrong length, or a resource block at or beyond the slot's RBS, is
dropped and aborts the slot. A packet that is too long is treated like one that is too short. A resource block that is sent twice is overwritten. Loading completes when every
resource block of the batch has had one Gram and one matched-filter packet, in any order.

Prior packet
~~~~~~~~~~~~

The header carries the batch tag in bits 55 to 48 and the pass number in bits 47 and 46 (1 or 2: pass 0 has
no priors). The data beats carry three beats a subcarrier for each subcarrier of the batch in order.

=========== ===================================================================================
Beat        Contents
=========== ===================================================================================
3i          soft means of users 0 to 3: user u in bits 16u+15 to 16u, real part low byte, imaginary high
3i + 1      soft means of users 4 to 7, in the same layout
3i + 2      variances of users 0 to 7: user u in bits 8u+7 to 8u
=========== ===================================================================================

A soft-mean component is two's complement with 7 fraction bits. A variance is unsigned with 7 fraction bits,
so 128 is 1.0, the variance with no prior.

A prior header is matched against the slots by tag and pass:

* If a slot with that tag waits for priors of that pass, the packet is taken for it. One of the wrong length
  is dropped and aborts the slot.
* Else, if a slot with that tag still runs the pass before that pass, the header is held in the prior skid buffer
  until that pass has ended, so ``prior_tready`` falls. Priors can therefore never overwrite the ones that a running
  pass still reads.
* Else the packet is dropped and has no other effect. This takes stale priors after a reset, priors with a
  corrupted tag or pass, and a prior packet with pass 0.

A decoder sends the priors of a pass after it has received outputs of the pass before, so the hold covers the
case in which the priors overtake the end of that pass. Priors that come earlier, for a batch that still loads or
runs an earlier pass, or whose configuration has not been taken yet, are dropped. A prior packet for a pass at or
beyond the batch's PASSES is held while the last pass runs and then dropped.

If both slots carry the same tag, slot 0 is matched first.

Output packet
~~~~~~~~~~~~~

Every equalized subcarrier of every pass gives one output packet of seven beats.

============ ========================================================================================
Bits         Header field
============ ========================================================================================
63:60        4'h8
59           ABORT
56           slot
55:48        TAG of the batch
47:46        pass, 0 to 2
45:40        subcarrier, 0 to 47
39:32        DROPS, the number of packets dropped since reset on either input, saturating at 255
============ ========================================================================================

Beats 1 to 4 carry the solution z in the layout of a matched-filter subcarrier (beat ``1+j`` carries users
2j and 2j+1). Beats 5 and 6 carry the gain estimates, users 4j to 4j+3 in beat ``5+j``, user ``4j+u`` in bits
16u+15 to 16u. A gain is unsigned with 15 fraction bits, so 16'h8000 is 1.0. Inactive users give zero in both.

DROPS is the count at the moment the header enters the output buffer, and an abort packet's DROPS includes the drop that caused it. A subcarrier's header enters the buffer
after the pair that holds it has left the lanes, so a drop that completes while a pair is in flight may or may
not be counted in that pair's headers.

An aborted slot sends one header-only packet with ABORT set, the slot, the tag, the pass that was due (0
while loading) and subcarrier 0, in place of all its remaining output. The slot then frees. A slot aborts
only while it loads or waits for priors, never while a pass runs.

Order and timing
----------------

The outputs of one pass of one slot leave in subcarrier order. Passes of the two slots can follow each other
in either order, as their loads and priors arrive, and an abort packet can fall between two passes of the other
slot. A checker matches output packets by slot, tag, pass and subcarrier.

A pass starts when the slot's load completes (pass 0) or when its priors for the pass are complete, and its
subcarriers are equalized in pairs (0 and 1, 2 and 3, ...). A pair starts when the lanes are free and the output
buffer has room for the pair's 14 beats, so back-pressure on ``dmap_tready`` stops the schedule only between
pairs. With K = 2, eight users and both slots kept busy, a pair takes 192 cycles in the lanes and pairs follow
each other with no gap, which is 96 cycles a subcarrier and pass.

Where two requests meet
-----------------------

============================ ===============================================================================
Resource                     Outcome
============================ ===============================================================================
slot                         a configuration for a busy slot waits; Gram and MF packets only fill a loading
                             slot; priors only fill a waiting slot; the rest is dropped as above
Gram macro of a slot         written only while the slot loads, read only while it runs, never both
matched-filter macro         the pair prefetch read wins; an ingress write waits a cycle in the skid buffer
priors macro                 the pair prefetch read wins; a prior write waits a cycle in the skid buffer
warm-start macro             the solution write of a finished subcarrier wins; the prefetch of z0 waits
residual macro               used only by the scalar unit, at fixed cycles of each product
output buffer                subcarrier results and abort packets enter in the order in which they are made
============================ ===============================================================================

Reset
-----

``rst_n`` is registered at the port and distributed by a pipelined tree of three more stages, so the logic enters
and leaves reset four cycles after ``rst_n`` falls and rises at the port. The reset must be held low for at least 8
cycles of ``clk``. From the fourth cycle of the low pulse until the third cycle after ``rst_n`` rises, every
``tready`` and ``dmap_tvalid`` is low, so no port accepts or offers a transfer while the logic behind it is in reset.
A beat offered in the first cycle after ``rst_n`` rises is taken at the earliest in the fourth. A reset frees both
slots, empties every buffer, clears the drop count, and leaves the macros' contents as they were. The block has one
clock, so it has no reset of one domain alone.

Scan
----

In shift mode, with ``scan_en`` high, the flops form eight chains from ``scan_in[n]`` to ``scan_out[n]``. The
chains invert, because the kit's scan flop has only an inverted output. Every clock gate is open while
``scan_en`` is high, and every SRAM holds its chip enable low.
