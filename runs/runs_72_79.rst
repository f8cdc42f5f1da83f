Runs 72 to 79
=============

These runs lay out both slices again for the slice's utilisation
(specification, Utilisation) on the RTL of commit ``c8ebc2f`` (the
detached queue of 32 segments), which later commits up to this record's
leave unchanged. Utilisation is read with ``scripts/check_utilisation.tcl``
(``make check-utilisation`` on the final database): cell area over the
14,662 um2 of core less 4,928 um2 of macros and halos, against the band of
49% to 53%.

Run 72: rev A's slice, the flow of ``d45ee0c``
------------------------------------------------

Synthesis through global route at eight threads, as run 68: 1,520 hold
buffers at the clock tree and 88 more on the global routes, 464,333 um of
global routes, no overflow. It was stopped at the start of its detailed
route, since the clock gates of synthesis (below) replace its netlist.

Utilisation trials
------------------

The kit has no flop with an enable, so each register bit with a load enable
carries a hold multiplexer, and the slice holds about 12,000 flops: 11,985
``DFFHQNx1`` at 0.2916 um2 (3,490 um2) before the scan swap to
``SDFHx1`` (0.3645 um2), about half the cell area. Three changes to the
flow were tried on rev A from synthesis to the clock tree, in copies of the
build folder (chip area at synthesis includes the 3,852.6 um2 of the eight SRAMs):

========================================= ============ ====== ======== =============
trial                                     synthesis    placed after    hold buffers
                                          chip area           the tree at the tree
========================================= ============ ====== ======== =============
flow of ``d45ee0c`` (run 72)              11,788.6 um2 59.73% 62.05%   1,520
clock gates, enables of 4 bits or more    11,097.7 um2 --     --       --
clock gates, enables of 8 bits or more    11,109.9 um2 55.40% 59.73%   4,369
clock gates (8 bits), ABC mapped for area 10,960.7 um2 54.65% 58.86%   2,891
no ABC buffers (``REMOVE_ABC_BUFFERS``)   11,788.6 um2 59.73% 61.97%   1,320
========================================= ============ ====== ======== =============

Setup held at the tree in each (+29.7 ps with clock gates, +22.0 ps with
area mapping, against the repair margin of 20 ps). The clock gates of
4 bits gave 12 um2 less than those of 8 bits at synthesis, and were not
carried further. Removing ABC's buffers gained nothing after the tree.

Clock gates of 8 bits were adopted (commit ``62f4f47``, with area
mapping). Area mapping was then dropped again (commit ``6f7aa12``): with it
the slice's units, each mapped on its own by ``make unit-cells``, came to
57,864 cells against 50,876 flat (+13.7%), beyond the check's bound of 10%
(it had read +6.2% on the flow of ``d45ee0c``), so its unit table no
longer read against the layout.

Runs 73 and 74: both slices on ``62f4f47``
--------------------------------------------

Rev A (run 73, eight threads) reached its detailed route (2,891 hold
buffers and setup +22.0 ps at the tree, 474,136 um of global routes), and
rev B (run 74, six threads; 12,174.2 um2 chip area at synthesis, 13,838
flops) its global route, when the session that ran them ended, which
ended both. Neither is carried further, since ``6f7aa12`` changes their
netlists.

Run 75: rev A's slice on ``6f7aa12``
--------------------------------------

``make -f mk/flow.mk flow-final LEVEL=rob_slice ROB_VARIANT=a
FLOW_THREADS=8``, synthesis to GDS. Synthesis gives 51,629 cells
(11,109.9 um2 chip area). Utilisation reads 55.40% placed, 59.73% after
the tree (4,369 hold buffers) and 59.82% on the global routes (166 more
hold buffers, 452,375 um of global routes, no overflow).

The hold buffers (``BUFx2``) on the global routes are 4,535 cells of
330.6 um2, 2.25 points of utilisation, against 1,608 in run 72. Their
chains end on 719 scan inputs, 235 data inputs and 1,468 inputs of logic
in front of data inputs (566 of them the inverters in front of the
``QN``-only flops). The gates put most registers on branches of their own (236 gates over 9,743
of the ``clk`` registers). On the global routes the gated registers'
clocks arrive ahead of the other 1,616 ``clk`` sinks, the free registers
and the gates themselves (mean 219.5 against 245.3 ps at FF, 394.0 against
436.4 ps at SS). A trial from run 75's placement
put clock buffers (``BUFx4``, 20.7 ps each on the mean of the corners)
ahead of every gate whose registers stood more than 0.6 of a buffer ahead
of the free registers, in rounds: 358 buffers brought the gates from -65.4
to -10.8 ps of the free registers' mean to -12.4 to +6.6 ps, and the
tree's hold repair then took 3,972 hold buffers against 4,369, at 59.78%
after the tree against 59.73%. The skew between branches is therefore not
what takes most of the hold buffers. The reading that remains, not traced
path by path, is that the hold multiplexers that the gates replace also
delayed every short path into an enabled register. The trial was not
adopted.

Run 75 reached the second pass of its detailed route (20,618 violations
after the first, 2,703 after the second) when the session that ran it
ended, which ended it. Run 77 repeats it.

Run 76: rev B's slice on ``6f7aa12``
--------------------------------------

``make -f mk/flow.mk flow-final LEVEL=rob_slice ROB_VARIANT=b
FLOW_THREADS=6``, beside run 75, with the out-of-memory score of its
process raised so that a kill would take it first. Synthesis gives 58,361
cells (12,167.0 um2 chip area).

Run 76 was in the first pass of its detailed route (27,441 violations after
it, 19.3 GB resident) when the same session end ended it. Run 78 repeats it.


Runs 77 and 78: both slices on ``6f7aa12`` again
--------------------------------------------------

The machine was replaced after runs 75 and 76, so the build folder began
empty. Both slices were laid out again from synthesis on the tree of commit
``56092e7`` (whose RTL and flow are those of ``6f7aa12``), rev A at eight
threads and rev B at six, side by side, rev B's process again with the
raised out-of-memory score.

Run 77: rev A's slice
~~~~~~~~~~~~~~~~~~~~~

``make -f mk/flow.mk flow-final LEVEL=rob_slice ROB_VARIANT=a
FLOW_THREADS=8``, synthesis to GDS. Every stage through the global route
repeated run 75's figures (51,629 cells, 4,369 and 166 hold buffers,
452,375 um of global routes, no overflow). The detailed route took 4 h 4
min (26 passes numbered 0 to 29: 13,494 markers after the first, 1,352
after the third, 4 to 12 from the fifth to iteration 15, 2 from iteration
16, none after iteration 29), with a peak of 22.7 GB resident, beside run
78 for its first 3 h 25 min.

``make check-utilisation`` on the final database reads 59.82% (8,770 um2
of cells over 14,662 um2 of core less macros and halos) and fails against
the band of 49% to 53%: the listed miss of rev A's slice utilisation, 2.28
points below run 68's 62.10%. ``make check-vt LEVEL=rob_slice`` reads 4.78%
SLVT (2,697 of 56,466 cells) and passes. The views were written (``make
-f mk/flow.mk flow-abstract``, one session a corner), and ``make
check-floorplan-revisions REVISION_LEVELS=rob_slice`` with rev B's
global-route database of run 78 in place of its final one reads the die,
369 pins and 8 macros identical. ``make check-variant-a`` finds variant
a's slice and top netlists identical to those of ``6f7aa12``.

``signoff run signoff/rob_slice.toml -D variant=a -j 6 --record`` reads
SIGNOFF FAIL: 27 checks pass and the RTL comparison fails. Its figures are
in ``runs/signoff.csv``:

============================= ============ ====================
figure                        run 68       run 77
============================= ============ ====================
cells at synthesis            58,470       51,621
cell area (sign-off)          9,029 um2    8,694 um2
setup at SS                   +43.6 ps     +15.1 ps
hold, worst corner            +11.5 ps     +3.3 ps
static IR drop                0.95%        0.95% (VSS, 6.64 mV)
port-register skew, SS        --           41.5 ps
power                         69.0 mW      64.1 mW
coverage, lines / branches    99.8 / 99.3% 99.8 / 99.3%
mutants caught, all / control 93.3 / 100%  93.3 / 100%
============================= ============ ====================

The RTL comparison reads: 514 of 11,901 registers' next states differ from
the RTL (the four banks' ``forward_select``, ``u_pool.free_onehot`` and 509
more), 32 of 884 macro inputs differ (the context table's register-file
read addresses among them), while every register's clock, edge, reset and
set are proved equal. 166 registers of the RTL have no partner in the
netlist (``u_back.spill_segment[4:0]`` and 161 more) and 92 registers of
the netlist have none in the RTL (unnamed ones such as ``_88619_``, and
``forward_select[0]`` of bank 0). Registers without a partner leave the
logic they feed unproved, so the differing next states may follow from the
unmatched registers rather than from a functional difference; this was not
traced. The comparison of the final with the synthesised netlist proves all
11,985 registers equal, and the 24 gate-level runs and the bench pass. Run
68, on the same RTL synthesised without the clock gates, passed this
check, so the clock-gate synthesis of ``62f4f47`` and ``6f7aa12`` is where
the cause lies. The two surviving mutants are run 68's (sign-off mutants 19
and 30).

Run 78: rev B's slice
~~~~~~~~~~~~~~~~~~~~~

``make -f mk/flow.mk flow-final LEVEL=rob_slice ROB_VARIANT=b
FLOW_THREADS=6``. Synthesis gives 58,361 cells (12,166.95 um2 chip area),
as in run 76. The tree took 3,502 hold buffers and the global routes 527
more, with 523,852 um of global routes and no overflow (33.90% of the
routing resources used). Its detailed route took 1 h 18 min for its first
pass (18,764 markers after it) and 1 h 38 min for 80% of its second (8,514
markers), at 20.5 GB resident. At that pace its third pass would have
ended about two hours later, after the point by which this record's work
had to stop, and the router keeps nothing of a pass that has not ended, so
it was stopped there, with its global-route database kept. Rev B's slice
has no routed database on the current RTL; its detailed route needs the
machine for about four hours at six threads.

Run 79: rev A's top on run 77's views
-------------------------------------

``make -f mk/flow.mk flow-grt LEVEL=rob_top ROB_VARIANT=a
FLOW_THREADS=8``, from synthesis on run 77's views, beside run 77's
sign-off run. The top synthesises to 35,154 cells, as on run 68's views.
The clock tree took 4,556 hold buffers. On the global routes, after the
stage's repair: setup +21.2 ps at SS with no failing endpoint (run 71:
+20.0 ps), hold -38.3 ps, worst over the corners (run 71: -65.3 ps), left
to the route stage's ECO rounds, 790,490 um of global routes and no
overflow (19.57% of the routing resources used). The route stage, routed
ECO, final stage and sign-off run have not run.
