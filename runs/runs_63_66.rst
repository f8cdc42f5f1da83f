Slices 63 and 64, tops 65 and 66
================================

The release job queue was deepened from 16 to 32 jobs (commit ``d095f70``,
specification, Back-end queues), which changes the slice RTL of both
revisions and leaves the top's RTL as it was. The slices of both revisions
were laid out again from synthesis on rev A's pins, outline and macro places
(runs 63 and 64, seven threads each, side by side). The tops were then taken
up on the new slices: rev A's as it stood (run 65) and rev B's from its
floorplan with the channel strap of its grid (run 66).

Slices
------

Router markers after each detailed-route iteration:

======= ==================================================================
run     markers by iteration
======= ==================================================================
63 (A)  19,502; 2,468; 1,488; 33; 15; 15; 8; 2; 1; 0
64 (B)  26,146; 3,336; 2,366; 109; 8; 8; 2; 2; 2; 2; 2; 2; 0
======= ==================================================================

The detailed route took 1 h 40 min (run 63) and 2 h 20 min (run 64), with a
peak of about 21.6 GB each, against 50 min and 1 h 37 min for runs 51 and 52
(the machine also ran a scratch ECO trial and CI beside them).

``signoff run signoff/rob_slice.toml -D variant=a`` (``-j 4``) and ``-D
variant=b`` (``-j 5``), both with ``--record``, read SIGNOFF PASS, 28 checks
passed each:

============================ ============ ============ ============ ============
figure                       run 51 (A)   run 63 (A)   run 52 (B)   run 64 (B)
============================ ============ ============ ============ ============
setup slack at SS            +36.9 ps     +27.4 ps     +16.4 ps     +31.7 ps
hold slack                   +10.0 ps     +9.4 ps      +7.4 ps      +10.4 ps
cells (sign-off synthesis)   51,353       56,237       58,321       62,983
cell area                    7,842 um2    8,667 um2    9,128 um2    9,921 um2
static IR drop               0.95%        0.95%        0.95%        0.95%
                             (6.64 mV)    (6.64 mV)    (6.64 mV)    (6.64 mV)
clock-pin slew at TT         40.0 ps      41.2 ps      39.5 ps      46.7 ps
port-register skew           16.4 ps      19.8 ps      26.2 ps      30.5 ps
power                        68.6 mW      68.8 mW      68.8 mW      68.9 mW
lines, branches covered      --           99.8%, 99.3% --           99.8%, 99.3%
mutants caught (all, ctrl)   --           93.3%, 100%  --           93.3%, 95.0%
utilisation (project's)      54.00%       59.63%       62.77%       68.19%
============================ ============ ============ ============ ============

``make check-vt`` gives 4.29% SLVT (run 63) and 4.89% (run 64). ``make
check-utilisation`` fails for both, further than before: 59.63% against rev
A's band of 49% to 53%, and 68.19% against rev B's aim near 55% (pending
list). The placed slice of run 63 reads 57.6% in the CI floorplan check,
which prints it as the listed miss.

Three mutants survived the slice sign-off runs that are new with the deeper
queue, or newly drawn: the ninth bit of a write buffer entry's release mark
stuck at 0 (``rob_slice_order_queue.v:114``, both revisions), and, in the
top's run, bit 0 of entry 31's position constant in the release queue's
distance (``rob_slice_job_queue.v:66``). Neither is caught by a case of the
bench or argued equivalent yet; both are listed in the mutant record.

Rev A's top on the new slice (run 65)
-------------------------------------

The top's netlist did not change with the new slice views, so every stage
of rev A's top up to the route repair was kept from run 61 and only its
final stage ran again, merging run 63's GDS. Its sign-off run
(``signoff run signoff/rob_top.toml -D variant=a -j 6 --record``, stopped
after 26 groups had finished, before DRC) failed three groups:

- slack: hold at FF -22.6 ps, ``u_ring_node.ring_out_data[28]`` to
  ``u_slice0/ring_in_data[28]``, 12 of 21,866 endpoints, 114.6 ps in all
  (run 61 on slice run 51's views: -5.9 ps, one endpoint);
- electrical: the same pin over the slew limit as before,
  ``place10854/A`` at 328.7 ps against 320 ps at SS;
- macros: the slice LEF differs from the LEF that the layout was made with
  in 10 items, the obstructions on the Vt layers, on M1 and five more.

The last one names the cause of the first: the top's stages were keyed on
its netlist, which the slice's views do not change, so the flow kept a top
laid out on run 51's abstract. The top's floorplan is now keyed on the
slice's views as well (commit ``1291191``), so rev A's top starts again from
its floorplan, on run 63's views: run 67 ran it again from its floorplan
through its global route with the flow's repair (6 threads, about 45
minutes; setup +21.9 ps at SS on the global routes, hold left to the route
stage's ECO rounds). Its route stage has not started.

Rev B's top (run 66)
--------------------

Rev B's top was laid out again from its floorplan on run 64's views, with the
VSS strap of rev A's grid in the channel between ``u_slice2`` and
``u_slice3`` (``top_pdn_b_channel.tcl``; Top floorplan comparison: Rev B's
channel strap), through its global route with the repair and balance steps (setup +9.9 ps at SS on the global routes, hold left to the ECO rounds of the route stage)
(6 threads, 1 h 6 min from synthesis on). Its detailed route has not started.

ECO on the routed database, trials
----------------------------------

Two scratch trials on run 61's routed database (old slice views) tried
mending its last misses with only the touched nets routed again. The round
found 12 hold endpoints under +10 ps and 17 nets over 280 ps, and put in 13
BUFx2 and 17 BUFx6f repeaters (59 nets touched). For the detailed router,
every other net was made special with its wires as fixed special wires, its
own wires detached and kept:

- Holding every other net's whole wiring (45,876 nets, 1,126,303 shapes):
  39 markers after the first pass (35 min at two threads beside the slice
  routes), 6 M2 shorts from the fifth pass on that 6 more passes did not
  clear; the session was then killed by the out-of-memory handler at 10 GB.
- Also routing again every net with an M1 or M2 wire over a new cell (318
  nets more) and holding only the shapes within 10 um of the edits (641,343
  shapes): 1,833 markers after the first pass; stopped.

Neither converged, so no such stage is in the flow; the scripts are kept
outside the tree. The next trial should read the six shorts of the first
variant from the router's report.
