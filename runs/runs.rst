Runs
====

Runs are rev A (variant ``a``) unless their level ends in ``-b`` (rev B), on
this machine's OpenROAD 26Q2 and Yosys 0.69, with six or eight threads for
the slice and four to twelve for the top, as each record says. Runs 1 to 6 time
setup at SS with ideal clocks and did not run hold, global routing or DRC.
Runs 7 and later repair setup at SS and hold at FF. The figures of runs 11 and
12 are the sign-off command's, on extracted parasitics; the others are the
flow's own estimates. Paths that touch the SRAMs rest on their typical-only
views and are estimates.

==== ============== ============ ========= ======== ==== ======== ===== ===================== =========================
run  level          stage        WNS (ps)  TNS (ps) hold overflow DRC   area                  record
==== ============== ============ ========= ======== ==== ======== ===== ===================== =========================
1    rob_slice      synthesis    n/a       n/a      --   --       --    69,657 cells          `Trial synthesis`_
2    rob_slice      synthesis    n/a       n/a      --   --       --    53,243 cells, 64 seg  `Trial synthesis`_
3    rob_slice      synthesis    n/a       n/a      --   --       --    50,093 cells, 48 seg  `Trial synthesis`_
4    rob_slice      placement    -1.5      -1.5     --   --       --    125.9 x 165.0 um      `Slice placement`_
5    rob_slice      placement    0.0       0.0      --   --       --    123.2 x 161.5 um      `Slice placement`_
6    rob_top        floorplan    n/a       n/a      --   --       --    1068.9 x 188.7 um     `Top floorplan`_
7    rob_slice      clock tree   +22.5     0        0    --       --    9,229 hold buffers    `Slice clock tree`_
8    rob_slice      global route +22.8     0        0    0        --    3,523 hold buffers    `Slice clock tree`_
9    rob_slice      detail route --        --       --   0        stop  DRT-0255              `Slice routing`_
10   rob_slice      detail route --        --       --   0        2,092 stopped, iteration 13 `Slice routing`_
11   rob_slice      GDS, signoff +46.9     0        +1.2 0        0     7,847 um2, 54.35%     `Slice sign-off`_
12   rob_slice      GDS, signoff +50.5     0        +9.6 0        0     7,819 um2, 54.16%     `Slice sign-off`_
13   rob_top        placement    --        --       --   0        --    10,364 top flops      `Top placement`_
14   rob_top        clock tree   --        --       stop --       --    RSZ-0060, 8,234 bufs  `Top placement`_
15   rob_top        clock tree   +20.8     0        -236 --       --    chain trunk           `Top clock tree`_
16   rob_top        clock tree   +20.3     0        -216 0        --    binary trunk, by leaf `Top clock tree`_
17   rob_top        clock tree   -26.4     -32      -790 --       --    no insertion delay    `Top clock tree`_
18   rob_top        GDS, signoff -104.3    -24,030  -71  0        0     4,738 hold buffers    `Top clock tree`_
19   rob_slice      GDS, signoff +25.3     0        +9.4 0        0     7,662 um2, 52.78%     `Slice run 19`_
20   rob_slice      GDS, signoff +31.7     0        +2.6 0        0     7,640 um2, 52.62%     `Slice run 20`_
21   rob_top        global route +20.0     0        stop 0        --    one tree, 7,136 bufs  `Top runs 21 to 23`_
22   rob_top        clock tree   +30.6     0        +10  --       --    three groups, 4,822   `Top runs 21 to 23`_
23   rob_top        GDS, signoff -0.1      -0.1     -26  0        0     4,679 hold buffers    `Top runs 21 to 23`_
24   rob_slice-b    GDS          --        --       --   0        0     61.51%, 57,163 cells  `Rev B slice, run 25`_
25   rob_slice-b    GDS, signoff +14.3     0        +6.3 0        0     61.55%, 57,155 cells  `Rev B slice, run 25`_
26   rob_top        routed ECO   --        --       --   --       stop  DRT-1231, then halted `Top routed ECO`_
27   rob_top-b      global route --        --       --   stop     --    5,556 hold buffers    `Rev B strip`_
28   rob_top        routed ECO   --        --       --   --       stop  DRT-0206, 5,720 left  `Top routed ECO`_
29   rob_top-b      global route +16.1     0        -109 0        --    3,978 hold buffers    `Rev B strip`_
30   rob_top        GRT ECO      +27.3     0        +9.7 0        --    3 rounds, 1,245 cells `Top routed ECO`_
31   rob_top-b      global route -35.6     --       -93  0        --    ring registers' tap   `Rev B clocks`_
32   rob_top-b      global route +19.8     0        -50  0        --    clk balanced on GRT   `Rev B clocks`_
33   rob_top        detail route --        --       --   0        stop  50 left, pass 15      `Top routed ECO`_
34   rob_top-b      GRT ECO      +26.4     0        +9.7 0        stop  6,152 hold buffers    `Rev B clocks`_
35   rob_top        GDS, signoff +17.9     0        -15  0        0     16 hold ends, 7 slew  `Top routed ECO`_
36   rob_top        routed ECO   --        --       --   --       stop  DRT-1231, 1,407 left  `Top routed ECO`_
37   rob_top-b      detail route --        --       --   0        stop  9,067 left, pass 5    `Rev B clocks`_
38   rob_top        routed ECO   --        --       --   --       stop  DRT-1231, 1,620 left  `Top routed ECO`_
39   rob_top-b      detail route --        --       --   0        stop  6,311 left, pass 7    `Rev B clocks`_
40   rob_top        routed ECO   --        --       --   0        1     one marker, 52 passes `Top routed ECO`_
41   rob_top        routed ECO   --        --       --   0        1     same marker, stopped  `Top routed ECO`_
42   rob_top-b      GRT ECO      +9.5      0        +10  0        stop  2,877 hold buffers    `Rev B clocks`_
43   rob_top-b      GRT ECO      -18.9     -19      +9.8 0        stop  1,035 hold buffers    `Rev B clocks`_
44   rob_top        routed ECO   +11.2     0        +7.4 0        1     repair routed again   `Top routed ECO`_
45   rob_top-b      detail route --        --       --   0        stop  20,535 left, pass 2   `Rev B clocks`_
46   rob_top        route repair +10.0     0        +7.2 0        0     no marker, 28 passes  `Top routed ECO`_
47   rob_top-b      global route --        --       --   13       stop  band blockage, west   `Rev B clocks`_
48   rob_top-b      GRT ECO      -14.7     -16      +10  0        stop  east strip spread     `Rev B clocks`_
49   rob_top-b      detail route --        --       --   0        stop  202 left, pass 16     `Rev B clocks`_
50   rob_top-b      detail route +0.7      0        +10  0        2     gate branches, 2 left `Rev B clocks`_
51   rob_slice      GDS, signoff +36.9     0        +10  0        0     7,842 um2, 54.00%     `Slices 51 and 52`_
52   rob_slice-b    GDS, signoff +16.4     0        +7.4 0        0     9,128 um2, 62.77%     `Slices 51 and 52`_
53   rob_top        GRT ECO      +25.1     0        +10  0        stop  536 hold buffers      `Tops 53 and 54`_
54   rob_top-b      GRT ECO      +18.2     0        +10  0        stop  1,093 hold buffers    `Tops 53 and 54`_
55   rob_top        detail route +19.1     0        -9.1 0        0     225 routed ECO cells  `Tops 53 and 54`_
56   rob_top-b      detail route --        --       --   0        stop  12,658 left, pass 1   `Tops 53 and 54`_
57   rob_top-b      detail route --        --       --   0        stop  tap columns, pass 0   `Tops 53 and 54`_
58   rob_top        detail route +7.6      0        -4.0 0        0     42 routed ECO misses    `Tops 58 to 60`_
59   rob_top-b      GRT ECO      -12.6     -19      +10  0        stop  SACK merge setup      `Tops 58 to 60`_
60   rob_top-b      detail route --        --       --   0        stop  865 left, pass 6      `Tops 58 to 60`_
61   rob_top        GDS, signoff +8.9      0        -5.9 0        0     2 sign-off misses     `Tops 61 and 62`_
62   rob_top-b      detail route -49.7     -947     -17  0        0     53 setup misses       `Tops 61 and 62`_
63   rob_slice      GDS, signoff +27.4     0        +9.4 0        0     8,667 um2, 59.63%     `Runs 63 to 66`_
64   rob_slice-b    GDS, signoff +31.7     0        +10  0        0     9,921 um2, 68.19%     `Runs 63 to 66`_
65   rob_top        GDS, signoff --        --       -23  0        --    LEF of run 51         `Runs 63 to 66`_
66   rob_top-b      global route +9.9      0        --   0        --    channel strap         `Runs 63 to 66`_
67   rob_top        global route +21.9     0        --   0        --    run 63's abstract     `Runs 63 to 66`_
68   rob_slice      GDS, signoff +43.6     0        +11  0        0     9,029 um2, 62.10%     `Runs 68 to 71`_
69   rob_slice-b    detail route --        --       --   --       stop  killed, out of memory `Runs 68 to 71`_
70   rob_top        placement    --        --       --   --       stop  killed, out of memory `Runs 68 to 71`_
71   rob_top        global route +20.0     0        -65  0        --    run 68's views        `Runs 68 to 71`_
72   rob_slice      global route --        --       --   0        stop  1,608 hold buffers    `Runs 72 to 79`_
73   rob_slice      detail route --        --       --   0        stop  session ended         `Runs 72 to 79`_
74   rob_slice-b    global route --        --       --   --       stop  session ended         `Runs 72 to 79`_
75   rob_slice      detail route --        --       --   0        stop  session ended         `Runs 72 to 79`_
76   rob_slice-b    detail route --        --       --   0        stop  session ended         `Runs 72 to 79`_
77   rob_slice      GDS, signoff +15.1     0        +3   0        0     8,770 um2, 59.82%     `Runs 72 to 79`_
78   rob_slice-b    detail route --        --       --   0        stop  stopped, pass 2       `Runs 72 to 79`_
79   rob_top        global route +21.2     0        -38  0        --    run 77's views        `Runs 72 to 79`_
==== ============== ============ ========= ======== ==== ======== ===== ===================== =========================

Run 20 is the current slice and signs off (SIGNOFF PASS); its views are
frozen for rev A. Run 23 is the current top, built on them: routed to GDS
with no router marker, and its sign-off run (figures in the table) fails on
hold, one setup endpoint, slew, clock-pin slew and the top's drop, recorded in
`Top runs 21 to 23`_ and the pending list. Runs 21 and 22 are experiments
on slice run 19's views in scratch folders; run 21 was stopped in the flow's
hold repair after global routing. Run 24 is the first rev B slice (variant
``b``), on the same outline, pins and macro placement scripts, routed to GDS
with no router marker (detailed route 1 h 56 at six threads, 1,806 hold
buffers). Its pins were placed where its netlist pulled them and miss rev
A's on 106 pins, so it was replaced by run 25, which takes rev A's pins and
signs off (SIGNOFF PASS, recorded); its utilisation by the project's script
is 61.55%, against the specification's aim near 55%, since rev B synthesised
to 57,155 cells where the plan had 54,600. The DRC column is the router's
count.

Run 27 is the first rev B top (variant ``b``), on slice run 25's views and
rev A's pins: the tree step's repair left +23.1 ps of setup at SS after its
20 ps margin and met hold with its 15 ps margin at 5,556 hold buffers (run
23: 4,679), on the flow's estimates. Its global route did not converge in
the strip and was stopped (`Rev B strip`_). Run 28 is the routed ECO stage
again on run 23; its router did not converge and stopped on DRT-0206 (`Top
routed ECO`_). Run 29 is rev B's top with its own strip grid, density and
layer adjustment: the global route converged with no overflow; setup and
hold in its row are the flow's figures on the global routes after its setup
repair (hold is left to the ECO stage, as in rev A, whose run 23 read
-32.3 ps at the same point). Its detailed route was stopped in its first
pass, since the hold miss has to be fixed in the tree first.

Run 30 is rev A's route stage from run 23's global route with the ECO rounds
moved ahead of detailed routing (`Top routed ECO`_): the row gives the last
round's figures on the global routes (setup at SS, hold at FF), before the
one detailed route of the whole top. Runs 31 and 32 are rev B's top again
from its floorplan, with the top's ring registers on a tap of the slices'
tap net and, in run 32, the clk groups and slices balanced again on the
global routes (`Rev B clocks`_); their rows are the figures on the global
routes after the flow's repair there, with the sign-off SDC read again on
the built tree. Run 33 is run 30's detailed route, stopped in its fifteenth
pass with 50 markers, most of them on the slices' ``ring_clk`` tap nets'
wide wires; run 34 is run 32's ECO rounds, whose detailed route was stopped
in its second pass. Both route stages run again with the tap nets guided
on M7 (`Top routed ECO`_).

Run 35 is rev A's route stage again with run 30's rounds and the tap nets
guided on M7: the detailed route ended with no marker after 15 passes
(2 h 51 min at eight threads), and its sign-off run (on slice run 20's
views, figures in the table) meets setup, clock-pin slew, port-register
skew and the top's drop, and misses hold at FF on 16 endpoints and slew on
7 pins. Run 36 tried to mend those on run 35's routed database and stopped
in its detailed route on DRT-1231, as runs 26 and 28 did, so run 35 is the
current rev A top (`Top routed ECO`_). Run 37 is rev B's route stage with
the same guides; its detailed route came down more slowly than rev A's and
was stopped in its fifth pass with 9,067 markers (`Rev B clocks`_).

Run 38 repeated run 36 with the nets of the cells beside the new cells
torn up too, and stopped on DRT-1231 twice, on the pins that stopped run
28. Run 40 kept its edits (41 repeaters, 143 hold buffers) and routed the
whole top again from its guides: the router came down as in run 35 to one
marker after 17 passes and kept it to its last pass, and the stage failed
before writing the database, so run 35 is still the current rev A top.
Run 39 is rev B's route stage again; it repeated run 37 and was stopped
after its sixth pass with 6,311 markers, 88.7% of them in two windows of
the east strip (`Rev B clocks`_).

Run 41 is run 40 again with the stage's repair of leftover markers: it
ended its detailed route on run 40's marker, and two repairs in the same
session (the named net, then the 13 nets near it) ended on the identical
marker; it was stopped in the third, with no database written (`Top routed
ECO`_).

Runs 42 and 43 are rev B's grt stage with the clk trunk's guides drawn on
M5 and M6 after the first global route and the balance run in sessions
that read them, and the route stage's ECO rounds on it; their rows are the
rounds' last figures on the global routes (setup at SS, hold at FF, with
the sign-off SDC). Run 43 also counts every register of a group in the
balance (`Rev B clocks`_). Run 42's detailed route was stopped in its
first pass to start run 43; run 43's first two passes read 63,897 and
20,535 markers (run 37: 73,042 and 24,729), and it was stopped in its third
pass to land.

Run 44 is the ECO stage again with the route repair stage after it: the
ECO repeated runs 40 and 41 down to the same single marker, and wrote its
database with it (its row gives the flow's reading of that database). The
repair's first route, of the repaired net alone with every other net's
wires kept, stopped on DRT-1231 at an untouched register pin; the stage
then routed the whole top again from its guides with the repaired net's new
guides, which had not finished at this commit (`Top routed ECO`_).

Run 45 is rev B's grt and route stages again, since a comment in the grt
stage's script changed its key: the global route, the balance (15.7 ps of
spread after its rounds) and the flow's repair gave the same database, the
route stage kept run 43's three ECO rounds under their keys, and the
detailed route (six threads) read 63,897 and 20,535 markers after its first
two passes, as run 43 did. It was stopped in its third pass (2 h 30 min
into the detailed route) to free the cores for rev A's sign-off chain, since
at that rate it could not finish in the session. The cell area of the east
strip's marker windows is recorded under `Rev B clocks`_.

Run 46 is the route repair stage again, from run 44's ECO database: with
the repaired net's new guides the whole top's detailed route came down to no
marker after 28 passes (4 h 16 min), and the flow's reading of it met setup
and hold at every corner (its row). It is the current rev A top; its
sign-off run is in ``signoff.csv`` (`Top routed ECO`_).

Run 47 is rev B's top from its floorplan with a partial placement blockage
over the east strip's upper band during the whole global placement: the
east spread as intended, but the west strip moved with it and the global
route did not converge in one gcell column at x = 368 um (its overflow
column gives the gcells left at overflow one); it was stopped. Run 48
spreads the east strip's cells over the spine's height after the flow's
global placement instead, column by column, and leaves the rest where it
is: the marker windows of run 39 hold 45 to 54% cell area after the ECO
rounds (run 43: 74 to 84%), the global route converged, and the ECO rounds
end with setup missed on three endpoints (-14.7, -0.95 and -0.52 ps) and
hold met (its row). Its detailed route was stopped with the session after
two passes.

Run 49 is run 48's route stage again at twelve threads: the ECO rounds were
kept, and the detailed route came down to 202 markers after pass 16
(923 after pass 17, where the router's schedule widens its rip-up); it was
stopped in pass 18 with the session. Most of its markers
from the fifth pass on lie in one window under ``u_slice1`` (x 200 to
210 um, y 20 to 25 um after pass 10: 431 of 522), among the entry
multiplexers of ``u_release_west`` and about five times rev A's hold
buffers on their data inputs; rev B's entries there stand up to 40 ps
after the slices' clock pins at FF, behind the tree builder's delay
buffers (`Rev B clocks`_).

Run 50 is rev B's top again from run 48's placement, with the tree step
bringing each clock gate branch to its group's mean before the repair
(``top_cts_repair_b.tcl``): 4 of the builder's delay buffers removed and 62
added. The ECO rounds put in 681 hold buffers (run 48: 1,461) and ended
with every class of their report at zero (setup +0.7 ps at SS, hold
+10.0 ps at FF, +13.0 ps at TT: the row's figures, on the global routes).
Its detailed route at twelve threads read 54,241, 13,409 and 10,247
markers after its first three passes, as run 49 did, and then came down
faster: 674 after pass 5, 78 after pass 10, 10 after pass 15, and 2 from
pass 32 to its last, pass 63 (4 h 25 min). The two markers are M6 shorts
of ``u_slice0``'s ``ring_clk`` tap net against the slice and a VDD strap at
the core's west edge (x 1.7 to 8.0 um, y 113.7 um). The route stage wrote
its database with them; the names, routed ECO, route repair and final
stages have not run yet (`Rev B clocks`_).

Runs 51 and 52 are the slices of both revisions laid out again from
synthesis after the throughput mend and the gated ring input (`Reordered
traffic`_), in a build folder that started empty, on rev A's pins; both
read SIGNOFF PASS with the drop analysis fed at the worst slice position
(`Slice feed points`_), and both miss their utilisation aims
(`Slices 51 and 52`_). Runs 53 and 54 are the tops on their views: both
met setup and hold on the global routes after three ECO rounds (the rows'
figures), and their detailed routes were stopped with the session, rev A's
at 38,823 markers after its first pass (`Tops 53 and 54`_).

Run 55 is rev A's route stage again on run 53's global routes: the
detailed route ended with no marker after 27 passes (3 h 59 min at seven
threads). On its extracted wires hold at FF read -9.1 ps (the row's
figures are the routed ECO's analysis), so the routed ECO placed 225 cells
and began to route the whole top again, and was stopped in its first pass
with the session. The step in hold comes from the clock estimate of the
gated entry branches (`Tops 53 and 54`_). Runs 56 and 57 are rev B's route
stage again, without and with the tap guides drawn clear of the slices;
both were stopped early to leave the cores to run 55.

Runs 58 to 60 are both tops laid out again from synthesis after the release
merge's bound (`Tops 58 to 60`_). Run 61 is rev A's routed ECO on run 58,
which routed the whole top again to no marker, its final stage and a sign-off
run: DRC, LVS and IR pass, and it fails on one hold endpoint at FF
(-5.9 ps, the ring acknowledge into ``u_slice0``), one pin over the slew
limit at SS (328.7 ps), the slice's sign-off run, which is older than the
merge's bound, and run 46's recorded figures. Run 62 is rev B's route stage again, routed to no marker; on its
extracted wires it misses setup by 49.7 ps at SS in the write port, which
the routed ECO does not mend (`Tops 61 and 62`_).

Rev A's sign-off from a clean checkout: ``make signoff REVISIONS=a`` at
commit ``d562c9d``, in a fresh clone beside the working one with the build
folder of runs 20 and 46, kept every stage of both levels (no stage ran
again), wrote the slice's views afresh (equal to the frozen ones) and read
SIGNOFF PASS for ``rob_slice-a`` (29 checks passed) and ``rob_top-a`` (30
passed), at three threads. Flat timing gave run 46's figures again (func SS
setup +10.0 ps, hold +2.8 ps; func FF hold +4.5 ps; shift SS hold +16.7 ps;
shift FF hold +6.6 ps), and ``make checks``, both clock-port checks and the
broken-input twins of flat timing and the clock-port check passed. Its last
step, the hand-off, failed on the project's input check, which required the
top's final stamp to be newer than the slice's views by file date, while
``make signoff`` writes the views again (unchanged); the check now compares
the top's synthesis and final keys with their stamps (``91b10b7``, seen
failing on a stamp set wrong), and ``make handoff REVISIONS=a`` at that
commit, in the same clone, then passed (11 min 46 s).
Two faults of the checkout were found on the way and mended first: the
stages' keys named their inputs by absolute path, so the first clone ran
rev A's slice floorplan again (stopped, its floorplan shown to be
byte-identical, its stamps put back), and the synthesised netlists named
the RTL by the absolute path of the checkout that built them, so the
sign-off's rtl check of the clone paired 510 fewer registers with the RTL
and failed (4 of 6 items; 7 of 7 in the working checkout, and 7 of 7 in the
clone on a copy of the netlist with the paths made relative).

The pictures ``rob_slice_routed.png`` (run 51) and ``rob_top_routed.png``
(run 61) are generated by ``make flow-picture``, and ``rob_top_placed.png``
(run 23, placed, cells coloured by unit) by ``make flow-picture-placed``.

.. _Trial synthesis: trial_synthesis.rst
.. _Slice placement: slice_placement.rst
.. _Top floorplan: top_floorplan.rst
.. _Slice clock tree: slice_clock_tree.rst
.. _Slice routing: slice_routing.rst
.. _Slice sign-off: slice_signoff.rst
.. _Top placement: top_placement.rst
.. _Top clock tree: top_clock_tree.rst
.. _Slice run 19: slice_run19.rst
.. _Slice run 20: slice_run20.rst
.. _Top runs 21 to 23: top_run23.rst
.. _Rev B slice, run 25: slice_b_run25.rst
.. _Top routed ECO: top_eco.rst
.. _Rev B strip: top_b_strip.rst
.. _Rev B clocks: top_b_clock.rst
.. _Slices 51 and 52: slice_runs_51_52.rst
.. _Reordered traffic: throughput.rst
.. _Slice feed points: slice_feeds.rst
.. _Tops 53 and 54: top_runs_53_54.rst
.. _Tops 58 to 60: top_runs_58_60.rst
.. _Tops 61 and 62: top_runs_61_62.rst
.. _Runs 63 to 66: runs_63_66.rst
.. _Runs 68 to 71: runs_68_71.rst
.. _Runs 72 to 79: runs_72_79.rst
