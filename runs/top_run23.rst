Top runs 21 to 23
=================

Run 23 rebuilds ``rob_top`` from synthesis on the frozen views of slice
run 20, with the rev A top RTL fixes and the flow changes below. Runs 21 and
22 are experiments on slice run 19's views, built in scratch folders from the
same netlist, and judged at the tree step and global route. Figures are the
flow's own on estimated wires unless a line says otherwise.

RTL changes
-----------

Each change has its reason in run 18's sign-off reports.

* ``rob_top_skid`` gains ``BYPASS``. The spill root's two stages
  (``u_spill_packer.u_west`` and ``u_east``) are now full register stages.
  In run 18 a half merge's record passed through the empty stage, the root
  arbiter and the store's clock-gate enables in one cycle, across the stem
  (worst -104.3 ps at SS, 931 endpoints). The spill path has no latency
  target.
* ``bursts_outstanding`` leaves from a ``clk`` register of its own ahead of
  the ring-side status synchroniser. Run 18 fed the synchroniser's first stage
  from an OR of four ``clk`` registers (crossings report).
* The write port's spare register loads on every accepted word, since
  ``up_ready`` is low while it is full. ``axi_wready`` then steers only the
  output register (run 18: ``axi_wready`` to ``u_write_port``, -72 ps).

After these, the worst 50 paths at placement (run 21, ideal clocks) are
``axi_wready`` into the write port (+106 ps) and one release half merge
(``u_release_west`` buffer count to ``out_data``, +107 ps). The release path
crosses half of the spine from a slice's buffer to the merge in one cycle,
with the round-robin pick on the way; it keeps its structure because the
release latency target (12 cycles, measured 11) leaves one cycle, and it met
timing after the tree in every run since (below).

Clock groups on the trunk
-------------------------

Run 18 hung the slices on a trunk whose root and the top's tree shared only
the ``clk`` port, so a path between a slice and the top had no clock
reconvergence credit, and the top's tree was held back by a chain of BUFx4
stages at its root to meet the slices' registers. The top's sinks are now
split into a west, a centre and an east group, each on a root buffer, and
the builder makes a tree below each. After the tree the west and east roots
hang on the trunk's half branches and the centre root on the trunk's root;
every group and slice is then delayed to the latest of them (mean of SS and
FF). Both columns are from the same placed database (run 21's), on slice run
19's views, after the tree step's repair.

=========================================== ============== ==============
figure                                      run 21, one    run 22, three
                                            tree           groups
=========================================== ============== ==============
setup, SS                                   -6.3 ps        +30.6 ps
hold, FF                                    +10.2 ps       +10.2 ps
hold buffers                                7,136          4,822
reconvergence credit, slice to top, clk     0.0 / 0.0 ps   18.3 / 30.1 ps
(FF / SS, worst hold path)
reconvergence credit, top to slice, clk     0.0 ps         5.0 ps
(FF, worst hold path)
port registers from the mean, clk, SS / FF  45.3 / 28.5 ps 28.2 / 13.6 ps
delay buffers in the clock                  6 + 2          21
=========================================== ============== ==============

Run 18's routed database, timed the same way with its own SPEF, had no
credit on any ``clk`` path between a slice and the top, and 4.4 ps on the
worst ``ring_clk`` hold path into ``u_slice0``. Run 23 keeps the groups.
The ``ring_clk`` taps were not changed: at the tree step of run 23,
``u_slice0``'s ring registers stand +3.5 ps (SS) and +50.9 ps (FF) from the
top's ring registers, since the taps' long wires weigh more at FF.

Other flow changes
------------------

* Design repair follows the tree step's re-stitch of the scan chains, so no
  shift net is left unbuffered (run 18: 220 pins over 320 ps, worst 3.67 ns).
* The tree builder buffers its long wires every 60 um (``CTS_BUF_DISTANCE``).
* Slew and capacitance keep a margin of 10% at the top's repairs.
* The centre straps over each slice are four 0.544 um M7 straps (two a net)
  in place of two 1.088 um ones, and keep 1 um from the slice's clock pins
  (run 18: 16 M7 width markers and 3 bent M7 wires at the clk pins, and the
  V6 spacing markers beside them).
* Design and setup repair run on the global routes (``top_grt_repair.tcl``).
  The flow's own repair after global routing was tried in run 21: its hold
  pass placed 20 buffers in 35 minutes of 2,207 endpoints, since it legalises
  after every few buffers, and the run was stopped.

Repair on extracted wires
-------------------------

An ECO round on the routed database was tried four times on run 18's
database in a scratch folder. The extraction and the two SPEF readings
matched sign-off (setup -104.3 ps, hold -65.3 ps against -104.3 and -70.7).

1. ``repair_timing`` with the incremental global route opened: RSZ-0074, the
   global routes kept in the database no longer reach every pin of the
   routed nets.
2. The repair before the incremental route: a crash in
   ``GlobalRouter::addDirtyNet`` on the first pin swap.
3. Global routes made afresh first: setup by sizing ran (175 cells), and the
   hold pass legalised after every buffer, about two minutes a buffer.
4. Global routes dropped from the nets, placement estimates under the SPEF:
   a crash in ``GlobalRouter::addDirtyNet`` on the first cell swap, and the
   hold pass again legalising after every buffer.

The stage after routing (``route_timing.tcl``) therefore only extracts and
times the routed top at both corners, and the top's hold rests on the tree
step. A scripted repair by ``insert_buffer`` on the endpoints that sign-off
lists, followed by detailed routing of the changed nets, is the next step.

Run 23
------

Run 23 keeps the same synthesised netlist as the RTL at commit ``c0e9e05``
(compared without source attributes). The tree step read setup +23.6 ps and
hold +7.5 ps with 4,679 hold buffers; global routing had no overflow and read
setup +21.6 ps and hold -32.3 ps after the repair on its routes; detailed
routing at eight threads took 3 h 08 and ended with no violation. The routed
timing stage read setup -29.7 ps and hold -25.9 ps on its own extraction.

Sign-off of run 23, against run 18's:

=========================================== ============== ==============
figure                                      run 18         run 23
=========================================== ============== ==============
setup, func, SS                             -104.3 ps,     -0.1 ps,
                                            931 endpoints  1 endpoint
hold, FF                                    -70.7 ps,      -25.9 ps,
                                            295 endpoints  26 endpoints
slew over 320 ps                            220 pins,      42 pins,
                                            worst 3.67 ns  worst 410 ps
clock-pin slew, TT (60 ps)                  212 ps,        137.9 ps,
                                            270 pins       75 pins
port-register skew, clk (55 ps)             104.2 ps       40.0 ps
crossings                                   1 unlisted     pass
DRC markers (sign-off deck)                 85             0
static IR drop (1.5%)                       1.03%          1.63%
=========================================== ============== ==============

The sign-off run reads SIGNOFF FAIL: ``ir`` fails, and ``slack``,
``electrical`` and ``clocks`` stand open under their pending rows. The one
unlisted crossing of the first reading, ``bursts_outstanding`` into the
status synchroniser, now leaves from a register of its own and is listed
with the other status synchroniser; ``signoff --only crossings`` then passes.
The run was made with ``--record``.

The hold misses are scan-in pins of ``u_spill_west.g_buffer[3]`` and release
and AXI output holds, the slew misses scan-in pins of ``u_spill_east``'s
buffers, and the worst clock pins sit on the credit registers of the merge
buffers behind the builder's leaf buffers. The drop is highest at the
middle of the slices, where the centre straps were redrawn for the width
rule; its cause is not traced yet. Each slice instance draws 68.2 mW in the
analysis, slice run 20's own sign-off figure, and the feed points are those
of the routed grid (``make flow-top-power-sources`` on run 23) in the whole
run.

Flat timing (``make flat-timing``, both netlists with the sign-off runs' SPEF
at each corner) reads:

====== ====== ============ ============ ====================================
mode   corner setup        hold         worst inside a slice (setup / hold)
====== ====== ============ ============ ====================================
func   SS     -40.6 ps     -24.3 ps     -40.6 / +38.6 ps
func   FF     +118.6 ps    -25.9 ps     +274.0 / -7.5 ps
shift  SS     +3,875.6 ps  -10.0 ps     +4,561.8 / +38.6 ps
shift  FF     +4,278.0 ps  -7.5 ps      +4,727.0 / -7.5 ps
====== ====== ============ ============ ====================================

The setup miss inside a slice at SS (-40.6 ps, where the slice's own sign-off
reads +31.7 ps) and the hold inside a slice at FF (-7.5 ps against +2.6 ps)
are not traced yet.
