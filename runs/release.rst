Releases
========

Release 3.1
-----------

The release run ``signoff run signoff/cgeq.toml --release -j 8`` ran on run BB's layout (the clean-checkout ``make
signoff`` of commit b91103f, in its own checkout and build folder), with runs/signoff.csv holding run BB's record,
which is run BA's. It took 23 minutes, and every check passed, the frozen check, the goals and the record included:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 146 s
    PASS  frozen       5 of 5 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  rtl          7 of 7 items passed, 900 s
    PASS  drc          3 of 3 items passed, 1342 s
    PASS  mutants      2 of 2 items passed, 1380 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cgeq: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checkout's signoff/pending held the two rows of release 3.0's missed targets, which are project rows that the
release bars do not judge. The power row's figures were brought to run BB's after the run.

Release 3.0
-----------

The release run ``signoff run signoff/cgeq.toml --release -j 8`` ran on run BA's layout (the clean-checkout ``make
signoff`` of commit 67e9cb1, in its own checkout and build folder), with runs/signoff.csv holding run BA's record.
It took 36 minutes, beside the hand-off views and a CI run, and every check passed, the frozen check, the goals and
the record included:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 179 s
    PASS  frozen       5 of 5 items passed, 320 s
    PASS  equiv        6 of 6 items passed, 396 s
    PASS  rtl          7 of 7 items passed, 1526 s
    PASS  drc          3 of 3 items passed, 2087 s
    PASS  mutants      2 of 2 items passed, 2181 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cgeq: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checkout's signoff/pending held release 2.0's eco1 mapping row, a project row that the release bars do not
judge. The two rows of release 3.0's missed targets were written after the run, and they are project rows too.

Release 2.1
-----------

The release run ``signoff run signoff/cgeq_eco2.toml --release -j 8`` ran on run AT's ECO layout (the clean-checkout
``make signoff`` of commit c36af40, in its own checkout and build folder), with runs/signoff.csv holding run AT's
record. It took 51 minutes. Every check passed, the frozen check, the goals and the record included, except
equivalence. The release bars take no open item, so the pending row of that check does not apply, and the
verdict is FAIL:

::

    PASS  bench        15 of 15 items passed, 318 s
    PASS  frozen       15 of 15 items passed, 598 s
    PASS  rtl          7 of 7 items passed, 2355 s
    ERROR equiv        5 of 6 items passed, 2547 s
            error registers: 165 of 14851 registers' next states are undecided: u_scalar.g_update_user[1].g_part[0].u_multiplier.partial_high[10], ...
    PASS  drc          3 of 3 items passed, 2773 s
    PASS  mutants      2 of 2 items passed, 2868 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cgeq_eco2 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The undecided points are those of run AT and of runs AR and AS (runs/eco2.rst, section Equivalence).

Release 2.0
-----------

The release run ``signoff run signoff/cgeq.toml --release -j 8`` ran on run AN's layout (the clean-checkout
``make signoff`` of commit 06474f5, in its own checkout and build folder), with the checkout brought to commit
2149d02, whose later commits change no file that the flow reads. runs/signoff.csv held run AN's record, and
signoff/pending held the project's own row for the eco1 mapping, which sign-off takes beside its checks. It ran
beside run AN's power check and two DRC draws, took 45 minutes and passed every check, the frozen floorplan, the
hold goals and the record included:

::

    PASS  bench        15 of 15 items passed, 225 s
    PASS  frozen       5 of 5 items passed, 285 s
    PASS  equiv        6 of 6 items passed, 321 s
    PASS  lvs          7 of 7 items passed, 645 s
    PASS  clocks       10 of 10 items passed, 1173 s
    PASS  power        3 of 3 items passed, 1460 s
    PASS  gatesim      24 of 24 items passed, 2270 s
    PASS  rtl          7 of 7 items passed, 2274 s
    PASS  ir           2 of 2 items passed, 2292 s
    PASS  drc          3 of 3 items passed, 2581 s
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2669 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cgeq: 30 passed; not applicable: antenna, rebuilt, levels, faults

Two more DRC draws on the same layout, ``signoff run signoff/cgeq.toml --only drc --seed 2`` and ``--seed 3``,
passed with no marker beyond the rules that stock blocks also break (34,647 and 33,682 such markers, not judged).
Windows can repeat between draws, so the die may still not be covered.

Release 1.2
-----------

The release run ``signoff run signoff/cgeq_eco1.toml --release -j 8`` ran on run AG's ECO layout (the
clean-checkout ``make signoff`` of commit 010ed0c, in its own checkout and build folder), with runs/signoff.csv
holding run AG's record of both configurations and signoff/pending holding no row. It ran beside run AG's own
checks of the ECO's layout, took 42 minutes and passed every check, the frozen table and the record included:

::

    PASS  bench        15 of 15 items passed, 223 s
    PASS  frozen       11 of 11 items passed, 552 s
    PASS  equiv        6 of 6 items passed, 596 s
    PASS  lvs          7 of 7 items passed, 794 s
    PASS  power        3 of 3 items passed, 1541 s
    PASS  clocks       10 of 10 items passed, 1914 s
    PASS  ir           2 of 2 items passed, 1925 s
    PASS  rtl          7 of 7 items passed, 2094 s
    PASS  gatesim      24 of 24 items passed, 2188 s
    PASS  drc          3 of 3 items passed, 2439 s
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2510 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cgeq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release the coverage and mutant bars bind on the design's own bench alone, without the reset-window extra
bench, and they passed at the same figures (100% of lines, 99.6% of branches, 28 of 30 and 16 of 20). Release
1.1's own release run was not repeated on run AG's layout, which is byte for byte run AE's.

Release 1.1
-----------

The release run ``signoff run signoff/cgeq.toml --release -j 8`` ran on run AE's layout (the clean-checkout
``make signoff`` of commit 6549b11, in its own checkout and build folder), with runs/signoff.csv holding run AE's
record and signoff/pending holding no row. It ran beside run AE's own checks, took 34 minutes and passed every
check, the record included:

::

    PASS  bench        15 of 15 items passed, 100 s
    PASS  lvs          7 of 7 items passed, 595 s
    PASS  clocks       10 of 10 items passed, 1282 s
    PASS  power        3 of 3 items passed, 1396 s
    PASS  rtl          7 of 7 items passed, 1598 s
    PASS  ir           2 of 2 items passed, 1755 s
    PASS  gatesim      24 of 24 items passed, 1785 s
    PASS  drc          3 of 3 items passed, 1970 s
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2035 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cgeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run's main figures with run AE's, so a second sign-off of the same layout repeated
them within 2%. Not applicable, as in every run: no frozen design, no antenna rules in the kit, no rebuilt view, no
hardened sub-block and no planted fault listed. No review draw of DRC windows was run on this layout.

Release 1.0
-----------

The release run ``signoff run signoff/cgeq.toml --release -j 8`` ran on run AB's layout (the clean-checkout
``make signoff`` of commit cdb38cd, in its own checkout and build folder), with runs/signoff.csv holding run AB's
record and signoff/pending holding no row. It ran beside run AB's own checks, took 35 minutes and passed every
check, the record included:

::

    PASS  bench        15 of 15 items passed, 171 s
    PASS  lvs          7 of 7 items passed, 631 s
    PASS  clocks       10 of 10 items passed, 1308 s
    PASS  rtl          7 of 7 items passed, 1601 s
    PASS  drc          3 of 3 items passed, 2050 s
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2104 s
    PASS  mutants      2 of 2 items passed, 2106 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cgeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run's main figures with run AB's, so this run also shows that a second sign-off of
the same layout repeats them within 2%. Not applicable, as in every run: no frozen design, no antenna rules in the
kit, no rebuilt view, no hardened sub-block and no planted fault listed. The DRC deck judged 69 of the die's 345
windows, the number that the command draws. Four other draws of the same layout's windows are in review_draws.rst.

An earlier release run on run AA's layout, with the bench of commit ab981e1, also gave SIGNOFF PASS with 29 checks
passed. Its bench was the one whose review draws are in review_draws.rst.
