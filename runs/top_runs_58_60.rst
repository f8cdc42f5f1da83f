Tops with the release merge's bound, runs 58 to 60
==================================================

The release merge's bound (specification, Release merge) changes the top's
RTL of both revisions, so both tops were laid out again from synthesis on
the views of slice runs 51 and 52: run 58 is rev A and run 59 rev B, each at
seven threads beside the other. Run 60 is rev B's route stage again, at
eight threads, with the VT swaps described below.

Synthesis to the global route
-----------------------------

=================================== ==================== ====================
figure                              run 58 (A)           run 59 (B)
=================================== ==================== ====================
cells at synthesis                  35,154 (run 53:      43,991 (run 54:
                                    34,632)              43,828)
hold buffers of the tree step       4,696                2,593
global route                        no overflow, 786,251 no overflow, 979,032
                                    um                   um
before the ECO rounds (SS, FF)      setup +22.3 ps,      setup -21.6 ps,
                                    hold -8.1 ps         hold -35.7 ps
hold buffers of the three rounds    119 + 75 + 6         962 + 67 + 7
after the rounds (SS, FF, TT)       setup +25.1 ps,      setup -12.6 ps,
                                    hold +10.0 ps,       hold +10.0 ps,
                                    +15.7 ps             +13.8 ps
=================================== ==================== ====================

Rev A met the rounds' targets and went on to its detailed route. Rev B was
stopped at the start of its detailed route, since three endpoints missed
setup.

Rev B's setup miss
------------------

The three endpoints are ``g_sack.g_half[0].out_data[23]``, ``[9]`` and
``[41]`` (-12.6, -3.6 and -2.9 ps at SS), the output register of the SACK
merge's west half, which stands beside the release and spill merges at the
centre. The worst path starts at an arrival count of the half's slice 0
buffer and runs through the pick logic for 993 ps, with cells at x 221,
292, 224, 243, 342, 361, 409 and 529 um and input slews up to 233 ps on
the long nets between them. Its launch clock (west group) is 70 ps later
than its capture clock (centre group) at SS.

Each round's setup repair read these paths above its target (the repair's
last line: +12.9 ps and +21.7 ps worst), and the next round's analysis, in
a session that reads the routes drawn again after the repair, read them
about 34 ps lower. The rounds therefore never took them up.

A VT swap keeps a cell's footprint and pins, so it leaves every guide valid.
On run 59's ECO database, a setup repair restricted to VT swaps at the
rounds' target of +25 ps turned 34 cells from LVT to SLVT and gave setup
+25.2 ps at SS, with hold at FF unchanged at +10.0 ps. Rev B's route stage
now runs that repair before its detailed route, in the same hook that draws
the tap guides (``top_setup_vt_b.tcl``), and stops if setup is still under
zero. Run 60 read the same figures in the stage (``FLW-0916`` and
``FLW-0917``), with the three rounds kept from run 59 by their keys.

Detailed routes
---------------

Run 58's detailed route (seven threads) came down to no marker after 27
passes in 3 h 43 min (707,432 um of wire, 622,684 vias), against run 55's
3 h 59 min. After pass 5, 179 of its 240 markers lay at x 720 to 760 um,
many between the slice input buffers of the first round (``eco1_input_*``)
at ``u_slice5``'s pins.

======= ======= ======= ======= ======= ======= ======= ======= ======= =======
pass    0       1       2       3       5       8       11      13      21      26
======= ======= ======= ======= ======= ======= ======= ======= ======= =======
markers 39,044  8,879   6,507   870     240     182     50      7       2       0
======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The routed ECO's analysis of the routed database (flow extraction) read
setup +7.6 ps at SS, hold -4.0 ps at FF and +6.4 ps at TT, with 67 nets
over 280 ps at SS and 93 hold endpoints under +10 ps; 42 nets or endpoints
were over 310 ps or under +3 ps, so the stage edited and started to route
the whole top again. That route was stopped in its first pass with the
session. Its analysis (``5_reco_1.tcl``) is kept by its key, so the next run
of the stage starts at the route. Setup fell 17.5 ps from the global
routes, against 6.0 ps on run 55, which was not traced.

Run 60's detailed route (eight threads) read 51,807, 12,765, 10,272, 2,348,
1,524, 1,098 and 865 markers after passes 0 to 6 (run 56: 52,639 and 12,658
after passes 0 and 1) and was stopped after 4 h 5 min with the session, so
rev B's top has no routed database.

Not run: the final stage, the sign-off runs, flat timing, the port-register
clock check and the top floorplan comparison of either top.
