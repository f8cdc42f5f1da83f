Top ECO, runs 26, 28, 30, 35, 36, 38, 40, 41 and 44
===================================================

Run 23's sign-off misses hold, one setup endpoint, slew, clock-pin slew and
the top's drop, and flat timing misses setup inside ``u_slice0``. Each class
was traced on run 23's routed database with its extracted wires before
writing the ECO stage (``flow/scripts/route_eco.tcl``, specification, Routed
ECO). Run 26 is that stage on run 23's routed database, after four attempts.

Causes on run 23
----------------

The flow's own extraction of run 23 reads the same slews as sign-off, pin
for pin, and the same hold (-25.9 ps at FF, -2.9 ps at TT) once the SDC is
read again after the SPEF, since the port delays count from the registers'
mean arrival when the SDC is read.

* Clock-pin slew at TT: nineteen clock nets. Eleven are leaf nets of the
  builder (BUFx8, 18 to 24 sinks spread over 80 to 130 um), one a repair
  buffer (``wire12019``, BUFx16f) that drives seven credit and pointer
  registers of the east merge buffers over 120 um from its west end, which
  gives the worst pin (137.9 ps at ``u_release_east.g_buffer[3].u_buffer.
  credit``). The other eight are the ``ring_clk`` taps: each BUFx6f sits in
  the spine and drives 91 um of wire up a channel without rows to the
  slice's pin (93 to 147 ps at the pin).
* Hold at FF: sixteen scan-in pins of ``u_spill_west.g_buffer[3]``'s entries
  (-18.5 to -25.9 ps), launched from AXI and spill registers of the centre
  group, plus a few single endpoints.
* Slew: 42 pins over 320 ps at SS on nets with a weak driver (an ``SDFHx1``
  output or a small buffer) and 100 to 220 um of wire.
* Setup: ``axi_wready`` reaches the write port's 290 load enables through one
  BUFx6f with 74 loads (157 ps on the next gate).
* Flat timing: the worst path (-40.6 ps) enters ``u_slice0`` at
  ``arr_psn[7]`` with a 900 ps edge. The slice's view gives the input check
  as a single value taken with a fast edge, so the top read +127 ps on the
  same path. 583 slice inputs see more than 150 ps at SS, and neither the
  flow's repair nor sign-off limits the slew at a block's pins.
* Drop: the analysis feeds each slice's current into its M6 pins at their
  middle. The floorplan's centre straps had to stand off the middle by up to
  2.2 um to clear the slice's clock pin, and the worst drop sits exactly at
  the middle of ``u_slice7`` (VDD) and ``u_slice4`` (VSS). On a scratch copy
  of run 23 with two M7 straps a net drawn at the middle where the nearest
  strap of the net stood more than 0.5 um off (nine pairs, 58 to 60 vias
  each, stopped 1 um short of the edge clock pins), and feed points taken
  again from that grid, ``signoff --only ir`` read 0.75% on VDD and 1.17% on
  VSS, against 1.63% and 1.53%.

Attempts
--------

==== ================================================ ===============================================
try  what                                             outcome
==== ================================================ ===============================================
1    one session: extract, time, edit, route          the router started from 220,188 markers at 10%
                                                      of its first pass and 546,086 at 20%: extraction
                                                      drops the router's patches, so every patch was
                                                      missing. Stopped.
2    the same, with the tree's dont_touch cells       stopped on ODB-0368 when the ``ring_clk`` tap
                                                      was resized; edits now lift and restore the flag
3    analysis and routing in sessions of their own    stopped on STA-2201 in the setup step, which
                                                      looked up the endpoint's path without a group
                                                      count and got two; the worst is taken now
4    as 3, fixed                                      round 1 below; the router stopped at the start
                                                      of its third pass on DRT-1231 (no access point
                                                      on ``u_spill_west.g_buffer[0].u_buffer.g_entry
                                                      [0].data[52]``'s scan-in pin, a net the round
                                                      did not edit)
5    as 4, routing again without the wires of the     run 26, started with 13 threads; finished rounds
     net named by DRT-1231, and each finished round   are kept when the stage runs again
     kept by a key of its input and the script
==== ================================================ ===============================================

A scratch test on run 23 with twelve sinks moved to a copy of a leaf buffer
and one tap moved showed that the incremental global router takes such
edits (11 s) and that the detailed router keeps the existing wires, at 176
markers at 10% of its first pass.

Round 1
-------

Attempt 4's round 1 found 19 clock nets over 52 ps at TT, 163 nets over 290 ps at SS,
583 slice inputs over 150 ps at SS, 47 hold endpoints under +6 ps at FF or
TT and two setup endpoints under +4 ps. It drew the nine middle strap pairs,
mended all 19 clock nets (copies of leaf drivers per 40 um cluster, BUFx16f
on the taps), buffered the 163 nets and the 583 slice inputs, and put 87
BUFx2 on the 47 hold endpoints. The setup net of ``axi_wready`` was not
split, since its 74 loads lie within one 40 um cluster. Legalisation moved
no new cell more than 6.7 um. The detailed router, at seven threads, read
18,890 markers after its first pass and 1,977 after its second, and
then stopped on DRT-1231.

Run 26 (attempt 5, thirteen threads) repeated round 1 from the same
findings: 18,890 markers after the router's first pass, as before, and
DRT-1231 on the same pin at the start of its third pass. The stage then
took the wires off that pin's net (``_05040_``) and started the router
again, whose first pass read 4,188 markers at 10%. It was stopped there to
free the cores for the last checks of the session, so whether the second
start converges is not known, and the top's figures are still run 23's. A round that finishes is kept for
the next run of the stage, under a key of its input database and the
script.

After run 26 started, the setup edit was changed to split a wide net by
count (20 sinks) as well as by span, since the 74 loads of the net behind
``axi_wready`` lie within one 40 um cluster and round 1 left it whole.

Run 28
------

Run 28 ran the stage again from run 23's routed database with eight
threads, the split by count in the script. Round 1 found the same: 19 clock
nets, 163 slow nets, 583 slice inputs, 47 hold endpoints (87 buffers) and two
setup endpoints, and this time split the net behind ``axi_wready`` into three
more. It made 855 new or resized cells, each on a row in the row's
orientation. The detailed router then:

===== ============================================================ ==========================
start markers after its first, second and third pass               end
===== ============================================================ ==========================
1     18,862, 2,012                                                DRT-1231 on the scan-in
                                                                   pin of ``u_spill_west.
                                                                   g_buffer[0].u_buffer.
                                                                   g_entry[0].data[52]``
2     20,876                                                       DRT-1231 on the scan-in
                                                                   pin of ``u_release_east.
                                                                   g_buffer[2].u_buffer.
                                                                   g_entry[7].data[26]``
3     22,838, 5,989, 5,720                                         DRT-0206 on ``ring_clk``
                                                                   in its fourth pass: the
                                                                   input pin of the root
                                                                   buffer ``wire12025`` left
                                                                   unconnected
===== ============================================================ ==========================

The third start did not converge either: 1,134 M1 spacing markers, about
2,790 M2 spacing markers and 445 V5 cut-spacing markers stayed the same from
pass to pass, against 23, 522 and 185 after the first pass of run 23's own
routing, whose whole count fell to 166 by its fourth pass. The stage failed after 3 h 48 min, and the top's figures are still run
23's.

Why the router does not converge
--------------------------------

Round 1's edits were run again on a scratch copy, the database written
before routing, and the router made two passes with a marker report (2,012
markers). Every one of the 855 new or resized cells stands on a row in the
row's orientation. The markers are mostly not at the new cells: of the 1,129
on M2, 80 name a net of the slice-input buffers and 46 another new net, and
none of the 378 on M1 names a new cell's net. A typical M1 marker lies
between the VDD rail and the net ``delaynet_24_ring_clk``, between two delay
buffers of the ring clock, a net that is not among the round's findings; its
wire changed from the routed database's (34 wire operations, 38 after the
passes), so the router had torn it up and routed it again. The reading, which
no test has isolated: the router computes its pin access
afresh in each session, on the routed database, so a net that it tears up
near the edits is reconnected through access points that the first route did
not use, some against a rail, and the same change can leave a pin with no
access point inside a window (DRT-1231) or unvisited (DRT-0206). Such
markers lie against the cells' pins and the rails, which the router does not
move, so they stay from pass to pass.

A routed ECO of this size on this top therefore does not converge with this
router. The next attempt moves the same edits ahead of detailed routing:
the analysis on the global-route parasitics after the flow's repair, the
edits, and then one detailed route of the whole top, which took 3 h 8 min
at eight threads in run 23.

ECO on the global routes, run 30
--------------------------------

Run 30 is rev A's route stage with the same rounds ahead of detailed
routing (``ECO_MODE=global``), from run 23's global route, which the split
route stage keeps under the same key. The targets carry a margin for the
step to extracted wires (specification, ECO on the global routes). Three
attempts led to it:

==== ============================================ ========================================================
try  what                                         outcome
==== ============================================ ========================================================
1    the routed rounds' edits as they were, slow  slow nets over 260 ps fell from 190 to 144 and 141 in
     nets buffered at the driver                  three rounds, and setup fell from +25.9 to -77.8, -111.4
                                                  and -128.9 ps: a BUFx6f at the driver keeps the long
                                                  wire (worst path: ``eco1_slew_40`` into 41.4 fF ahead of
                                                  an OR5x1, 263 ps). Stopped as detailed routing began.
2    slow nets left to the flow's design repair   the edit session stopped on RSZ-0074 (net ``net11688``,
     at 260 ps, then its setup repair at +25 ps,  55 pins, its route reaching one) when it timed the
     in the edit session                          global routes after the incremental router
3    the repair in a session of its own, which    three rounds (below); detailed routing started and was
     takes its routes from the written guides     stopped after 25 minutes, since the slices' ``ring_clk``
                                                  tap nets were on M3
==== ============================================ ========================================================

Rounds of try 3, on the global routes (setup at SS, hold at FF and TT):

===== ============================== ================================================ ========================
round before                         edits                                            after the repair
===== ============================== ================================================ ========================
1     +25.9, -34.6, +1.3 ps; 27      9 middle strap pairs, 27 clock nets split or     +27.3, -23.3, -14.7 ps
      clock nets over 48 ps, 190     upsized, 582 slice-input buffers, 409 hold
      slow nets, 582 slice inputs,   buffers on 343 endpoints; design repair 434
      343 hold endpoints             buffers on 227 nets, setup repair on 58
                                     endpoints
2     11 clock nets, 5 slow nets, 32 11 clock nets, 32 slice inputs, 125 hold buffers +27.3, +0.1, +14.9 ps
      slice inputs, 106 hold         on 106 endpoints; 5 repair buffers
      endpoints
3     8 clock nets, 23 slice inputs, 23 slice inputs, 28 hold buffers; the 8 clock    +27.3, +9.7, +14.9 ps
      28 hold endpoints              nets were already at BUFx24
===== ============================== ================================================ ========================

The eight clock nets left are the slices' ``ring_clk`` tap nets: 128 to
139 ps at the pins at TT with a BUFx24 tap. Their guides ran on M3 up the
channel (98.6 um of M3 for ``u_slice0``'s), since the global router keeps a
clock net to the clock layers only where it has no leaf, and a slice's clock
pin is one. Redrawn on M5 on a copy, the same estimate read 79 to 85 ps. The
stage then redrew those guides on M5 after the last round and gave the
nets twice the width and spacing on M4 and M5 (run 30 as routed).

The detailed route of run 30 (eight threads, from 10:07) read, after each
pass, 38,115, 8,393, 6,543, 1,027, 489, 339, 228, 185, 143, 126, 125, 62,
50 and 50 markers; run 23's own route had come down to 166 by its fourth
pass. Its report after the tenth pass (125 markers) shows what stays: 24
Rect Only markers, all on the wide M4 and M5 wires of the ``ring_clk`` tap
nets (the kit allows only rectangles on M2 to M5), and eight shorts
between ``u_slice0``'s tap net and the slice, where its wide M5 runs in the
2 um between the die's edge and the slice; the rest are single spacing and
end-of-line markers between the strip's nets and the new input buffers. It
was stopped after 3 h 17 min, in its fifteenth pass with 50 markers: the
Rect Only markers do not go while the wide rule stands, and the 50 passes
left to the limit of 64 would have taken about two hours more.

The stage now draws the tap nets' guides on M7 instead, in a gcell column
that no M7 strap crosses (``top_clock_taps.tcl``). On run 30's global
routes that read 37 to 41 ps at the pins at TT in the session that drew
the guides, and 55 to 60 ps once the written database was read back (its
global routes rebuilt from the guides), so the M7 wire also takes twice the
width and spacing, which the kit allows there (M7 has no rectangles-only
rule); the flow's estimate does not see the width. Rev A's and rev B's
route stages were started again with the M7 guides and the default rule,
and stopped in their detailed routes when the wide rule was added: rev A's
after its first pass, with 37,631 markers (run 33: 38,115), 20 of them on
M7, and rev B's at 70% of its first pass. Their rounds are kept under their
keys, since the findings do not depend on the tap nets' guides.

Detailed route with the tap nets on M7, run 35
----------------------------------------------

Run 35 is rev A's route stage with run 30's three rounds kept under their
keys and the report session drawing the tap nets' guides on M7 with the
2W/2S rule on M7. The report on the global routes read setup +27.3 ps at
SS, hold +9.7 ps at FF and +14.9 ps at TT, no clock net over 48 ps at TT and
no net over 260 ps at SS. The detailed route (eight threads, 2 h 51 min)
read after each pass 37,644, 8,224, 6,158, 816, 283, 194, 148, 142, 127,
84, 26, 26, 3, 3 and 0 markers, none on M7 (run 33: 50 after its
fourteenth pass). The 26 left after the tenth pass lay in one cluster of
``slice_arr_*`` nets at (524, 25.5) in the stem's foot and two at the south
edge, and were gone by the fifteenth.

The stage's report on the extracted wires (flow rules) read setup +19.4 ps
at SS, hold -14.7 ps at FF and +9.8 ps at TT, one clock net over 52 ps at
TT, 34 nets over 290 ps at SS and 98 slice inputs over 150 ps at SS. The
sign-off run on it (slice run 20's views; figures in the pending list and
the README) met setup (+17.9 ps at SS), clock-pin slew at TT and
port-register skew, and missed hold at FF by 14.7 ps on 16 endpoints and
slew on 7 pins (worst 359 ps at ``eco1_input_549/A``). That first sign-off
run read the slices' power as zero, since the slice's own sign-off run had
been overwritten by a timing-only run in the same folder; its drop and
power figures are not used, and the slice was signed off again (SIGNOFF
PASS) before the run that the records quote.

The seven slow pins sit at the far end of long wires behind the flow's
repair buffers (``wire17090``, a BUFx8, drives 184 um to
``eco1_input_549``; ``place10827``, a BUFx3, 173 um; ``place10169``, a
BUFx5, 165 um), or behind a flop output that also drives a far load
(``u_spill_east.g_buffer[3].u_buffer.g_entry[1].data[58]``). A buffer at
the driver would keep those wires whole.

The 16 hold misses are scan-in and data pins of ``u_spill_west.g_buffer[3]``
launched from ``u_axi_master`` in the centre group and captured in the west
group. On the worst (``response_error`` into ``g_entry[3].data[21]``'s
scan-in) the capture clock stood 53.6 ps after the launch clock at FF on
the global routes and 75.6 ps after it on the extracted wires: the centre
group's leaf wires came out 9 ps faster than the global routes' estimate
and the trunk's west half 9 ps slower, so the hold buffers that the rounds
had sized on the global routes fell 24 ps short. The rounds' FF hold target
of +10 ps therefore does not cover the step to extracted wires on paths
between groups.

ECO on the routed database, run 36
----------------------------------

Run 36 tried to mend those misses on run 35's routed database with a stage
of its own (``routed_eco.tcl``, commit ``4c2af65``): in rounds, an analysis
session on extracted wires, then an edit session that placed a repeater
halfway between each slow net's driver and its far sinks (on the nearest
row of 10 um or more) and a chain of BUFx2 at each hold endpoint under
+6 ps at FF or TT, legalised only the new cells and ran the incremental
global router and the detailed router. Round 1 found 34 nets over 290 ps
and 49 hold endpoints, and placed 34 repeaters and 63 hold buffers (97
cells, legalised at most 7.5 um away; a first start stopped on DPL-0036,
since the nearest row to two repeaters was the 1.7 um sliver between
``u_slice7`` and the east edge). The detailed router read 3,137 markers
after its first pass and 1,407 after its second, 371 M1 and 968 M2 spacing
markers the same in both, and stopped on DRT-1231 at the start of its third
pass on the scan-in pin of ``u_spill_west.g_buffer[0].u_buffer.g_entry[0]
.data[52]``, the same pin as in runs 26 and 28, a net that the round did
not edit. With about a ninth of run 28's cells the router shows the same
signature, which agrees with the reading above: each session computes pin
access afresh on the routed database. The stage was taken out of the flow
again, and the routed stage only extracts and reports.

Run 36's reading left one way open that stays on the routed database: a
new cell changes the pin access of the cells beside it, whose nets keep the
vias that they had. Changing the rounds on the global routes instead would
change the route stage's input for both revisions and cost each a full
detailed route (about 3 h for rev A, more for rev B), so the routed
database was tried twice more first.

Routed ECO with the neighbours' nets torn up, run 38
----------------------------------------------------

Run 38 is run 36's stage with two additions: the signal nets of every cell
that abuts a new cell or stands over or under it lose their wires too (463
cells, 834 nets), and an edit session that stops on DRT-1231 is started
again with the named pin's net torn up as well, up to three times. Round 1
found the same 34 slow nets and 49 hold endpoints as run 36 and made the
same 97 cells.

===== ======================================================= ==========================================
try   markers after the router's first and second pass        end
===== ======================================================= ==========================================
1     7,008, 1,620 (371 M1 and 968 M2 spacing markers)        DRT-1231 on the scan-in pin of
                                                              ``u_spill_west.g_buffer[0].u_buffer.
                                                              g_entry[0].data[52]``, start of pass 3
2     7,008, 1,620, the same by layer and type                DRT-1231 on the scan-in pin of
      (``_05040_`` on that pin torn up as well)               ``u_release_east.g_buffer[2].u_buffer.
                                                              g_entry[7].data[26]``, start of pass 3
===== ======================================================= ==========================================

The 834 more nets raised the first pass's markers from 3,137 to 7,008 and
left the second pass's M1 and M2 spacing markers exactly as in run 36 (371
and 968), so those markers do not come from the cells beside the edits. The
nearest new cell to the first DRT-1231 pin stands 35.8 um from it (read
from the edited database, written before routing in a scratch session), and
the two pins that stopped the router are the two that stopped run 28's
first two starts, on a different routed database (run 23) and with nine
times the cells. Each try took about 50 minutes to reach that point, and
the stage was stopped at the start of the third. A check of the routed
database with the router's own checker (``drt::check_drc``, fillers
removed) read 473 markers on run 35's database, where its detailed route
had ended at none, so that checker does not read the router's state
either, and was not used further.

Routed ECO with the whole top routed again, run 40
--------------------------------------------------

Run 40 keeps run 38's edits and, after them, takes the wires off every
signal and clock net and routes the whole top again from its guides, as
the route stage's detailed route does; the incremental global router keeps
the guides of the nets that the round did not edit, the ``ring_clk`` tap
nets' M7 guides among them. The ECO's hold target is raised from +6 to
+10 ps (the global rounds' target) and its slew target from 290 to 280 ps,
since routing every net again moves hold and slew by a few ps. The stage
makes one round.

Round 1 read setup +19.4 ps at SS, hold -14.7 ps at FF and +9.8 ps at TT
on run 35's extracted wires, found 41 nets over 280 ps at SS and 118 hold
endpoints under +10 ps, and made 41 repeaters and 143 hold buffers. With
the wires of all 45,215 signal and clock nets taken off, the detailed route
(eight threads, 2 h 44 min) read 37,539, 7,807, 6,137, 727, 310, 182, 168,
150, 109, 106, 95, 22, 17, 17, 4, 4 and 1 markers after its first 17
passes, close to run 35's descent, and then kept that one marker through
its 35 passes after that (52 in all): an M2 spacing marker at (544.31, 77.76) between
``u_slice4`` and ``eco1_input_377_net``, the net of one of the global
rounds' slice-input buffers, which run 35's route had routed clean. The
stage then failed on its own check before writing the database, so the
routes were lost and run 35 stands as rev A's top.

The stage then kept going past such a leftover (commits ``f1c8233`` and
``6e5d487``): the nets that the router's last report named, and then those
with a guide near the marker, lost their wires and were routed again in the
same session, and a database that still had markers was to be written as
``5_reco_1_markers.odb`` before the stage failed. Run 41 tried it.

Run 41
------

Run 41 is the ECO stage again (commit ``6e5d487``), with the same round as
run 40 and the repair of leftover markers in the same session. The round
read the same figures (setup +19.4 ps at SS, hold -14.7 ps at FF, 41 nets
over 280 ps, 118 hold endpoints) and made the same 41 repeaters and 143
hold buffers, and the detailed route (eight threads) repeated run 40 pass
for pass: 37,539, 7,807, 6,137, 727, 310, 182, 168, 150, 109, 106, 95, 22
and on to one marker, kept to its 52nd pass, the same M2 spacing marker at
(544.307, 77.751) between ``u_slice4`` and ``eco1_input_377_net``. Then:

- repair 1 routed the named net again: three passes of about 25 minutes
  each and a run of short ones, ending on the identical marker;
- repair 2 routed the 13 nets with a guide within 2 um of the marker again:
  23 markers after its first pass, then one, the identical marker, to its
  last pass;
- repair 3 (the 15 nets within 5 um) was stopped in its first pass, with the
  session's end near and no database written, so rev A's top is still run
  35.

The net runs from the buffer ``eco1_input_377`` in the strip (544.37,
24.57 um) to ``u_slice4/ring_rst_n``, an M4 pin on the slice's west edge at
y = 114.34 um, and its guides run up the M3 gcell column beside that edge
(x = 543.21 to 543.78 um). The marker is a 13 nm gap between an M2 shape of
the net and the slice's M2 obstruction, 36.6 um below the pin, the same in
every try, so the router's path through that column is fixed by the
column's other contents and not by the nets it was given again. The net
has the shape of the slices' ``ring_clk`` tap nets (a buffer in the spine
driving one pin on a slice's west edge), whose guides are drawn on M4 and
M7 for that reason (``top_clock_taps.tcl``); drawing this net's guides the
same way is the next repair, and it has not been written or run. The stage
now fails on a leftover marker at once and keeps its database
(``5_reco_1_markers.odb``) for that repair, instead of trying the column
again.

Run 44
------

Run 44 is the ECO stage again (commit ``d0ca579``, eight threads, beside
rev B's six-thread detailed route of run 45), which now writes its database
with the markers that its route leaves and lists them (``5_route.drc``),
and the new route repair stage after it (``flow/scripts/route_repair.tcl``,
specification, Routed ECO). The round read and made the same as in runs 40
and 41 (setup +19.4 ps at SS, hold -14.7 ps at FF and +9.8 ps at TT; 41
repeaters and 143 hold buffers on 118 endpoints), and the detailed route of
all 45,215 signal and clock nets repeated runs 40 and 41 pass for pass
(37,539, 7,807, 6,137 and on) down to the same single marker, kept to its
52nd pass, in 3 h 4 min. The stage's report session then read, on the
flow's extraction of that database: setup +11.2 ps at SS, hold +7.4 ps at
FF and +10.7 ps at TT, one clock net over 52 ps at TT and 4 nets over 290
ps at SS.

The route repair drew ``eco1_input_377_net``'s guides on M4 along the
buffer's gcell row (y = 24.51 to 25.08 um, below the slices), on M7 up the
gcell column at x = 541.50 to 542.07 um, 2.8 um west of ``u_slice4``'s
edge and free of M7 straps, and on M4 along the pin's row into
``ring_rst_n``. Its first version took off the wires of that net alone and
ran the detailed router in a new session (eight threads): after pin access
the router stopped 14.5 minutes into its first pass on DRT-1231, a pin with
no access point, at ``u_release_west.g_buffer[0].u_buffer.g_entry[4].data[38]``
(the D pin of a register in the west strip, on a net that nothing had
touched), as the incremental routes on the routed database of runs 36 and
38 had stopped. The stage now takes the wires off every signal and clock
net after drawing the new guides and routes the whole top again from its
guides, as the routed ECO does, whose routes from the guides alone never
met DRT-1231; that run is at twelve threads, since rev B's detailed route
was stopped (run 45). Its first pass read 37,499 markers in 28.5 minutes
(the ECO's route: 37,539 in 30.6 minutes at eight threads), so the new
guides change the route from its first pass on; its next two passes read
7,953 and 6,036 (the ECO's: 7,807 and 6,137). It had not finished at
this commit; a stop ends it, and the stage then runs again from the ECO's
database, which its stamp keeps.

Run 46
------

Run 46 is the route repair stage again (commit ``af5d889``, eight threads,
beside rev B's grt and route stages of runs 47 and 48 at seven), from run
44's ECO database, which the ECO stage's stamp kept. It drew the same
guides for ``eco1_input_377_net`` (column x = 541.50 um), took the wires
off 45,399 signal and clock nets and routed the whole top again from its
guides. The detailed router read 37,499, 7,953, 6,036, 815, 349 and 287
markers after its first six passes, as the interrupted run after run 44
had for its first three, and then came down more slowly than the ECO's
route: 41 markers after its 12th to 15th passes, each of which took 14 to
18 minutes, 14 after the 16th, 3 after the 21st, and none after its 28th,
in 4 h 16 min (690,004 um of wire, 601,436 vias). The stage then wrote
``5_route.odb``, and its report session read, on the flow's extraction:
setup +10.0 ps at SS, hold +7.2 ps at FF and +10.7 ps at TT, one clock net
over 52 ps at TT and 4 nets over 290 ps at SS. The final stage wrote the
GDS from it, and the sign-off command's slack and electrical checks, run
alone on it (``--only slack,electrical`` with an output folder of its own),
found nothing failing under the pending rows ``rob_top:slack`` and
``rob_top:electrical``, which were then removed. The whole sign-off run
then read SIGNOFF PASS for ``rob_top-a``: setup +10.0 ps, hold +6.6 ps, its
figures in ``signoff.csv``. Flat timing with slice run 20 (``make
flat-timing``) passed: func at SS setup +10.0 ps and hold +2.8 ps, func at
FF hold +4.5 ps, shift at SS hold +16.7 ps and at FF +6.6 ps; ``make
clock-ports`` passed with the port registers of ``clk`` within 24.9 ps of the
clock's mean arrival at SS and 39.4 ps at FF.
