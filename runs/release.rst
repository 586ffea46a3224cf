Release 1.0
===========

The release run ``signoff run signoff/cgeq.toml --release`` ran on run AA's layout (the clean-checkout
``make signoff`` of commit ab981e1, read with ``-D build`` from its build folder), with runs/signoff.csv holding run
AA's record and signoff/pending holding no row. It took 28 minutes and passed every check, the record included:

::

    PASS  bench        15 of 15 items passed, 95 s
    PASS  mutants      2 of 2 items passed, 363 s
    PASS  lvs          7 of 7 items passed, 710 s
    PASS  clocks       10 of 10 items passed, 1455 s
    PASS  drc          3 of 3 items passed, 1526 s
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 1540 s
    PASS  ir           2 of 2 items passed, 1656 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cgeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run's main figures with run AA's, so this run also shows that a second sign-off of
the same layout repeats them within 2%. Not applicable, as in every run: no frozen design, no antenna rules in the
kit, no rebuilt view, no hardened sub-block and no planted fault listed. The DRC deck judged 69 of the die's 345
windows, the number that the command draws.
