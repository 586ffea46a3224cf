Hand-off views and their trial
==============================

``make views views-trial`` ran on the layout of release 1.1 (run AE, the clean-checkout ``make signoff`` of
commit 6549b11) in 32 seconds. ``make views`` wrote the Liberty of each corner in a session of its own from the SDC
without the port driver, wrote each mode's constraints as the timer holds them, read the abstract back, and copied
the set into ``build/flow/handoff``, checking that its GDS is the flow's:

::

    Views: slow model written, mean clock arrival 277.9 ps, SRAM on port paths: none
    Views: typical model written, mean clock arrival 207.6 ps, SRAM on port paths: none
    Views: fast model written, mean clock arrival 168.2 ps, SRAM on port paths: none
    pass  abstract/size            222.750 x 148.500 um
    pass  pins/edges               220 pins: east M4 67, north M5 67, south M5 19, west M4 67
    pass  supply/VDD               POWER, shapes by layer: M9 20, 0 off the strap size, 20 straps expected
    pass  supply/VSS               GROUND, shapes by layer: M9 20, 0 off the strap size, 20 straps expected
    pass  obstruction/routing      over the die on M1 M2 M3 M4 M5 M6 M7 M8
    pass  obstruction/keepout      18.0 x 24.0 um covered on M1 M2 M3 M4 M5 M6 M7 M8
    pass  obstruction/supply       0 supply pin shapes under an obstruction

The mean clock arrival in the views is taken from an ideal edge at ``clk``, without the port driver that the
block's own constraints put on every input, so it lies below sign-off's figure of the same layout.

``make views-trial`` then took the set as an integrator would: the technology LEF and the block's abstract into the
router, and each Liberty into the timer with a 941 ps clock, the streams' budgets as input and output delays from
registers clocked at the block's mean arrival, 5% derates, a BUFx4 driver and an 8 fF load. Each line is the
stream's worst bit:

::

    Trial: slow view, clock 941 ps, registers outside at the mean clock arrival of 277.9 ps, SRAM on port paths: none
    Trial: gram_tdata[62]  setup               -96.5      376 input        340.5       71.9
    Trial: prior_tdata[43] setup               -84.9      518 input        186.5       84.6
    Trial: dmap_tdata[54]  clock-to-output     570.4      423 output       183.7      178.8
    Trial: typical view, clock 941 ps, registers outside at the mean clock arrival of 207.6 ps, SRAM on port paths: none
    Trial: gram_tdata[62]  setup               -86.4      376 input        404.5       43.3
    Trial: prior_tdata[7]  setup               -73.3      518 input        249.5       53.4
    Trial: dmap_tdata[54]  clock-to-output     411.2      423 output       276.0      125.3
    Trial: fast view, clock 941 ps, registers outside at the mean clock arrival of 168.2 ps, SRAM on port paths: none
    Trial: gram_tdata[62]  setup               -75.2      376 input        434.9       26.9
    Trial: prior_tdata[3]  setup               -65.5      518 input        283.2       36.4
    Trial: dmap_tdata[54]  clock-to-output     323.5      423 output       326.3       91.6
    Trial: dmap_tdata[54] clock-to-output 323.5 ps fast against 570.4 ps slow: pass

Every stream meets its budget at every corner with setup and hold slack to spare. No port path passes an SRAM, so
none of these figures rests on the SRAMs' typical-only views. The setup and hold arcs carry no derate, since the
timer derates delays and not checks, so input setup reads about 15 to 35 ps better at the top than in the block's
own timing. The trial reads the abstract but routes nothing to it; pin access at a top level was not tried.

On release 1.0's layout (run AB) the same trial gave mean arrivals of 290.8, 216.6 and 174.9 ps and a slowest
clock-to-output of 642.8 ps.

Release 1.2
-----------

``make views views-trial`` builds the set from the ECO's layout (``build/eco1/release/handoff``), where the ECO's
database stands under the stage name that the view scripts read. On run AG's layout, with commit 088452d's rule,
the trial gave:

::

    Trial: abstract cgeq is 222.75 x 148.50 um with 222 pins
    Trial: slow view, clock 941 ps, registers outside at the mean clock arrival of 277.9 ps, SRAM on port paths: none
    Trial: gram_tdata[62]  setup               -96.6      376 input        340.5       71.8
    Trial: prior_tdata[43] setup               -84.9      518 input        186.6       84.5
    Trial: dmap_tdata[54]  clock-to-output     570.4      423 output       183.7      178.8
    Trial: typical view, clock 941 ps, registers outside at the mean clock arrival of 207.6 ps, SRAM on port paths: none
    Trial: gram_tdata[62]  setup               -86.4      376 input        404.5       43.2
    Trial: prior_tdata[7]  setup               -73.3      518 input        249.5       53.3
    Trial: dmap_tdata[54]  clock-to-output     411.2      423 output       276.0      125.3
    Trial: fast view, clock 941 ps, registers outside at the mean clock arrival of 168.2 ps, SRAM on port paths: none
    Trial: gram_tdata[62]  setup               -75.2      376 input        434.9       26.9
    Trial: prior_tdata[3]  setup               -65.5      518 input        283.3       36.4
    Trial: dmap_tdata[54]  clock-to-output     323.5      423 output       326.3       91.6
    Trial: dmap_tdata[54] clock-to-output 323.5 ps fast against 570.4 ps slow: pass

The ECO touched no port path, so every figure is within 0.1 ps of release 1.1's. At commit 010ed0c, ``make views views-trial
RELEASE=1.1`` still builds and tries release 1.1's set from the flow's layout, and on the working build gave the
figures above for release 1.1.

Release 2.0
-----------

``make views views-trial`` ran on release 2.0's layout (run AN, the clean-checkout ``make signoff`` of commit
06474f5) in about 40 seconds. The abstract check passed every item as above (220 signal pins, 20 straps of each
supply, obstructions on M1 to M8 over the die and the keep-out), and the trial met every stream's budget at every
corner:

::

    Views: slow model written, mean clock arrival 275.7 ps, SRAM on port paths: none
    Views: typical model written, mean clock arrival 204.8 ps, SRAM on port paths: none
    Views: fast model written, mean clock arrival 165.4 ps, SRAM on port paths: none
    Trial: slow view, clock 941 ps, registers outside at the mean clock arrival of 275.7 ps, SRAM on port paths: none
    Trial: gram_tdata[0]   setup               -49.6      376 input        295.9      103.1
    Trial: prior_tdata[21] setup               -36.1      518 input        140.5      110.1
    Trial: dmap_tdata[35]  clock-to-output     599.7      423 output       152.2      210.2
    Trial: typical view, clock 941 ps, registers outside at the mean clock arrival of 204.8 ps, SRAM on port paths: none
    Trial: gram_tdata[0]   setup               -52.5      376 input        373.7       67.5
    Trial: prior_tdata[21] setup               -44.4      518 input        223.6       74.9
    Trial: dmap_tdata[47]  clock-to-output     430.2      423 output       254.4      146.9
    Trial: fast view, clock 941 ps, registers outside at the mean clock arrival of 165.4 ps, SRAM on port paths: none
    Trial: gram_tdata[0]   setup               -50.6      376 input        413.2       44.4
    Trial: prior_tdata[21] setup               -47.5      518 input        268.3       49.8
    Trial: dmap_tdata[48]  clock-to-output     338.8      423 output       308.3      100.6
    Trial: dmap_tdata[35] clock-to-output 330.5 ps fast against 599.7 ps slow: pass

The slow clock-to-output of ``dmap_tdata`` rose from 570.4 to 599.7 ps against release 1.1, and its setup slack at
the top fell from 183.7 to 152.2 ps. The pins are release 1.2's, so an integrator's routes to them stand. The trial
reads the abstract but routes nothing to it; pin access at a top level was not tried.

Release 2.1
-----------

``make views views-trial`` ran on release 2.1's ECO layout (run AT, the clean-checkout ``make signoff`` of commit
c36af40) and wrote the set into ``build/eco2/handoff``. The abstract check passed every item as above, with the
same pins, straps and obstructions as release 2.0, and the trial met every stream's budget at every corner:

::

    Views: slow model written, mean clock arrival 275.8 ps, SRAM on port paths: none
    Views: typical model written, mean clock arrival 204.9 ps, SRAM on port paths: none
    Views: fast model written, mean clock arrival 165.4 ps, SRAM on port paths: none
    Trial: gram_tdata[0]   setup               -49.7      376 input        296.0      103.0
    Trial: prior_tdata[21] setup               -36.1      518 input        140.4      110.2
    Trial: dmap_tdata[35]  clock-to-output     599.9      423 output       152.1      210.3
    Trial: gram_tdata[0]   setup               -52.6      376 input        373.6       67.5
    Trial: prior_tdata[21] setup               -44.4      518 input        223.5       75.0
    Trial: dmap_tdata[47]  clock-to-output     430.3      423 output       254.3      147.0
    Trial: gram_tdata[0]   setup               -50.6      376 input        413.3       44.3
    Trial: prior_tdata[21] setup               -47.5      518 input        268.3       49.8
    Trial: dmap_tdata[48]  clock-to-output     338.9      423 output       308.2      100.7
    Trial: dmap_tdata[35] clock-to-output 330.6 ps fast against 599.9 ps slow: pass

The lines are the slow, typical and fast corners in turn. Every figure lies within 0.2 ps of release 2.0's, since
the change touches no port path. Release 2.0's set is still built by ``make views views-trial VIEW_RELEASE=2.0``
into ``build/flow/handoff``; it was built that way from release 2.0's layout of the working tree (the same DEF as
run AT's), and its trial gave the figures of the section above.

Release 3.0
-----------

``make views views-trial`` ran on the layout of release 3.0 (run BA, the clean-checkout ``make signoff`` of commit
67e9cb1), into ``build/flow/handoff``:

::

    Views: slow model written, mean clock arrival 287.0 ps, SRAM on port paths: none
    Views: abstract written with obstructions on M1 M2 M3 M4 M5 M6 M7 M8
    Views: typical model written, mean clock arrival 213.7 ps, SRAM on port paths: none
    Views: fast model written, mean clock arrival 172.8 ps, SRAM on port paths: none
    Views: func constraints written to build/flow/views/cgeq_func.sdc
    Views: shift constraints written to build/flow/views/cgeq_shift.sdc
    Abstract check: all passed

The trial met every stream's budget at all three corners:

::

    Trial: slow view, clock 941 ps, registers outside at the mean clock arrival of 287.0 ps, SRAM on port paths: none
    Trial: gram_tdata[26]  setup               -64.9      376 input        299.8      102.7 
    Trial: prior_tdata[28] setup               -32.9      518 input        125.4      128.0 
    Trial: dmap_tdata[51]  clock-to-output     638.1      423 output       124.5      236.4 
    Trial: typical view, clock 941 ps, registers outside at the mean clock arrival of 213.7 ps, SRAM on port paths: none
    Trial: gram_tdata[26]  setup               -64.5      376 input        376.6       62.9 
    Trial: prior_tdata[28] setup               -44.3      518 input        214.1       82.8 
    Trial: dmap_tdata[51]  clock-to-output     458.9      423 output       234.1      163.1 
    Trial: fast view, clock 941 ps, registers outside at the mean clock arrival of 172.8 ps, SRAM on port paths: none
    Trial: gram_tdata[26]  setup               -60.8      376 input        415.9       40.4 
    Trial: prior_tdata[28] setup               -47.3      518 input        260.3       54.1 
    Trial: dmap_tdata[51]  clock-to-output     357.7      423 output       296.5      117.4 
    Trial: dmap_tdata[51] clock-to-output 357.7 ps fast against 638.1 ps slow: pass

Release 3.1
-----------

``make views views-trial`` ran on the layout of run BB (the clean-checkout ``make signoff`` of commit b91103f),
which is release 3.0's layout cell for cell, into ``build/flow/handoff``. The views are now written from the SPEF
that sign-off times, and the abstract leaves the keep-out open on M1 to M4 and outside its footprint:

::

    Views: slow model written, mean clock arrival 289.6 ps, SRAM on port paths: none
    Views: abstract written with obstructions on M1 M2 M3 M4 M5 M6 M7 M8, 4 shapes cut at the keep-out on M1 M2 M3 M4, and a footprint without the keep-out
    Views: typical model written, mean clock arrival 216.3 ps, SRAM on port paths: none
    Views: fast model written, mean clock arrival 175.4 ps, SRAM on port paths: none
    Abstract check: all passed
    Abstract check: all passed
    SPEF CHECK PASS: every net within 0.1% of the sign-off extraction

The abstract check ran with the kit's technology LEF and with a copy that defines the overlap layer
(runs/release_3_1.rst). The trial met every stream's budget at all three corners:

::

    Trial: slow view, clock 941 ps, registers outside at the mean clock arrival of 289.6 ps, SRAM on port paths: none
    Trial: gram_tdata[26]  setup               -69.0      376 input        301.1      100.8
    Trial: prior_tdata[28] setup               -34.0      518 input        123.9      128.5
    Trial: dmap_tdata[51]  clock-to-output     628.2      423 output       136.9      224.5
    Trial: typical view, clock 941 ps, registers outside at the mean clock arrival of 216.3 ps, SRAM on port paths: none
    Trial: gram_tdata[26]  setup               -68.1      376 input        377.4       61.7
    Trial: prior_tdata[28] setup               -46.0      518 input        213.2       82.9
    Trial: dmap_tdata[51]  clock-to-output     452.9      423 output       242.5      155.0
    Trial: fast view, clock 941 ps, registers outside at the mean clock arrival of 175.4 ps, SRAM on port paths: none
    Trial: gram_tdata[26]  setup               -63.9      376 input        416.3       39.6
    Trial: prior_tdata[28] setup               -49.1      518 input        259.4       54.4
    Trial: dmap_tdata[51]  clock-to-output     354.4      423 output       302.2      112.0
    Trial: dmap_tdata[51] clock-to-output 354.4 ps fast against 628.2 ps slow: pass

The same ports bind as on release 3.0's views. Their figures moved by up to 12.4 ps (the slack of ``dmap_tdata[51]``
at the slow corner) against those of release 3.0's views, which were written from the layout tool's own extraction.
The trial reads the abstract but places and routes nothing at the top level.
