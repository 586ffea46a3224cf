Review draws of DRC windows and mutants
=======================================

Two of sign-off's checks judge a sample. The DRC deck runs on 69 of the die's 345 windows, and mutation testing
draws 30 mutants over all modules and 20 more in control logic. A run with ``--seed N`` draws other windows and
other mutants. Mutant draws were run on run AA's bench (commit ab981e1) to see how far the sample figures hold, and
the bench was then made stronger for run AB. DRC draws were run on run AB's layout.

DRC windows
-----------

``signoff run signoff/cgeq.toml --only drc --seed N`` ran on run AB's GDS (the release layout) for seeds 2 to 5,
three or four cores each, four runs side by side. Each draw judged 69 windows. A window can come up in more than one
draw, and the draws' windows were not compared, so the five draws together judged at most 345 distinct windows and
may have left some out. None found a marker beyond the rules that stock blocks also break:

======== ========= ==================== ================================= ==========
Draw     Windows   Markers judged       Stock markers, not judged         Time (s)
======== ========= ==================== ================================= ==========
default  69        0                    34,472 in 14 rules                1,322
seed 2   69        0                    34,883 in 14 rules                1,589
seed 3   69        0                    34,979 in 14 rules                1,639
seed 4   69        0                    33,283 in 13 rules                1,606
seed 5   69        0                    32,868 in 13 rules                1,961
======== ========= ==================== ================================= ==========

The default row is run AB's whole sign-off run. Its count of stock markers equals that of run AA's release run.
The same four seeds were first run on the layout left in the development build folder, which is an earlier layout
and not run AA's, and found no marker beyond the stock rules either. Those runs don't count for the release layout.
No draw was run to cover every window.

Mutants
-------

``signoff run signoff/cgeq.toml --only lock,design,bench,coverage,mutants --seed N`` drew other mutants from the
same RTL. Seed 3's first run failed the bar over all modules:

::

    FAIL  mutants      1 of 2 items passed, 737 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
            note: survivor 108 (control): rtl/cgeq_sequencer.sv:303: 'credit >= PAIR_BEATS' stuck at 1, in the
            logic of u_matvec.pair_start

Each survivor of seeds 2 and 3 was traced through the RTL. Those that a port can see showed gaps in the bench. The
``backpressure`` run held dmap_tready low for 200 cycles once, which the output buffer absorbs, so a pair that
started without room for its results (survivor 108) lost nothing. No case had directions small enough to take the
largest exponent, a step large enough to saturate the update multipliers, or rho between 8 and 15. A configuration
one beat too long, and a prior header straight after a short prior packet, were never sent. The fixes were a second
stall of 1000 cycles in the ``backpressure`` run, the case ``small_diagonal`` in the ``sigma`` run, and longer and
shorter packets in the cases ``drops`` and ``malformed``. Seeds 4 and 5 were then drawn on that bench, before anyone
had looked at them. Their survivors showed two more gaps, a prior packet with the right tag but the wrong pass and a
prior packet of a header alone, both now in the case ``malformed``. Seed 6 was drawn last, once.

Each new test was seen to fail on the mutant that it answers, and every run passes on the design. All twelve runs
together simulate in 6.2 to 6.8 s.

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

Coverage rose from 99.1% of lines and 98.7% of branches to 100% and 99.6%. The two branches left are the lane's
diagonal below -32768, which can't occur because d is never negative, and one arm of the output writer's first beat count.

The survivors left are listed in the specification with the reason that no port sees them. Those reasons come from
reading the RTL and are not proved. The draws of seeds 2 and 3 on the final bench ran on commit cdb38cd, as did run
AB, whose whole sign-off ran the new bench on the RTL and on both netlists and passed (signoff_gating_layout.rst).

Seed 6
------

Seed 6's four survivors were traced through the RTL of release 1.0 afterwards, and none reaches a port:

::

    note: survivor 4 (all): rtl/cgeq_sequencer.sv:173: u_prior.slot_pass[3] stuck at 1 in 'if (config_hit)
    begin', in the logic of u_sequencer.slot_pass (Yosys's $mux, pin A, bit 1 of 2)
    note: survivor 25 (all): rtl/cgeq_scalar.sv:538: u_scalar.step_low[2] stuck at 1 in '{8'd0, step_low} +
    {step_high, 8'd0}', in the logic of u_scalar.step_mantissa (Yosys's $add, pin A, bit 2 of 24)
    note: survivor 28 (all): rtl/cgeq_sequencer.sv:252: '~rst' stuck at 1 in 'pick_valid & ~prefetch_busy &
    ~rst', in the logic of u_prior.prefetch_request
    note: survivor 99 (control): rtl/cgeq_output.sv:151: 'pass_written != 2'b00' inverted in 'assign unit_busy =
    rst | rst_next | result_valid | writer_active | feed_active | gain_busy | stored_enable', in the logic of
    u_output.unit_busy

Slot 1's pass number is read only while the slot is in use, and the configuration that opens the slot clears it. Bit
2 of the low step word lies below bit 8, where the high word adds only zeros to the step sum, so it never carries
into the mantissa. The prefetch request can rise under reset only in the reset's first cycle, and only when that
cycle follows a pair start, and the registers that it loads without a reset are loaded again before they are read.
The inverted term opens the output unit's gate in idle cycles, in which every register of the unit keeps its value,
and the buffer write holds the gate open in the cycle in which the term would have been needed. The specification
gives each reason as a row of its survivors table.

No bench run resets the block in the cycle after a pair start, so the twelve runs never raise the prefetch request
under reset, and the bench does not test the reason given for survivor 28.

No test was added. Two runs of the draw on this RTL each caught 27 of 30 and 19 of 20, with the same four
survivors, in 532 s and 581 s on three cores. The default draw, run again after them, still catches 28 of 30 and
16 of 20 (632 s).

Release 1.1
-----------

The same draws ran again on release 1.1: the DRC windows on run AE's layout and the mutants on the RTL of commit
6549b11, each with its own output folder, four cores each, beside one another.

======== ========= ==================== ================================= ==========
Draw     Windows   Markers judged       Stock markers, not judged         Time (s)
======== ========= ==================== ================================= ==========
default  69        0                    33,804 in 13 rules                1,352
seed 2   69        0                    35,421 in 14 rules                1,347
seed 3   69        0                    36,159 in 13 rules                1,407
seed 4   69        0                    34,882 in 13 rules                1,378
seed 5   69        0                    34,337 in 13 rules                1,350
======== ========= ==================== ================================= ==========

========= ====================== ====================== ==========
Draw      Release 1.0's bench    Release 1.1            Time (s)
========= ====================== ====================== ==========
default   28 of 30, 16 of 20     28 of 30, 16 of 20     428
seed 2    27 of 30, 17 of 20     27 of 30, 17 of 20     412
seed 3    27 of 30, 17 of 20     27 of 30, 17 of 20     463
seed 4    26 of 30, 16 of 20     26 of 30, 16 of 20     459
seed 5    29 of 30, 19 of 20     29 of 30, 18 of 20     434
seed 6    27 of 30, 19 of 20     27 of 30, 19 of 20     403
========= ====================== ====================== ==========

The default rows are run AE's whole sign-off run. No DRC draw found a marker beyond the stock rules, but windows can
repeat between draws, so the die may not be covered. Every mutant draw passes both bars. The draws come from each expression's
own text, so the wrappers' new lines moved some of them. Seed 5 lost one control mutant, a new draw: the load of
subcarrier B's variance register held open (``rtl/cgeq_prior.sv:443``). The specification gives its reason from
reading the RTL, which is not proved. Its other survivors on release 1.1 already had rows.

Release 1.2
-----------

Two DRC draws ran on the ECO's layout (``signoff run signoff/cgeq_eco1.toml --only drc --seed 2`` and ``--seed 3``,
on a DEF byte for byte equal to run AG's), chosen to look at the ECO's cells. Both passed, with 35,463 and 36,186
markers in the rules that stock blocks break too and none in any other. Their windows held 20 and 21 of the ECO's 24
cells, where sign-off's own draw in run AG held 6, so the three draws together judged 23 of the 24. Only the cell
``eco1_entry58`` lay in no judged window. The cells were placed in windows by their origins, read from the DEF, and
the windows by the extent of their shapes in each window's GDS.
