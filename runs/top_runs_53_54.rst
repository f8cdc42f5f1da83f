Tops on the mended RTL, runs 53 and 54
======================================

Runs 53 (rev A) and 54 (rev B) are the tops laid out again from synthesis
on the views of slice runs 51 and 52, with every pin from rev A's list and
the edge straps over the slices (Slice feed points). Each ran at seven
threads beside the other. Synthesis to the clock tree took about ten minutes
for each top, and the global route with its repair six (rev A) and nine
(rev B) minutes, so a top's time is its detailed route.

Clock tree and global route
---------------------------

=================================== ==================== ====================
figure                              run 53 (A)           run 54 (B)
=================================== ==================== ====================
hold buffers of the tree step       4,187 (run 46's      3,971 (run 50:
                                    tree: 4,679)         5,648)
clock gate branches, after trim     --                   west -18.1 to +36.0
                                                         ps of the group mean
setup after the flow's repair, SS   +22.3 ps             +21.2 ps
hold after the flow's repair, FF    -53.3 ps             -31.9 ps
clk balance on the global routes    --                   spread 11.9 ps
ECO rounds on the global routes     482 + 44 + 10 hold   1,054 + 30 + 9 hold
                                    buffers              buffers
after the third round               setup +25.1 ps,      setup +18.2 ps,
                                    hold +10.1 ps FF,    hold +10.0 ps FF,
                                    +14.6 ps TT          +10.8 ps TT
=================================== ==================== ====================

Both tops met setup and hold on the global routes with the flow's margins
before their detailed routes started, with no overflow. Rev B's tree step
removed 5 of the builder's delay buffers and added 38 to bring the clock
gate branches to their groups' means; its west group still spans 54 ps
after the second round (run 50: -14.1 to +24.0 ps).

Detailed route
--------------

Run 53's detailed route (seven threads) read 38,823 markers after its first
pass, against 37,631 for run 35's route on the same guides, and 9,173 at 20%
of its second. Run 54's detailed route had started its first pass. Both
were stopped with the session, so neither top has a routed database on the
current RTL.

Not run: the names, routed ECO, route repair and final stages, the sign-off
runs, flat timing, the port-register clock check and the top floorplan
comparison of either top.

Rev A's detailed route, run 55
------------------------------

Run 55 is rev A's route stage again, at seven threads, from run 53's global
routes: its ECO rounds were kept by their keys, and the detailed route came
down to no marker after 27 passes in 3 h 59 min (695,320 um of wire,
609,351 vias; peak 15.5 GB). The stage and the names stage wrote their
databases and stamps.

======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
pass    0       1       2       3       4       5       8       10      12      19      26
======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
markers 38,823  9,267   6,721   1,072   428     129     52      10      7       1       0
======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The first three passes took 2 h 14 min of the 3 h 59 min. The router's
report after pass 5 put 52 of its 129 markers at x 320 to 340 um, y 20 to
30 um, among the clock nets of ``u_spill_west.g_buffer[2]``'s entry gates,
and 31 at x 720 to 760 um among those of ``u_spill_east.g_buffer[1]``.
After pass 10 two of the ten were M5 spacing between the ``clk`` port's
wire, which takes the tree's double-spacing rule, and its neighbours
``axi_wdata[113]`` and ``[114]`` one track either side (x 533 um, on the
die's bottom edge), one was ``ring_clk`` against ``ring_in_data[14]`` at
the west edge in the same way, and the rest lay at x 740 to 751 um.

The routed ECO's analysis of the routed database (flow extraction) read
setup +19.1 ps at SS, hold -9.1 ps at FF and +7.5 ps at TT, with 56 nets
over 280 ps at SS and 164 hold endpoints under +10 ps. Eleven endpoints
were under +3 ps at FF and 18 nets over 310 ps, so the stage edited (169
hold buffers, 56 repeaters) and took the wires off every net to route the
top again. That route was stopped in its first pass, since it could not
end in the session.

The step in hold from the global routes to the extracted wires, on the 163
endpoints that the round listed, comes from the clock:

================================= ============== ==============
at FF, worst endpoint             global routes  extracted
================================= ============== ==============
hold slack                        +14.9 ps       -9.1 ps
launch clock at the register      378.2 ps       365.8 ps
capture clock at the register     464.9 ps       469.7 ps
================================= ============== ==============

The worst endpoint is ``u_release_east.g_buffer[3].u_buffer.write_pointer[0]``
(scan-in), launched from an entry register of ``u_spill_east.g_buffer[2]``.
Over the 163 endpoints the launch and capture skew grew by 5.8 ps on
average and by up to 23.5 ps, and the data path changed by -1.5 ps on
average. Every one of them has a capture clock 40 to 100 ps after its
launch clock, and the entry registers behind their gates were 6 to 14 ps
earlier on the extracted wires than the global routes' estimate. The
global rounds' target of +10 ps at FF therefore leaves up to 24 ps of this
step uncovered, as on run 35.

A trial of an incremental routed ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a scratch copy of the routed ECO script (not in the flow), the same 225
cells were placed on run 55's routed database, but only 5,396 nets lost
their wires: those that the edits touched and those with an M1 to M3 guide
within 0.6 um of a new cell, since the earlier trials' markers (runs 36 and
38) lay against the new cells' pins and rails. At fourteen threads, beside
CI, the detailed router's first pass took 35 min 50 s over the whole die
(the full route's: 36 min at seven threads) and ended with 21,634 markers,
and the router then stopped on DRT-1231 at an untouched scan-enable pin
(``u_spill_west.g_buffer[1].u_buffer.g_entry[3].data[46]``/SE, net
``net11548``), as in runs 36 and 38. A second trial with that net's
wires taken off as well got past that point: its first pass read 21,651
markers in about 21 minutes (fourteen threads, alone), and its second pass
stood at 9,693 markers at 70% when it was stopped with the session, near
where the full route's second pass ended (9,267). Whether it would reach no
marker, and when, is not known. Its passes take about as long as a full
route's, so it promises no large saving, and the routed ECO stays a route
of the whole top.

Rev B's route, runs 56 and 57
-----------------------------

Run 56 is rev B's route stage again from run 54's global routes: its
detailed route read 52,639 and 12,658 markers after its first two passes
(run 50: 54,241 and 13,409), and was stopped at 1 h 15 min to leave the
cores to rev A, since at seven threads it could not end in the session.
Run 57 is the same stage with the tap guides drawn again before the
detailed route (``top_clock_taps_b.tcl``, Slice ring_clk tap columns below)
and was stopped in its first pass with run 55's routed ECO.

Slice ring_clk tap columns
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 50's two markers that the router kept from pass 32 to 63 were M6 shorts
of ``u_slice0``'s ``ring_clk`` tap net against the slice and a VDD strap
at x 1.7 to 8.0 um, y 113.7 um. The tap guides of run 54 show the cause:
rev B's tap lies at x 6.84 um, under the slice (which starts at
x 1.728 um), and the M7 column found from it (x 6.84 to 7.41 um) runs over
the slice, so the stack down to M4 at the pin's row stands on the slice's
M4 to M6. Rev A's columns all clear the slices (``u_slice0``'s at x 1.14 to
1.71 um). With the slices kept out of the column search, rev B's
``u_slice0`` column moves to x 1.14 to 1.71 um and the other 15 columns of
both revisions stay where they were, read from the guides drawn on copies
of both global-route databases. Rev B draws the guides again in a hook
before its detailed route, so that rev A's route stage keeps its key.

Not run: a routed ECO to its end, the route repair and final stages, the
sign-off runs, flat timing, the port-register clock check and the top
floorplan comparison of either top.
