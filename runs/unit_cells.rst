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

``make unit-cells`` runs all four syntheses in ``build/size`` and prints the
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
few percent we aimed for. Merging units into their parent moved the slice's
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

The RTL was not changed. Rev B was not synthesised, since its RTL was not yet
in a commit.
