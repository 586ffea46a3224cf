Own checks on run U
===================

The project's own checks (``make own-checks``) ran on the routed layout of run U, the same one that gave SIGNOFF
PASS, with the parasitics that its ECO stage extracted. Five passed and one failed:

::

    SCAN SHIFT PASS: 8 chains of 1,851 flops each, inverting; 256 random bits checked per chain from a random start
    RESET XPROP PASS: control outputs known from reset cycle 4 of 8 and in all 200 cycles after
    VT MIX PASS: SLVT 16.1% of 80,959 logic cells
    GATED FLOPS PASS: 99.8% (14,779 of 14,808)
    PORT SKEW PASS: worst +19.8 ps from the mean at SS (mean insertion 350 ps), +12.4 ps at FF; 241 port flops
    POWER FAIL: idle 7.3% (limit 15%) and half load 78.4% (limit 60%) of full load, 0.90 / 9.69 / 12.37 mW

The power figures are standard-cell power at the typical corner over the bench's ``idle`` window and its whole
``halfload`` and ``workload`` runs on the routed netlist. They are estimates, because the SRAM pin loads come from
typical-only views.

Half load fails because the clock and sequential power hardly fall with four users: 3.16 mW of clock power against
3.22 mW at full load, and 3.61 mW of sequential power against 4.36 mW. Only the combinational power follows the
operand isolation. The lanes and the scalar unit's per-user registers are clocked in every cycle of a product
whatever the mask, so the next step is to gate them by the active-user mask. That is an RTL change after the freeze,
with this report as its reason, and it is open.

The reset check runs on the RTL, where an unknown ``if`` condition takes its else branch, so it can miss an unknown
that a netlist simulation would show. The ungated 29 flops are the reset tree, the skid buffers' port registers and
the SRAM read flags.
