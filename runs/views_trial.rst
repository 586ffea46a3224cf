Hand-off views and their trial
==============================

``make views views-trial`` ran on the release layout (run AB, the clean-checkout ``make signoff`` of commit cdb38cd)
in 35 seconds, and gave every line below as it had on run AA's layout. ``make views`` wrote the Liberty of each
corner in a session of its own from the SDC without the port driver, wrote each mode's constraints as the timer
holds them, read the abstract back, and copied the set into ``build/flow/handoff``, checking that its GDS is the
flow's:

::

    Views: slow model written, mean clock arrival 290.8 ps, SRAM on port paths: none
    Views: typical model written, mean clock arrival 216.6 ps, SRAM on port paths: none
    Views: fast model written, mean clock arrival 174.9 ps, SRAM on port paths: none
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

    Trial: slow view, clock 941 ps, registers outside at the mean clock arrival of 290.8 ps, SRAM on port paths: none
    Trial: gram_tdata[32]  setup               -93.2      376 input        323.6       73.3
    Trial: prior_tdata[25] setup              -111.2      518 input        199.3       63.4
    Trial: dmap_tdata[47]  clock-to-output     642.8      423 output       123.4      231.2
    Trial: typical view, clock 941 ps, registers outside at the mean clock arrival of 216.6 ps, SRAM on port paths: none
    Trial: gram_tdata[32]  setup               -80.9      376 input        389.5       51.3
    Trial: prior_tdata[25] setup               -92.6      518 input        259.1       40.4
    Trial: dmap_tdata[47]  clock-to-output     463.5      423 output       232.3      161.0
    Trial: fast view, clock 941 ps, registers outside at the mean clock arrival of 174.9 ps, SRAM on port paths: none
    Trial: gram_tdata[32]  setup               -70.3      376 input        422.9       33.9
    Trial: prior_tdata[25] setup               -78.7      518 input        289.2       25.8
    Trial: dmap_tdata[49]  clock-to-output     360.8      423 output       295.4      117.8
    Trial: dmap_tdata[47] clock-to-output 360.2 ps fast against 642.8 ps slow: pass

Every stream meets its budget at every corner with setup and hold slack to spare. No port path passes an SRAM, so
none of these figures rests on the SRAMs' typical-only views. The setup and hold arcs carry no derate, since the
timer derates delays and not checks, so input setup reads about 15 to 35 ps better at the top than in the block's
own timing. The trial reads the abstract but routes nothing to it; pin access at a top level was not tried.
