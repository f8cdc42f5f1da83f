Cells by unit
=============

The trial synthesis left both levels at about twice the first estimates of
23,000 cells a slice and 16,000 at the top, and gave no breakdown. We
synthesised each level again with every unit kept as a module of its own, to
see where the cells are, what each unit needs and which cells serve no
function. The RTL is that of commit 949e81e (rev A, variant a), which holds
the spill root's full register stages and the registered outstanding-burst
flag, so the top counts 34,733 cells flat against run 18's 34,610.

Synthesis
---------

Both runs of each level are the flow's own synthesis (OpenROAD-flow-scripts,
``do-yosys-canonicalize do-yosys``) on this machine's Yosys 0.69 with one
thread, with every setting of ``flow/asap7.mk`` and the level's
``config.mk``:

================================ ============================================
setting                          value
================================ ============================================
libraries                        ASAP7 SS (``CORNER = WC``), LVT and SLVT
``ABC_CLOCK_PERIOD_IN_PS``       1100
``SYNTH_ARGS``                   ``-noabc -nofsm`` (slice), ``-noabc`` (top)
``DONT_USE_CELLS``               ``*x1p*`` ``*xp*`` ``SDF*`` ``ICG*``
                                 ``DFFHQx4*``, RVT
``SYNTH_MEMORY_MAX_BITS``        16384
top's slice                      the views of slice run 19, as a block
================================ ============================================

The flat run is the flow's synthesis unchanged. The unit run adds only
``SYNTH_CANONICALIZE_TCL = scripts/unit_hierarchy.tcl``, which marks the unit
modules ``keep_hierarchy`` before the flow flattens, so every module below a
unit is merged into it and the flow's settings apply as they are. The release
and spill merges, and the two output stages of the slice, are each one module
with two parameter sets, so the script renames them by instance first.

``make unit-cells`` runs all four syntheses in ``build/size`` (variant b with
``ROB_VARIANT=b``, see Rev B) and prints the
tables below (here for the RTL of commit 949e81e) with
``scripts/unit_cells.py``, which reads the unit run's stat report, counts every module into its unit and checks the sum against the
report's total and the flat run. ``make unit-cells-broken`` feeds it a missing
report, a report with a line in another Yosys format and a flat report, and
each must fail::

    FAIL unit_cells rob_slice: cannot read .../broken/missing.txt: No such file or directory
    FAIL unit_cells rob_slice: .../broken/other_format.txt:24: unparsed line: Number of cells: 2564
    FAIL unit_cells rob_slice: .../flat/reports/asap7/rob_slice/base/synth_stat.txt: no design
      hierarchy section, so the report is not hierarchical
    unit_cells rejected every broken report, as it must

The units read above the flat count, since each unit is mapped by ABC on its
own and nothing is shared across a unit's ports:

========= ========== ========== ======== ==============================
level     flat       units      gap      every module kept
========= ========== ========== ======== ==============================
rob_slice 50,159     53,670     +7.0%    58,320 (+16.3%)
rob_top   34,733     36,187     +4.2%    38,292 (+10.2%)
========= ========== ========== ======== ==============================

Keeping every module (``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``)
put a boundary at each clock gate, queue and decoder and read 16% high, so we
kept the units only. The slice still reads 7.0% high, which is more than the
few percent aimed for. Merging units into their parent moved the slice's
total by 877 cells at most, in both directions (the back end's six units:
52,793; pool and timer: 52,925; front-end counters: 53,568; ring node:
53,836), so no one boundary holds the gap. It is spread over the units, and
each unit's figure carries about that uncertainty. The level totals in the
specification are therefore the flat counts. The flat slice holds 8 SRAMs and
the flat top 8 slice blocks, one cell each.

rob_slice
---------

================================ = ====== ====== =========== ====== ====== ======= ===========================================
unit                             n flops  logic  clock gates macros total  planned reason
================================ = ====== ====== =========== ====== ====== ======= ===========================================
slice ports and wiring           1 2      58     0           0      60     60      buffers between units
input FIFO                       1 604    2,364  0           0      2,968  2,970   8 x 65 bits, one entry a credit
command queue, S1 select         1 150    745    0           0      895    900     4 clears x 33 bits, depth not derived
context table, S2, S3            1 312    1,462  0           4      1,778  1,780   4 register files, 3 bypassed contexts
classify, S4 loop                1 170    2,248  0           0      2,418  2,420   offset compares, head advance, job register
segment pool                     1 1,406  6,237  0           0      7,643  7,640   48 x 27 bits, free list, bitmap read
timer wheel, low water           1 348    3,289  0           0      3,637  3,640   48 expiry compares, three 48-way picks
front-end counters               1 192    897    0           0      1,089  1,090   six 32-bit counters
back-end counters                1 320    1,577  0           0      1,897  1,900   ten 32-bit counters
job order, detach queue          1 440    1,840  16          0      2,296  2,300   16 x 22 bits, waiting room not derived
release engine                   1 687    1,869  8           0      2,564  2,560   9 jobs x 75 bits
spill engine                     1 671    2,302  8           0      2,981  2,980   9 jobs x 69 bits, PSN-order mask
bank scheduler, descriptor banks 1 3,278  12,918 32          4      16,232 16,230  4 x 8 writes x 87 bits, forwarding
release output                   1 207    889    0           0      1,096  1,100   S6, S7, port register, SEC-DED decode
spill output                     1 215    851    0           0      1,066  1,070   S6, S7, port register, SEC-DED decode
ring node, crossings             1 1,099  3,951  0           0      5,050  5,050   391-bit snapshot in both clocks
-------------------------------- - ------ ------ ----------- ------ ------ ------- -------------------------------------------
total                              10,101 43,497 64          8      53,670 53,690
================================ = ====== ====== =========== ====== ====== ======= ===========================================

rob_top
-------

========================= = ====== ====== =========== ====== ====== ======= =========================================
unit                      n flops  logic  clock gates macros total  planned reason
========================= = ====== ====== =========== ====== ====== ======= =========================================
top wiring, 8 slices      1 0      66     0           8      74     70      buffers, the slices as blocks
reset synchronisers       2 10     64     0           0      74     70      2 synchronisers, pipelined copies
arrival port, credits     1 119    469    0           0      588    590     68-bit port register, 8 credit counters
release merge, two halves 2 4,454  7,564  64          0      12,082 9,440   8 x 8 x 66 bits, 6 a slice needed
release root, port        1 457    2,499  0           0      2,956  2,960   two skid stages, port with spare
spill merge, two halves   2 2,420  5,180  32          0      7,632  7,630   8 x 4 x 69 bits, one entry a credit
spill root, record store  1 1,474  3,446  16          0      4,936  4,940   16 x 72 bits, one burst
AXI4 master, W port       1 632    3,627  0           0      4,259  4,260   289-bit W register with spare
ring head, crossings      1 717    2,577  0           0      3,294  3,290   configuration and counters in both clocks
ring return               1 94     198    0           0      292    290     two 47-bit stages
------------------------- - ------ ------ ----------- ------ ------ ------- -----------------------------------------
total                       10,377 25,690 112         8      36,187 33,540
========================= = ====== ====== =========== ====== ====== ======= =========================================

The reset synchronisers read 74 cells because the unit run merges the nine
pipelined copies of each reset into one, although the RTL keeps them; the flat
run keeps all nine.

The planned column is the specification's figure for each unit (Budgets,
Cells). It is the unit's count as built, except for the release merge, where
the plan holds the 6 entries a slice that the credit loop needs and the RTL
has 8.

Depths
------

Every queue, buffer and counter was checked for a derivation. Those without
one, or with one that the RTL does not follow, are below. The cells that a
smaller depth would save were measured by the flat synthesis of a copy of
commit 949e81e's RTL outside the repository, with only that depth changed,
against the flat count above. Such deltas also move by a few hundred cells
with ABC's mapping.

.. list-table::
   :header-rows: 1
   :widths: 16 8 30 26 20

   * - storage
     - depth
     - derivation
     - needed
     - cells it would save
   * - top release buffer of each slice, and the slice's release credits
     - 8
     - Specification, Release merge: the depth equals the credits, which
       were to exceed a credit round trip then given as 4 to 5 cycles.
     - 6. Counted edge by edge in the RTL, a credit taken at S5 is free again
       6 cycles later (S6, S7, the output register, the top's buffer, which
       can pop it at once, the credit register and the slice's credit
       counter), so 6 credits keep one slice at full rate. The credit FIFO's
       pointers wrap as powers of two, so 6 entries need a pointer that wraps
       at 6, as in the measured copy.
     - 16 entries of 66 bits and 16 clock gates over the strip (1,056 flops):
       30,977 cells flat against 34,733 (3,756), 9,438 against 12,082 in the
       unit run (2,644).
   * - input FIFO of the slice
     - 8
     - Specification, Arrival port and credits: a credit loop of 6 cycles and
       2 entries for the spare latency cycle, if placement puts a register on
       the fan-out.
     - 6 while the fan-out has no register. The RTL has none, and the bench
       reads 11 cycles of latency.
     - 130 flops a slice: 49,525 cells flat against 50,159 (634), 5,100 over
       the strip.
   * - clear queue of the slice
     - 4
     - None. The RTL's comment says that it absorbs clears written while the
       slice stalls on credits.
     - 1 at the default ``EVICT_WAIT`` of 16. While the back end accepts
       jobs, a clear takes S1 within ``EVICT_WAIT`` + 2 cycles, and clears
       reach a slice at least one ring pass apart (11 ``ring_clk`` cycles,
       40 ``clk`` cycles), since software waits for ``STATUS[0]`` between
       them. Above an ``EVICT_WAIT`` of 38 a stream of clears can outgrow any
       depth, and so can a stall, so no depth is safe there.
     - 99 flops a slice: 49,578 cells flat against 50,159 (581).
   * - detach queue
     - 16
     - Specification, Back-end queues: the margin of 4 jobs after
       ``job_accept_ok`` falls. The waiting room of 12 has none.
     - 5 for correct operation (the margin and one waiting segment). The
       waiting room decides how long arrivals go on behind a long read
       backlog, which only the bench's workload can settle.
     - 11 entries of 22 bits and 11 clock gates a slice: 48,849 cells flat
       against 50,159 (1,310).
   * - release and spill job queues
     - 8 + 1
     - Margin of 4 as above. The waiting room of 4 has no derivation.
     - 5 + 1 with the margin and one waiting job. The circular queue needs a
       power of two, so 8 as built.
     - 3 entries of 75 and 69 bits a slice (432 flops) with a queue of
       another kind. Not measured.
   * - write buffers
     - 8 a bank
     - Margin of 4 as above. The specification gives no reason for the other 4.
     - 8. A release run of 15 reads holds every younger write for 15 cycles,
       in which up to 15 holds arrive, spread over the 4 banks by
       ``psn[1:0]``: 4 a bank wait, and 4 more arrive behind the margin.
     - None.
   * - spill merge buffers
     - 4
     - Specification, Spill merge: one entry a spill credit.
     - 4. With the 6-cycle loop, one slice that spills back to back gets 4
       cycles in 6, where the specification gave 80 to 100%.
     - None.

The other depths follow from the specification or the interface:
the record store (16 records, one burst of 8 beats), the AXI4 burst queue
(8 bursts outstanding), the skid and port stages (2 entries each, for a
registered ready), the ring return (two stages), the context bypass (3
results), the read counts (8 bits for 135 reads), the 32-bit counters and the
16-bit tick, 8-bit wait and 4-bit credit counters, each as wide as its
register or range. The pool's 48 segments are the smallest count that the
requirements allow.

The RTL was not changed. Rev B is in the next section.

Current RTL
-----------

``make unit-cells`` on the tree of this section's commit (rev A, variant a),
with one thread each: the RTL of commit ``c8ebc2f`` (the release job queue
and the detached queue of 32) and the slice's synthesis with clock gates on
each load enable of 8 bits or more, ABC mapped for timing (commit
``6f7aa12``). The top read the slice views written from run 77's placed
database. The flat slice gives the count of run 77's synthesis:

========= ========== ========== ========
level     flat       units      gap
========= ========== ========== ========
rob_slice 51,629     54,923     +6.4%
rob_top   35,154     35,984     +2.4%
========= ========== ========== ========

rob_slice, current RTL
~~~~~~~~~~~~~~~~~~~~~~

================================ = ====== ====== =========== ====== ====== ======= ===========================================
unit                             n flops  logic  clock gates macros total  planned reason
================================ = ====== ====== =========== ====== ====== ======= ===========================================
slice ports and wiring           1 2      58     0           0      60     60      buffers between units
input FIFO                       1 604    1,058  9           0      1,671  2,970   8 x 65 bits, one entry a credit
command queue, S1 select         1 150    450    4           0      604    900     4 clears x 33 bits, depth not derived
context table, S2, S3            1 312    841    3           4      1,160  1,780   4 register files, 3 bypassed contexts
classify, S4 loop                1 170    1,963  2           0      2,135  2,420   offset compares, head advance, job register
segment pool                     1 1,406  3,737  96          0      5,239  7,640   48 x 27 bits, free list, bitmap read
timer wheel, low water           1 348    3,364  1           0      3,713  3,640   48 expiry compares, three 48-way picks
front-end counters               1 192    897    0           0      1,089  1,090   six 32-bit counters
back-end counters                1 320    1,532  0           0      1,852  1,900   ten 32-bit counters
job order, detach queue          1 908    3,521  32          0      4,461  2,300   32 x 22 bits, depth derived
release engine                   1 2,493  6,990  34          0      9,517  2,560   32 + 1 jobs x 75 bits
spill engine                     1 671    2,044  10          0      2,725  2,980   8 + 1 jobs x 69 bits, PSN-order mask
bank scheduler, descriptor banks 1 3,022  11,619 40          4      14,685 16,230  4 x 8 writes x 87 bits, forwarding
release output                   1 207    631    2           0      840    1,100   S6, S7, port register, SEC-DED decode
spill output                     1 215    627    2           0      844    1,070   S6, S7, port register, SEC-DED decode
ring node, crossings             1 1,099  3,228  1           0      4,328  5,050   391-bit snapshot in both clocks
-------------------------------- - ------ ------ ----------- ------ ------ ------- -------------------------------------------
total                              12,119 42,560 236         8      54,923 53,690
================================ = ====== ====== =========== ====== ====== ======= ===========================================

rob_top, current RTL
~~~~~~~~~~~~~~~~~~~~

========================= = ====== ====== =========== ====== ====== ======= =========================================
unit                      n flops  logic  clock gates macros total  planned reason
========================= = ====== ====== =========== ====== ====== ======= =========================================
top wiring, 8 slices      1 0      67     0           8      75     70      buffers, the slices as blocks
reset synchronisers       2 10     64     0           0      74     70      2 synchronisers, pipelined copies
arrival port, credits     1 119    469    0           0      588    590     68-bit port register, 8 credit counters
release merge, two halves 2 4,478  7,636  64          0      12,178 9,440   8 x 8 x 66 bits, 6 a slice needed
release root, port        1 460    2,012  0           0      2,472  2,960   two skid stages, port with spare
spill merge, two halves   2 2,422  5,362  32          0      7,816  7,630   8 x 4 x 69 bits, one entry a credit
spill root, record store  1 1,474  3,446  16          0      4,936  4,940   16 x 72 bits, one burst
AXI4 master, W port       1 632    3,627  0           0      4,259  4,260   289-bit W register with spare
ring head, crossings      1 717    2,577  0           0      3,294  3,290   configuration and counters in both clocks
ring return               1 94     198    0           0      292    290     two 47-bit stages
------------------------- - ------ ------ ----------- ------ ------ ------- -----------------------------------------
total                       10,406 25,458 112         8      35,984 33,540
========================= = ====== ====== =========== ====== ====== ======= =========================================

The planned column is the plan, and the reason column gives what sets each
unit's count as built. The clock gates take the hold multiplexer off every
gated register bit, so the units whose registers they gate read below the
949e81e figures above (the pool 5,239 against 7,643, the input FIFO 1,671
against 2,968), while the release engine and the job order and detach
queue hold four times the jobs and twice the detached segments of the plan
(9,517 against 2,560 and 4,461 against 2,300). The top's RTL has changed
since 949e81e (the release merge and its bounds, the gated ring input):
its release root reads 2,472 against 2,956 and its merges within 3% of
their earlier figures. Its slice blocks and SRAMs count one cell each, as
above.

Rev B
-----

Rev B is variant b of both levels, in which ``SACK_EXPORT`` is 1.
``make unit-cells ROB_VARIANT=b`` ran on the RTL of commit e1a1273, with one
thread, in 5 minutes. It runs the same four syntheses in
``build/size/rob_slice-b`` and ``build/size/rob_top-b``, passes
``ROB_VARIANT=b`` to the flow, whose configuration sets the parameter, and
gives the top the views of variant b's slice (run 24), as the top's flow
does. The flat slice count is that of run 24's synthesis:

========= ========== ========== ======== =========================
level     flat       units      gap      size bar
========= ========== ========== ======== =========================
rob_slice 57,163     61,696     +7.9%    69,000 (82.8%)
rob_top   43,896     45,647     +4.0%    48,000 (91.5%)
========= ========== ========== ======== =========================

``unit_cells.py --variant b`` reads the variant that a report was
synthesised from in the ring node's module name, which carries
``SACK_EXPORT``, and fails on a report of the other variant. In variant b,
``make unit-cells-broken ROB_VARIANT=b`` adds a copy of the slice's report
with the ring node set back to 0::

    FAIL unit_cells rob_slice: the report is of variant a, not b
    unit_cells rejected every broken report, as it must

The rev A column below is variant a of the same commit, from
``make unit-cells`` into a scratch folder, so that each difference comes
from ``SACK_EXPORT`` alone. Its flat counts are those above (50,159 and
34,733) and the top's units are unchanged, but the slice's units read 54,311
rather than 53,670. Rev B gave the pool a bitmap output and the timer a tick
output, which variant a leaves open. A kept module still drives its
outputs, so the pool gained 384 inverters and the timer 257 cells, in the
unit run only.

The SACK source and the SACK merge are generate blocks in the level's own
module, not modules, so they count into the level's own unit, as do the
instances in them. ``scripts/unit_hierarchy.tcl`` cannot give them units of
their own, since its renames take a plain instance name and these are named
``g_sack.u_sack_queue`` and alike. Keeping their module types (job queue,
lowest-set picker, skid and port stages) would split rev A's units as well.
They were split by function in a scratch run instead (below). The plan gives
rev B's additions as one figure a level, 4,400 a slice and 1,900 at the top
(Specification, Revisions), and the planned column puts it against the
level's own unit. Units that rev B leaves alone keep rev A's plan.

rob_slice, rev B
~~~~~~~~~~~~~~~~

================================ ====== ====== ====== ======= ==================================================
unit                             rev A  rev B  change planned reason
================================ ====== ====== ====== ======= ==================================================
slice wiring, SACK source        60     6,948  +6,888 4,460   head copies and tick scan, arrival queue, output
                                                              register, counters (split below)
input FIFO                       2,968  2,968  0      2,970
command queue, S1 select         895    899    +4     900     same RTL, mapping
context table, S2, S3            1,778  1,778  0      1,780
classify, S4 loop                2,418  2,472  +54    2,420   same RTL, mapping
segment pool                     8,027  8,027  0      7,640   bitmap output in both variants
timer wheel, low water           3,894  3,778  -116   3,640   same RTL, mapping
front-end counters               1,089  1,089  0      1,090
back-end counters                1,897  1,849  -48    1,900   same RTL, mapping
job order, detach queue          2,296  2,296  0      2,300
release engine                   2,564  2,564  0      2,560
spill engine                     2,981  2,981  0      2,980
bank scheduler, descriptor banks 16,232 16,232 0      16,230
release output                   1,096  1,096  0      1,100
spill output                     1,066  1,066  0      1,070
ring node, crossings             5,050  5,653  +603   5,050   counters: ``SACK_DROPPED`` and ``SACK_MERGED``
                                                              add 64 snapshot bits, held in both clocks (128
                                                              flops), and their read
-------------------------------- ------ ------ ------ ------- --------------------------------------------------
units                            54,311 61,696 +7,385 58,090
flat                             50,159 57,163 +7,004 54,600
================================ ====== ====== ====== ======= ==================================================

The modules marked "same RTL, mapping" are unchanged. ABC maps them
differently in the two runs, within 2% of their area, and their changes sum
to -106.

rob_top, rev B
~~~~~~~~~~~~~~

========================= ====== ====== ====== ======= =================================================
unit                      rev A  rev B  change planned reason
========================= ====== ====== ====== ======= =================================================
top wiring, SACK merge    74     9,296  +9,222 1,970   slice buffers, two half merges, root, port, counter
                                                       (split below)
reset synchronisers       74     74     0      70
arrival port, credits     588    588    0      590
release merge, two halves 12,082 12,082 0      9,440
release root, port        2,956  2,956  0      2,960
spill merge, two halves   7,632  7,632  0      7,630
spill root, record store  4,936  4,933  -3     4,940   same RTL, mapping
AXI4 master, W port       4,259  4,259  0      4,260
ring head, crossings      3,294  3,535  +241   3,290   counter: ``SACK_RECORDS`` adds 32 snapshot bits,
                                                       held in both clocks (64 flops), and its read
ring return               292    292    0      290
------------------------- ------ ------ ------ ------- -------------------------------------------------
units                     36,187 45,647 +9,460 35,440
flat                      34,733 43,896 +9,163 32,900
========================= ====== ====== ====== ======= =================================================

SACK cells by function
~~~~~~~~~~~~~~~~~~~~~~

For this split, variant b was synthesised once more in a scratch folder with a
copy of ``scripts/unit_hierarchy.tcl`` that, after marking the units, cuts the
SACK block of the level's module into modules by source line (Yosys
``submod``) and keeps them like units. The flops agree with the unit run
within one. Each cut adds boundary cells, so the parts add up to 7,897 cells
in the slice against 6,888 in the unit run, and to 9,736 in the top against
9,222. The parts therefore read about 15% high in the slice and 6% at the
top.

.. list-table::
   :header-rows: 1
   :widths: 30 38 8 10 14

   * - function
     - what it holds
     - flops
     - cells
     - area (um2)
   * - slice: tick scan
     - 48 head copies of 24 bits with a clock gate each, 48 marks, two
       48-way round-robin picks, the one-hot read of the marked segment's
       owner, head and bitmap (49 bits) and its bitmap rotation
     - 1,200
     - 5,517
     - 827
   * - slice: arrival records and queue
     - bitmap rotation, push or drop, the 8-entry queue of 48 bits
     - 395
     - 1,400
     - 205
   * - slice: record assembly
     - output register (49 bits) and its select, the credit counter, the
       round-robin pointer
     - 60
     - 241
     - 36
   * - slice: counters
     - ``SACK_DROPPED``, ``SACK_MERGED`` and the sum of merged marks
     - 71
     - 739
     - 89
   * - top: slice buffers
     - 8 buffers of 6 entries of 49 bits, pointers, arrival counts, credits
     - 2,456
     - 7,047
     - 1,149
   * - top: merge
     - two half merges with output registers, two root stages of 2 x 52
       bits, the port stage of 2 x 51 bits
     - 428
     - 2,519
     - 333
   * - top: counter
     - ``SACK_RECORDS``
     - 33
     - 170
     - 22

A finer cut of the tick scan gave 2,503 cells for the head copies (1,152
flops and as many inverters, since ``DFFHQNx1`` has only ``QN`` and the cut
stops ABC from folding the inversion into the read), 1,912 for the read of the
marked segment, 478 for the marks and 560 for the two picks.

Rev B depths
~~~~~~~~~~~~

Every queue, buffer, counter and register that rev B adds was checked for a
derivation, as for rev A. Two depths are larger than their derivation
gives. The cells saved were measured by the flat synthesis of a copy of
commit e1a1273's RTL outside the repository, with only that depth changed.

.. list-table::
   :header-rows: 1
   :widths: 16 8 30 26 20

   * - storage
     - depth
     - derivation
     - needed
     - cells it would save
   * - top SACK buffer of each slice, and the slice's SACK credits
     - 6
     - Specification, SACK merge: a loop of 4 cycles, 5 with the slice's
       register on ``sack_credit``, "so 6 credits".
     - 5. Counted edge by edge in the RTL, a credit spent in cycle 0 loads
       the output register at edge 1, is written into the top's buffer at
       edge 2, popped in cycle 2, registered at edge 3 and at the slice at
       edge 4, so the counter has it back in cycle 4 when another load meets
       it, and in cycle 5 otherwise. With 5 credits the counter holds 1 from
       cycle 4 on and one slice loads every cycle. The buffer never holds
       more entries than there are credits. Not simulated.
     - 8 entries of 49 bits and 8 clock gates over the strip (392 flops):
       43,809 cells flat against 43,896 (87) and 124 um2 less area. ABC
       mapped the rest of that copy with 633 more inverters, so the count
       moved far less than the flops.
   * - SACK queue of the slice
     - 8
     - Specification, Queue depth and tick period: a backlog worked off by
       all eight slices together leaves 2 records in each queue, and 8
       entries are "room for four such backlogs".
     - 2 for one backlog (3 with 5 credits, so 4 for the queue's power of
       two). Nothing bounds how many backlogs overlap, which would need the
       rate of back-end stalls. A record that finds the queue full is not
       lost, since it marks its segment and leaves later as a tick record.
     - 6 entries of 48 bits and 6 clock gates a slice at depth 2: 56,142
       cells flat against 57,163 (1,021), 161 um2 of synthesised cell area,
       about 1.3 points of the slice's utilisation. Depth 4 was not
       measured, and the bench's sustained run was not run at either
       depth.

The other registers are as wide as their range: the head copies hold the
record's 24-bit head PSN, queue entries are flow, head and bitmap bits 15
to 1 (48 bits), buffer entries add the tick bit (49), credits and counts
are 3 bits for 0 to 6, and the counters are as wide as their 32-bit ring
registers. The sum of merged marks is declared 7 bits and synthesises to 6,
since it never exceeds 48, and each root stage drops its constant half bit
(51 flops of 52).

Against the plan
~~~~~~~~~~~~~~~~

The slice synthesises to 57,163 cells against the planned 54,600 (+2,563,
+4.7%). Rev A met its plan (50,159 against 50,200), so the whole gap is in
rev B's additions, 7,004 cells against 4,400. The plan had the flops right
(about 1,800, built 1,853 with the ring node's 128), but not the logic around
them. Each new flop brings 2.8 cells of logic where the plan allowed about
1.4: the 49-bit read of the marked segment over 48 segments, the set and
clear terms of 48 marks, two 48-way picks, the queue's read and the counters'
adders. The synthesised cell area grows by 16.1% (6,764 to 7,851 um2) where
the plan had 12%.

The top synthesises to 43,896 cells against 32,900 (+10,996). Of that, 3,733
was there in rev A, whose release buffers hold 8 entries where the plan
counts 6 (see Depths). Rev B adds 9,163 against the planned 1,900. The
specification already puts the SACK buffers' 2,352 flops nearer 3,000 cells,
but in the cut above the buffers take about 7,000 with their 6-way reads,
write enables and arrival counts, and the merges and stages about 2,500
more.

Run 24 places the slice at 61.51%, 9,018 um2 of cells over 14,662 um2 of
core less macros and halos. Near 55% is 8,064 um2, 954 um2 (10.6%) less.
Run 24 grew by 14.9% from synthesis to its final database, so 55% needs
about 7,020 um2 synthesised, 831 um2 below rev B and 256 um2 above rev A.
At the SACK cells' mean of 0.155 um2, that leaves room for about 1,650 SACK
cells, a slice of about 51,800 cells against 57,163. Rev A already sits at
52.62% rather than 51%, so only 2.4 of the 4 points were left for rev B,
and the planned 54,600 was itself expected near 57% (Specification,
Revisions). The SACK queue at depth 2 would give back about 1.3 points. The
head copies, about 400 um2 in the cut above, are the largest single item.

The RTL was not changed.
