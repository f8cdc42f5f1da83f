Top clock tree
==============

Runs 15 to 18 rebuild the top's ``clk`` tree on the placement of run 14 (the
slices stepped onto the strip's track grid), with the slice views written
from the routed slice of run 12. Figures are the flow's own, on placement
parasitics, unless a line says otherwise. Runs 15 to 17 estimated the clock
wires with the platform's value (see below), run 18 with M5.

Cause
-----

In run 14 the builder put the eight slices' ``clk`` pins and the 112 entry
clock gates on one macro tree (``CTS-0011 Clock net "clk" for macros has 120
sinks``) and delayed the free registers by about 300 ps behind the gated
entries to balance the slices' own insertion delay. Hold repair ran out of
buffers on the scan hops between the two groups.

Slice trunk
-----------

The slices' ``clk`` pins are now taken off the net before the tree and fed
after it from a trunk of their own (``top_clock_trunk.tcl``), so the builder
sees only the top's registers and clock gates. The top's tree is then held
back by BUFx4 stages at its root until the slices' registers (pin plus the
midpoint of the slice's tree from its Liberty view) meet the mean of the
top's registers.

* Run 15 fed the slices from one chain of buffers along each half of the
  spine, with delay buffers ahead of the inner slices. The slices' registers
  stood between -7.7 and +23.0 ps of the top's mean at SS, and between -27.2
  and +16.6 ps at FF: the outer slices see mostly wire, whose delay changes
  less between corners than the delay buffers of the inner slices.
* Runs 16 and 18 feed them from a binary tree along the spine (root at the foot of
  the stem, a branch to the middle of each half and of each pair of slices,
  a tap under each slice's pin), so all eight see the same buffers and
  nearly the same wires. The top's tree is held back by seven stages, and
  the slices are balanced on the mean of the two corners. Run 18:

  ::

      [INFO FLW-0972] u_slice0: 1 delay buffers, slice registers +1.9 ps slow, +12.8 ps fast against the top's mean.
      [INFO FLW-0972] u_slice7: 1 delay buffers, slice registers -1.2 ps slow, +10.3 ps fast against the top's mean.

Scan segments by leaf
---------------------

The top's chain segments are stitched again in the tree step, leaf by leaf
of the tree (``FLW-0933 Scan segments stitched again by clock leaf, 17
buffers removed``), as the slice does, so that most shift hops stay inside
one leaf.

Wire estimate
-------------

Run 16's flow and a scratch session of one corner disagreed by 60 ps on the
same hold path, since the flow put ``u_slice2/clk`` at 290.7 ps (FF) and the
scratch session at 201.3 ps. This flow reads its wire estimates from
``LAYER_PARASITICS_FILE``, never from ``SET_RC_TCL``, so every stage of every
earlier run kept the platform's clock wire of 51 ohm/um instead of the M5
value that the project's wire script sets. The trunk's 90 um segments took
74.4 ps at FF instead of 44.8 ps. The top now names the script as
``LAYER_PARASITICS_FILE`` from the tree on (run 18). The slice's runs up to
12 were made with the platform's value, and its sign-off figures, which rest
on extracted parasitics, are unaffected.

Hold
----

================================ ============= ============= =============
figure                           run 15        run 16        run 18
================================ ============= ============= =============
clock wire estimate              platform      platform      M5
hold endpoints before repair     14,070        9,295         7,767
hold repair ends                 -235.6 ps     -215.6 ps     +15.0 ps
hold buffers in the database     not counted   11,767        4,738
scratch STA at FF: worst         -187.2 ps     -177.1 ps     +14.1 ps
scratch STA at FF: violations    1,894         3,515         0
================================ ============= ============= =============

The scratch STA reads the tree database at FF alone, with the flow SDC
and placement parasitics estimated on M5. In runs 15 and 16 the repair
worked against the wrong clock arrivals at both corners and ended on
``RSZ-0064 Unable to repair all hold checks within margin``. In run 18 the
repair closes hold at its 15 ps margin and setup at its 20 ps margin.

The top's registers still arrive over a wide spread. The credit register of
the east spill buffer of slice 7 is clocked through three long-wire buffers,
and the builder keeps the clock gates apart from the registers near the
root, so the 5% derate acts on nearly the whole path of every gated-to-free
pair.

The port registers of ``clk`` stand up to 91.6 ps (SS) and 69.8 ps (FF) from
the mean arrival against the 55 ps of the specification (``make clock-ports
LEVEL=rob_top`` on run 18's tree database). The furthest are the arrival
port's slice registers (765.1 ps at SS against a mean of 673.5 ps).

Routing
-------

Run 18's global route had no overflow (819,261 um, M2 30%, M4 34%, M6 32%,
M7 0.4%). Detailed routing at eight threads took 7,502 s and ended clean:
27,748 violations after the first pass, 5,023, 3,763, 189 and 16 after the
next four, and 0 after 23 passes. The repair after global routing was
skipped (see below). Fill and GDS followed, with the slice's GDS of run 12
merged.

Sign-off of run 18
------------------

The sign-off run reads the slice from run 12's views and GDS. The misses
that are not bookkeeping:

* Setup, func at SS: -104.3 ps, 931 of 21,820 endpoints, -24.0 ns in all,
  worst from ``u_spill_packer.u_west.in_ready`` to the east packer's entries
  across the stem. The output ``axi_awaddr[27]`` misses by 2.7 ps. The flow
  estimated this stage with placement parasitics only, since its repair
  after global routing was skipped.
* Hold at FF: -70.7 ps on 295 endpoints, worst from the top's ring node
  into ``u_slice0/ring_in_data[20]``.
* Slew: 220 pins over 320 ps at SS, worst 3.67 ns on the SI pin of
  ``u_ring_node.u_crossing.image_ring[61]``. The tree step stitches the
  chains again but runs no design repair after it, so new long shift nets
  stay unbuffered.
* Clock: port registers up to 104.2 ps from the mean arrival at SS (55 ps
  allowed); 270 register clock pins over 60 ps of slew at TT, worst 212 ps at
  ``u_spill_west.g_buffer[0].u_buffer.credit``, one of the registers behind
  long-wire buffers.
* Crossings: the AXI master's outstanding count reaches the ring-side status
  synchroniser through an OR of its four bits.
* DRC (407 of 2,033 windows): 3 bent M7 wires at the slices' south edges by
  their clk pins, 16 M7 shapes over 640 nm wide at the centre pairs, and 66
  V6 spacing markers near (197, 27) um.

Every other check of the run passed, LVS and the gate-level bench among
them, apart from the stale rows of the pending list. The run read the feed
points of the floorplan's grid, which no longer meet the routed M7 straps
(``power.sources: ['M7', 395.92, 22.54] lies on no wire of VDD``). With
feed points written from the routed grid (``make flow-top-power-sources``),
a run of the ``ir`` check alone passes at 1.03% (7.21 mV, VDD, at
``u_slice5``) and 0.85% on VSS, against 1.5%.

Flat timing (``make flat-timing``, run 18 with slice run 12) misses in every
run: setup -114.8 ps at SS, hold -55.6 ps at SS and -65.6 ps at FF in func,
-60.9 and -65.6 ps in shift. The worst hold paths run from the top's ring
node into ``u_slice0``'s (ring_clk) and into the top's release and spill
entries (clk). The port-register script on the routed database reads 104.2
ps (SS) and 80.0 ps (FF) from the mean, as sign-off does.

Rejected: no insertion delay
----------------------------

Run 17 (scratch folder, platform wire estimate) built the tree with ``-no_insertion_delay``. The
builder then made one tree of 2,394 sinks, gates and registers together,
but the ring clock's taps were no longer balanced against the ring
registers: hold repair inserted 8,467 buffers and stopped at -789.9 ps on
``u_slice0/scan_in[4]``, and setup missed by 26.4 ps on 19 endpoints.

Tool traps met
--------------

* ``global_connect`` skips cells marked dont_touch (``ODB-0383``), so the
  trunk cells are joined to the supplies before they are marked.
* ``global_connect`` after the last parasitic estimate stops the repair
  with ``EST-0104 inconsistent parasitics state``. The trunk script estimates
  again after it.
* A net named like its own cell (as first written for the trunk buffers)
  makes the written netlist unreadable: ``ERROR: Cannot add cell
  `\clk_tree_delay_0' because a signal with the same name was already
  created``. The trunk's nets now end in ``_out``.

Next
----

* The port registers' spread must come under 55 ps.
* Keep the gated entries and their free neighbours on common branches deep
  into the tree, and re-hang the registers that the builder leaves behind
  long-wire buffers, to spend fewer hold buffers.
* Name the wire script as ``LAYER_PARASITICS_FILE`` for the slice too, at its
  next run.
