Header mask in the sources
==========================

Run AU takes release 2.1's header mask from its patches into the sources on main: the RTL (``rtl/cgeq.sv``,
``rtl/cgeq_output.sv``), the model and its vector generator, the bench, the reset-window bench and the cases. The
locked bench and cases are those of the header mask, with two changes against release 2.1's patches: the case
``mask_reset_pre`` gives slot 0 mask 3c, and ``mask_reset_post`` gives slot 1 mask 0f and slot 0 mask c3, so each
slot holds the complement of its earlier mask after the reset. The vector generator makes exactly the locked
cases, and ``make cases-check`` prints ``tests/cases matches the model``. ``signoff lock`` passes
(``0 of 117 locked files are missing or changed``).

Bench, coverage and mutants
---------------------------

``make function-checks`` on commit 35b51c4 (lock, design, bench, coverage and mutants through sign-off):

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 156 s
    PASS  bench        15 of 15 items passed, 170 s
    PASS  mutants      2 of 2 items passed, 637 s
    figures: bench_pass_cycles=96 ...

The four mask cases run inside the bench runs below, and every header's bits 31:24 and 23:0 are compared with the
model.

=============== ================ ==========================================================================
Case            Bench run        Lines from its log
=============== ================ ==========================================================================
mask_slots      limits           ``case mask_slots complete, 96 packets checked in 9590 cycles``
mask_aborts     malformed        ``abort packet checked, slot 0 tag d9 pass 0, CAUSE 1 (malformed load),
                                 MASK 5a``
mask_reset_pre  reset_offsets    ``mask_reset_pre: reset starts as beat 3 of an output packet moves``
mask_reset_post reset_offsets    ``case mask_reset_post complete, 13 packets checked in 1612 cycles``
=============== ================ ==========================================================================

The bench run ``workload`` took 46,080 cycles for 480 subcarriers in passes 1 to 11, 96 cycles a subcarrier and
pass, the specification's figure. Coverage is 100% of lines and 99.6% of branches. Mutation testing with
sign-off's default draw caught 28 of 30 and 16 of 20. The six survivors are the default draw's rows of the
specification's survivor table (doc/plan.rst, section Verification): the gain limit compared with 32832, the
extra write of a direction word, the extra reload of rho, the lane-array gate held open when idle, the gain gate
enable without one term and the Gram word read with both entries inactive.

Flow
----

``make final`` ran release 2.0's flow scripts on the new RTL, in about six minutes on 15 cores. Its figures are
the flow's own timer's, and no sign-off run judged the layout:

================ ========== ========== =========== ========
Layout           Setup, SS  Hold, FF   Area (um2)  Util
================ ========== ========== =========== ========
release 2.0 (AN) +20.5 ps   +19.0 ps   19,051      60%
run AU           +20.1 ps   +18.2 ps   19,007      60%
================ ========== ========== =========== ========

CI
--

``.ci/run`` on a clean clone of commit 35b51c4 with an empty HOME passed in 15 minutes 52 seconds. The clone lay outside the checkout's
folder, so sign-off's lock check printed ``N/A lock there is no ../shared/lock, so nothing was compared`` there.

Not run
-------

No whole sign-off, no gate-level simulation and none of the project's own checks ran on run AU's layout, which is
the base of the next revision and not a release.
