Design review
=============

The plan was reviewed against the statement of work before design work started, by reading only. The reviews
worked concrete cases through the plan and recomputed its budgets. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it. Rows C1 and C2 come from a
second review of the plan. Rows P1 to P5 come from the review of the gating by user, a change made after the RTL
freeze to meet the half-load power limit, which was reviewed from the statement of work and the changed
specification alone. Rows S1 and S2 are faults of the RTL found later by simulating it against the model. Rows M1
to M6 come from the review of the SRAM clock gates of release 1.1, read in the same way while the RTL change was
drafted, and applied before it was committed. Rows E1 to E7 come from the review of the abort cause of release
1.2, read from the statement of work, the changed specification and release 1.1's RTL before the ECO's patch was
written. Rows H1 to H10 come from the review of release 2.0's spare cells and hold margin, read from the statement
of work and the changed specification while the spare-cell stage was first tried, and applied before the layout
of release 2.0 was built. Rows K1 to K5 come from the review of the header mask ECO of release 2.1, read from the
specification and the plan's section on the change alone while the ECO's first layouts were tried. Rows L1 to L15
come from the review of release 3.0's synthesis by unit, port-register clocking, scan chain order, hold repair and
hold margin, read from the statement of work and those sections of the specification alone while the first layouts
of 3.0 were tried.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A rule of "nearest the planned size" picks one lane when synthesis counts 58,000 cells at two lanes and
       47,000 at one. A K = 2 pass then takes 192 cycles a subcarrier against the carrier's 123.6.
     - high
     - LANES = 2, derived from the carrier. An off count corrects the planned size; the design is neither padded
       nor cut.
     - cell count of the first synthesis in the specification; bench run ``workload`` (FIGURE pass_cycles)
   * - R2
     - The first recurrence split left out the q link out of the array and gave the last sigma term two cycles
       where it needs three, so the new p reached the lanes at cycle 65 and a pass took 99 cycles.
     - high
     - sigma is accumulated inside the lane array, the recurrence datapath is placed against it with no distance
       register in the loop, and the cycle table counts every register with at least one cycle spare.
     - assertion in ``cgeq_matvec`` on the 32-cycle product rhythm; bench run ``workload``; placed timing of the loop
   * - R3
     - With two lanes the Gram macro is read in every cycle, so fetching the diagonal words for the gain costs
       8 stall cycles a subcarrier.
     - medium
     - G_kk and G_kk + d_k are captured from the Gram read data as the diagonal words pass during product 0.
     - bench run ``workload`` (pass_cycles, bit-exact gains in every run)
   * - R4
     - One weak user, or two strongly correlated ones, round q to zero, so sigma is zero while rho is not, and alpha
       and z saturate. rho = 0 breaks beta the same way.
     - high
     - An iteration with sigma at or below zero, or rho = 0, holds z, r, p and rho, bit for bit in the model.
     - bench run ``sigma``; model tests
   * - R5
     - A truncated Gram packet is dropped and its load never completes, so the slot never frees. After a reset,
       priors for an old batch are taken by the new batch.
     - high
     - Batch tag in the configuration, tag and pass in prior and output headers, stale priors dropped and counted,
       a dropped load or priors packet of a slot's current batch aborts the slot with a flagged output.
     - bench runs ``malformed``, ``reset`` and ``timeout``
   * - R6
     - A synchronous reset cannot pass a closed clock gate, so a drop counter whose gate is closed keeps its count
       through reset.
     - high
     - The distributed reset is ORed into every gate enable at both levels, and the minimum reset length counts the
       enable latch.
     - bench runs ``reset`` and the random-start run; four-state reset simulation
   * - R7
     - dmap_tready low for 50 cycles as results arrive overflows a two-beat skid buffer, because the pair schedule
       never stalls.
     - medium
     - A pair starts only when the output buffer has room for all 14 of its beats.
     - bench run ``backpressure`` (200-cycle stall as a pair ends, then a 1000-cycle stall in which three more
       pairs could finish, random back-pressure on every stream)
   * - R8
     - The first limits allowed 97 cycles a pass where the statement of work gives 96.
     - medium
     - The locked goal is bench_pass_cycles at most 96 in steady state.
     - bench run ``workload``
   * - R9
     - A core sized at 54% before scan reads 56% after the flops become scan flops, on an outline fixed at RTL freeze.
     - medium
     - Utilization counts every flop at its scan flop's area, in the plan, the floorplan script and the check.
     - floorplan check at each floorplan
   * - R10
     - The cell ceiling of 100,000 is twice the planned size.
     - none
     - Not changed. The ceiling guards against runaway synthesis; the planned size is tracked by the count for
       each unit.
     - cell count for each unit in the specification
   * - C1
     - A weak user whose residual is small (A = 160, y = 100, z0 = 0 at 12 fraction bits) gives q = 0, so the held
       iteration leaves z at zero where the solution is 2560. A second user with a one-LSB residual makes sigma = 1
       and alpha saturates.
     - high
     - Every direction after product 0 is scaled by a power of two before its product, so that its largest
       component lies between 1024 and 2047, and the exponent is carried through alpha and beta.
     - model test of the weak user; bench run ``sigma``
   * - C2
     - A malformed priors packet aborts batch 5, batch 6 opens in the slot, and batch 5's remaining priors then
       abort batch 6. If a tag mismatch does not abort, priors with a corrupted tag leave their slot waiting for
       ever, and the held configuration packet blocks the other slot's loads.
     - high
     - A dropped packet aborts a slot only when it belongs to that slot's current batch and pass; any other packet
       is dropped with no effect. A slot that stays in load or in wait for priors past its configured timeout aborts.
     - bench runs ``malformed`` and ``timeout``
   * - P1
     - The figures quoted for the change do not show 60%: cutting three quarters of the lanes' registers and tree
       and half of the scalar unit's logic and tree leaves half load near 63% of full load for plausible splits,
       and the reciprocal's gating also lowers full load.
     - high
     - Measure idle, half and full load on the routed layout of the change before adopting it, and add cuts that
       don't rest on those figures where it misses (the prior unit's and the output unit's work for inactive users).
     - own check ``power`` on runs V and W and on the layout that ``make signoff`` rebuilds (runs/power_half_load.rst,
       runs/own_checks.rst)
   * - P2
     - The zero of an inactive entry, of an inactive row's q and of an inactive user's factor and shift are selects
       on single-cycle paths of the recurrence (the accumulator, the q rounding path, the update bank).
     - medium
     - The selects stay; each is one gate level beside an existing one (the clear of the first word, the
       saturation), and the cycle table is unchanged. Timing of each run judges the paths.
     - placed and routed timing at SS of each run (runs/runs.rst)
   * - P3
     - After reset an inactive user's r, p and direction registers are unknown and never loaded, so the direction
       link carries unknowns into the array and the sigma term p times 0 is unknown in four-state simulation.
     - medium
     - The sigma stage takes zero in place of an inactive user's direction entry. (The lanes never load an
       inactive entry, and rho's squares and the direction exponent already take active users only.)
     - own check ``xprop-bench``: the bench's ``sigma`` run (masks 0x01 and 0x03) in four states with every
       assertion, no unknown output bit
   * - P4
     - When a pair of a batch with mask 0x0F follows one with mask 0xFF, the old B's last updates run while the new
       A's mask is loaded. A zero factor taken from A's mask would freeze the old B's users 4 to 7.
     - medium
     - Every mask-driven enable and select uses the mask of the subcarrier whose data it processes, in the scalar
       unit the mask of the half in the recurrence, as the specification now says.
     - case ``mask_change`` in bench run ``limits`` (masks ff, 0f and f0 with pairs back to back), bit for bit,
       which fails on a scalar unit that takes A's mask for both halves; assertion that no user gate opens outside
       its batch's mask
   * - P5
     - The old B's final result and B's mask reload meet near step 28 of the new A, with the margin not stated.
     - low
     - The specification states it: the old B's last use of its mask is at the new A's step 27 and the reload takes
       effect from step 29.
     - case ``mask_change`` in bench run ``limits``
   * - S1
     - A Gram or matched-filter packet for a slot right after a malformed one that aborted the slot was still taken
       and written for one cycle and not counted, so every later DROPS field was one short of the model's.
     - medium
     - The ingress parser stops treating the slot as loading in the cycle in which its abort is flagged.
     - case ``load_abort`` in bench run ``malformed``
   * - S2
     - A priors packet cut off by its slot's timeout completed the pass of the next batch that opened in the slot,
       which then ran on the old batch's priors (the failing case of row C2 by another route).
     - high
     - A taken priors packet counts only while its slot stays in WAIT, and its length comes from its own batch.
     - case ``stale_priors`` in bench run ``timeout``
   * - M1
     - Run AB's figures give 2.69 pJ an access. Only the Gram reads follow the mask, and the other accesses of a
       batch (about one in four cycles, the residual macro's alone one in six) put whole-block half load near 61%
       of full load against the 60% target.
     - medium
     - The target stays, as the project's own for release 1.1, and the specification lists each macro's accesses.
       The power check measures it on the routed layout and breaks the SRAMs out by macro.
     - own check ``power`` on the routed layouts of the change (runs/power_sram_gates.rst)
   * - M2
     - The specification gave the gate's enable the budget of ``ce_in``. The gate's clock pin hangs the gate's delay
       earlier than the macro's, so the enable has that much less setup at SS.
     - low
     - The specification states the budget with the gate's delay. The timing of each run judges the six enable
       paths.
     - setup at SS of each run (runs/power_sram_gates.rst)
   * - M3
     - The specification and the interface said that the distributed reset opens every clock gate, while the SRAM
       gates have no reset term, so a bench written from the interface would expect the macro clocks to run in
       reset.
     - low
     - Both documents state the exception. The SRAM gates follow chip enable, which is low in reset.
     - wrapper assertion that with ``scan_en`` low the gate passes no edge without an access, in every bench run
       with its resets
   * - M4
     - Read literally, a rule that fails a macro pin with no activity fails a correctly gated idle macro, and it
       can't tell a pin annotated from the trace from a clock pin given the clock's own rate.
     - medium
     - The check fails a macro pin that is not annotated from the trace, and a macro whose clock toggles other than
       twice for each cycle of its chip enable.
     - own check ``power``, which fails on run AB's layout with its ungated macro clocks
   * - M5
     - An assertion that no access meets a closed gate can't fail when the enable is chip enable itself, and misses
       the fault that the change is made against, a gate open without an access.
     - low
     - The wrappers also assert that with ``scan_en`` low the gate passes no edge without an access.
     - every bench run; seen to fail on a Gram wrapper whose gate has its test enable tied high
   * - M6
     - The SRAM rows and whole-block shares rest on typical-only macro views and were not marked as estimates.
     - low
     - The specification, the power check and the README mark them as estimates.
     - power check's verdict and table
   * - E1
     - The reference model fires a timeout only when nothing else can move, so for a malformed packet whose last
       beat is taken in X - 1 it gives CAUSE 1 (or 3) where the block aborts on the timeout in X with CAUSE 0 (or
       2). The race cases can't be checked against the model's vectors.
     - medium
     - The interface says that the races are checked against the Timeout races table, not the model. The bench
       finds X from the port cycles and sets the expected CAUSE and DROPS from the table.
     - bench test ``abort_race`` (run after ``timeout`` in one bench run) on the patched RTL: well-formed,
       header-only, long and RB at or above RBS packets on both streams, last beats in X - 3 to X + 1, and both
       slots ending in one cycle
   * - E2
     - One chain grows by the four new flops, but the integration notes still gave 1,855 flops a chain and
       14,840 in all, and the plan named no chain, so neither the expected chain lengths nor the shift length could
       be set from the documents. A split of the flops over chains with an odd count in each would stop those
       chains inverting.
     - medium
     - All four flops go into the one chain that passes the sequencer's leaf, which stays odd and inverting. The
       plan names the chain and the integration notes give every chain's length after the ECO.
     - own check ``scan-shift`` with the eight expected lengths, on the ECO's layout
   * - E3
     - A slot that aborts in cycle 1 or 2 of the reset pulse puts its packet into the output buffer, which the reset
       empties before the packet is offered. The reset rule named only aborts cut before their packet enters the
       buffer, so a bench written from it would expect these packets.
     - medium
     - The interface says that a slot that aborts in cycle 1 of the pulse or later sends no abort packet, and that
       a packet offered in cycles 1 to 3 carries its CAUSE and is lost unless taken by cycle 3.
     - bench test ``abort_reset`` (run after ``reset_offsets`` in one bench run) on the patched RTL: abort event
       at pulse cycles -2 to 5 in LOAD and WAIT, with the packet held in the buffer and on the port by
       ``dmap_tready`` low
   * - E4
     - A malformed packet whose last beat is taken in X - 1 is counted in DROPS only from cycle X + 2, so the
       abort packet includes that drop only when it waits behind a result. The interface did not say which packet
       carries it.
     - low
     - The interface gives the cycle from which such a drop is counted and when the abort packet includes it.
     - bench test ``abort_race``, with the output idle and busy
   * - E5
     - The integration notes said both that a fault is never hidden behind a timeout and that a timeout can hide a
       malformed packet, and blamed every timeout on the producer, although a prior header held by the block for
       a running pass makes the other slot's priors wait and can time them out.
     - low
     - The notes say that a malformed packet that ends the batch is never reported as a timeout, and name the
       block's own holds as a source of timeouts.
     - documentation, and a held prior header that times out the other slot's priors in ``abort_race``
   * - E6
     - The plan's RTL freeze section counted three changes and listed five.
     - low
     - The count is gone from the sentence.
     - documentation
   * - E7
     - The plan named the first slot's pending abort as an input of the new flops, which only selects the cause for
       the output unit, and did not say why the register loads through a hold multiplexer instead of a clock gate.
     - low
     - The plan gives the flops' inputs and the selection apart, and the reason for the multiplexer, which is that
       the ECO adds no clock net.
     - equivalence of the ECO's netlist with the patched RTL, and the own check ``gated-flops``
   * - H1
     - A spare flop with its clock on a tie net is an unclocked register. The stage checks fail on every
       unclocked pin, and the floorplan check and scan-chain trace fail on every scan flop off a chain, so the
       flow stops at its first checked stage with 126 faults.
     - high
     - The spare flops stay off the tree and the chains, as planned, with the reasons given in the plan. The
       stage checks pass an unclocked pin only if it is a spare cell's clock pin on a spare tie net, and the
       count only if it equals those. The chain checks leave out cells by the spare prefix, and the spare-cell
       check finds every spare input on its group's tie net and every output open. The integration notes give
       the number of spare flops.
     - stage checks at every checked stage, seen to fail on a spare flop moved to another net; own checks
       ``spare-cells``, ``scan-shift`` and the floorplan check on the final layout
   * - H2
     - The worked mapping reads eco1's connections on release 1.2's layout and the spare groups on release
       2.0's, two placements of different netlists, and leaves nets between two eco1 cells without a bound.
     - high
     - The plan says what the mapping shows (the pattern serves a change of eco1's size and spread at eco1's
       places on this floorplan) and what it doesn't (a trial on release 2.0's own layout), and why a net
       between two new cells has no bound. A trial metal ECO on release 2.0 was not made.
     - ``scripts/spare_mapping.py`` on release 2.0's final layout, seen to fail on the first lattice
   * - H3
     - The hold derivation rested on a figure not yet measured and on a flat-versus-alone difference with no
       run behind it, and left out the top's derates, CRPR and uncertainty.
     - high
     - The plan gives each term with its basis: the clock pin's slew and load measured on the layout, the top's
       derates, uncertainty and CRPR stated as conditions to the integrator, and 5 ps of allowance marked as not
       measured. A flat timing run of two instances was not made.
     - ``scripts/clock_pin_hold.tcl`` on the final layout; sign-off hold goal
   * - H4
     - The list of what a metal-only use of a spare flop must do named a neighbour's clock leaf, which may be
       gated off when the register must load, and left out hold on a new chain link, the QN-only output, the
       reset source, antennas without diodes and the register's name for equivalence.
     - medium
     - The list gives the clock that the function needs, the reset from the reset tree's last stage, hold on new
       chain links (a delay cell joins each group), antenna repair by layer, and the register's name. Sign-off's
       frozen table with no cell added, moved or removed shows that a change is in metal alone.
     - documentation; a metal ECO with spare cells was not tried
   * - H5
     - Port hold at the cluster depends on the top's skew between the launching register and this block, and
       the plan gave the integrator no number.
     - medium
     - The integration notes give the port paths' hold slack at FF, which bounds that skew. The constraints stay
       as in release 1.2.
     - ``scripts/clock_pin_hold.tcl`` port lines on the final layout
   * - H6
     - The lattice, laid from the lower left corner at 24.0 x 21.6 um, left the north and south edges up to
       30.1 um and the corners 31.3 um from a group on a free core, over the 30 um reach, and its top row fell
       in the port band.
     - medium
     - The core is cut into 11 x 7 equal tiles of 19.86 x 20.60 um with a group at each centre, so every point of
       a free core is within 20.2 um. The stage prints that figure.
     - stage log; own check ``spare-cells`` coverage on the final layout
   * - H7
     - The cost of the hold goal (hold cells, area, setup, power) was not estimated, and "shift paths need few
       hold buffers" was not true at a 20 ps margin.
     - medium
     - A trial run at margins of 20 and 17 ps measured it before the release run (runs/revision_2_0.rst), and
       the plan says where the hold cells go.
     - run record of the revision; own check ``power``
   * - H8
     - Coverage was checked only in the stage, at 26 um, before the tree and repair, and the reason given for the
       4 um kept back did not change any distance.
     - medium
     - The spare-cell check judges the final layout at 30 um with every rule of the plan, and the plan gives the
       right reason for the 4 um.
     - own check ``spare-cells``, seen to fail on bad layouts
   * - H9
     - The group area (3.26 um2) did not match the kit's cell sizes, and the share's denominator was not defined.
     - low
     - The plan gives 3.28 um2 for the group with its delay cell, and defines the standard-cell area.
     - own check ``spare-cells`` area item
   * - H10
     - The integration notes did not say how to treat the spare flops in flat timing or test, or what a later
       spare-flop change does to a chain.
     - low
     - The integration notes give the spare flops, their tied pins and the chain rule.
     - documentation
   * - K1
     - The header mask ECO's timing was given only for the new paths, on wires estimated from the placement.
       80 existing nets are routed again and 31 gain loads, among them QN nets that are scan links in shift mode
       and the NOR3 of ``gain_write_now``, and no figure showed their setup or hold after routing.
     - high
     - The ECO's last stage extracts the spliced layout and times every endpoint at SS and FF in both modes,
       apart from the new paths, and the plan gives those figures. Each group's delay cell is kept for a hold
       miss.
     - ECO stage report ``metal_eco.summary.rpt``; sign-off ``slack`` and the hold goals on the ECO layout
   * - K2
     - The relays were said to stand halfway, but legs of 60 and 121 um came out where the nearest groups'
       buffers were taken, INVx1 cells drive result mask runs of 57 to 63 um, and no slew, load or antenna
       figure was given.
     - medium
     - The plan states how a relay's group is chosen and the legs that result. The last stage reports every slew
       and load miss and the antenna check after routing, and sign-off's electrical check judges both.
     - ECO stage reports; sign-off ``electrical``
   * - K3
     - The section named only the RTL patch, and not the model, the cases, equivalence or gate-level
       simulation, nor what the patched RTL writes to the entry flops in an idle cycle.
     - medium
     - A section Verification lists the patches, the new cases and the checks, and states that the entry flops
       store nothing in an idle cycle.
     - bench with the cases ``mask_aborts``, ``mask_slots``, ``mask_reset_pre`` and ``mask_reset_post``;
       sign-off ``equiv``, ``gatesim`` and ``rtl``
   * - K4
     - The spare-cell check was to judge a used cell "off its ties", while two merge gates (an OAI21 and an OAI22)
       keep inputs on their tie nets by design, so the check would either fail them or prove little.
     - medium
     - The ECO's list gives the inputs that each used cell leaves tied, and the check asks for exactly those on
       the group's tie nets and every other input on a logic net.
     - own check ``spare-cells``, seen to fail on a list that leaves a tied input out, on a layout whose listed
       tied input is on a logic net, and on a pin that the cell lacks
   * - K5
     - After the change, coverage still passes while the groups by the output unit have no AOI22, NAND2 or
       buffer left, since the rule asks only for a group's unused cells of any kind.
     - low
     - None to the rule: the plan's coverage rule is kept, and the distance to the nearest unused cell of each
       kind is reported and recorded as the starting point for the next change.
     - own check ``spare-cells`` kind report; the ECO's run record
   * - L1
     - The crosstalk estimate takes only the worst hold path of each endpoint. A second path to the same endpoint
       with more slack but a far larger loss (one running beside a wide bus) is neither repaired nor judged.
     - high
     - The estimate takes every startpoint of each endpoint whose slack could fall under the goal after the
       largest loss found, and fails when that bound is not kept. The repair and the check read every such path.
     - own check ``coupling-estimate``, seen to name a path that was not its endpoint's worst
   * - L2
     - One extra hold uncertainty for each register in both modes: a register's largest loss comes from its
       functional paths, and given to its scan link too it would push links inside a leaf over the hold cliff.
     - high
     - The crosstalk repair runs in two passes, one for the functional, gate and SRAM pins with their losses and
       one for the scan inputs with theirs, each holding the other's pins out of repair.
     - flow ECO stage log (losses and cells of each pass); own check ``hold-cells`` by master
   * - L3
     - Aligning the port registers after every repair could break the hold and setup of the paths into and out of
       them, the constraints were not read again, late registers were not handled, the tree stage still moved
       the same registers on estimates, and only SS was aimed at while the check also judges FF.
     - high
     - The alignment runs in the ECO stage before its setup and hold repair, which follow it, and the
       constraints are read again after it. The tree stage no longer moves port registers. Late registers are
       left, and the check judges both corners at 25 ps.
     - own check ``port-skew`` at SS and FF; sign-off ``slack`` in both modes
   * - L4
     - Units built apart keep an unchanged unit exact, but a change inside the scalar unit draws all 40,538 of its
       cells anew, the update multipliers among them, where release 2.1's proof was left undecided.
     - high
     - None in this revision: the specification states that the unit of locality is one of the six units and
       that a change inside the scalar unit draws that unit anew. Splitting it further is left open.
     - open; synthesis by unit, section Budgets of the specification
   * - L5
     - The release's layout is not the synthesis exactly (hold cells, resizing, scan), and the proof holds scan
       off, so shift mode after an ECO is unproven.
     - medium
     - The specification states how the proof is set up and that an ECO layout's chains are checked by the scan
       shift simulation.
     - sign-off ``equiv`` and ``rtl``; own check ``scan-shift``
   * - L6
     - The SRAM clock lead is set on the tree's estimates and never checked on the routed layout.
     - medium
     - Sign-off times the SRAM pins' hold at FF and their write setup at SS on the routed layout with extracted
       wires, and the crosstalk check judges the SRAM inputs as a class of their own.
     - sign-off ``slack``; own check ``coupling-estimate``
   * - L7
     - The crosstalk repair runs once, although its cells move the victims' windows and their routes add
       aggressors.
     - medium
     - The final check repeats the estimate on the final layout with sign-off's parasitics and fails where a path
       keeps less than the goal after its loss.
     - own check ``coupling-estimate``
   * - L8
     - SRAM inputs and clock-gate enables seemed to lie outside the crosstalk repair.
     - medium
     - The repair takes the clock pin of whatever cell captures the path, registers, clock gates and SRAMs alike,
       and the estimate reports gate enables and SRAM inputs as classes.
     - flow ECO stage log; own check ``coupling-estimate`` report
   * - L9
     - The chain order credits 0.49 ps of hold for each um of wire, which crosstalk takes back on the weak
       drivers of long links.
     - medium
     - The crosstalk repair and check cover scan links like other paths, so a link that loses its wire credit
       gets a cell.
     - own check ``coupling-estimate`` (scan links)
   * - L10
     - The routed repair's aim of 1 ps over the margin is smaller than the difference between the flow's
       extraction and sign-off's.
     - medium
     - Measured: in the trials the flow's aims of 2 and 1 ps over the margin left sign-off's hold 0.5 to 2.0 ps
       over it, and sign-off's hold goals judge the final layout.
     - sign-off goals ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns``
   * - L11
     - Setup at SS of +26.5 ps was not shown for a netlist built by unit, and the 92% aim rests on one estimate.
     - medium
     - Measured on routed layouts built by unit (runs AV to BA). The release layout reads +25.9 ps, 0.6 ps under
       the target, which stands in signoff/pending.
     - sign-off ``slack``; runs/revision_3_0.rst
   * - L12
     - The 5 ps allowance for the top's timer has no measured basis.
     - medium
     - It stays an allowance, stated as one, and the integration notes state the conditions that it assumes of
       the top's timing.
     - integration notes, section Hold at the cluster
   * - L13
     - The flat-timing term was measured on endpoints chosen by slack, at one clock slew.
     - medium
     - With the removal of reconvergence pessimism every internal path sees only the block's tree, whatever
       its slack, and the slew at the pin was varied by its load from 24 to 135 ps with no move.
     - own check ``flat-timing``; ``make clock-pin-hold``
   * - L14
     - The 23 ps of skew on functional transfers does not follow from 5% of 144 ps.
     - low
     - The specification gives the measured late less early arrival after the credit (23.4 ps) without deriving
       it from one path length.
     - documentation
   * - L15
     - The synthesis section counted border nets two ways, did not say what "take the budgets" means, and
       claimed determinism at any thread count.
     - low
     - The counts are named as the check prints them, taking the budgets is defined, and determinism is claimed
       at the thread counts tried (4 and 8).
     - ``make synth-locality``; two syntheses compared byte for byte
