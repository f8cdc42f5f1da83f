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
