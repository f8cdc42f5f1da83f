Interface
=========

The reorder buffer has two hardened levels. ``rob_top`` is the block that chip
integration instantiates. ``rob_slice`` is placed eight times inside it, and
slice ``i`` serves every flow whose index has ``flow[2:0] = i``. All data ports
are synchronous to ``clk`` except the ring ports, which are synchronous to
``ring_clk``.

Descriptor
----------

A descriptor has the same fields on every link. At the top the flow index is
12 bits. At a slice it is the local 9 bits (``flow[11:3]``).

========== ====== ============================================
field      bits   meaning
========== ====== ============================================
flow       12 / 9 flow index
psn        24     packet sequence number
handle     20     receive buffer handle
length     12     packet length in bytes
========== ====== ============================================

PSN arithmetic is modulo 2^24. The offset of a PSN is ``(psn - head) mod 2^24``
where ``head`` is the next PSN that the flow expects.

rob_top ports
-------------

Arrival link (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

=============== === ===== ==============================================
port            dir width description
=============== === ===== ==============================================
arr_valid       in  1     descriptor offered
arr_ready       out 1     registered; a transfer happens when both are high
arr_flow        in  12
arr_psn         in  24
arr_handle      in  20
arr_length      in  12
=============== === ===== ==============================================

``arr_ready`` is low during a core reset and after it until every slice has
ended its 128-cycle context sweep and returned its credits, which is about 138
``clk`` edges after ``rst_n`` rises. Outside reset it is low only when
the slice that the descriptor at the arrival port register is steered to has no
input credit left. ``arr_valid`` may fall, and the descriptor change, in a
cycle without a transfer.

Release link (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

=============== === ===== ==============================================
port            dir width description
=============== === ===== ==============================================
rel_valid       out 1     registered
rel_ready       in  1
rel_flow        out 12
rel_psn         out 24
rel_handle      out 20
rel_length      out 12
rel_error       out 1     the stored copy had an uncorrectable ECC error
=============== === ===== ==============================================

Between resets and clears of a flow, its releases leave in strictly increasing
PSN order, each PSN at most once. Increasing is meant along the flow's own
sequence of heads, which a release, an eviction or a restart moves forward by
less than 2^23 each time. Two releases can therefore lie 2^23 or more apart
modulo 2^24 (a restart at offset 2^23 - 1, or evictions between them), so a
test follows the heads with the reference model rather than the difference of
two released PSNs. Releases of different flows may interleave in any order. The
outputs are held stable while ``rel_valid`` is high and ``rel_ready`` is low.

SACK port (north edge)
~~~~~~~~~~~~~~~~~~~~~~

=============== === ===== ==============================================
port            dir width description
=============== === ===== ==============================================
sack_valid      out 1     rev A: always low. Rev B: a record is offered
sack_ready      in  1     rev A: not used
sack_flow       out 12    rev A: low
sack_head_psn   out 24    rev A: low
sack_bitmap     out 16    rev A: low
=============== === ===== ==============================================

Rev A drives every SACK output low and ignores ``sack_ready``. Rev B carries
the records of section "SACK records" under the rules given there.

AXI4 spill master (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the write channels exist. Signals that AXI4 lets a master leave out
(ID, AWSIZE, AWBURST, AWLOCK, AWCACHE, AWPROT, AWQOS) are absent, so the
interconnect applies their defaults: ID 0, full-width beats and INCR bursts.

=============== === ===== ==============================================
port            dir width description
=============== === ===== ==============================================
axi_awvalid     out 1
axi_awready     in  1
axi_awaddr      out 64    byte address, 32-byte aligned
axi_awlen       out 8     beats minus one, at most 7
axi_wvalid      out 1
axi_wready      in  1
axi_wdata       out 256   two spill records; the lower address in [127:0]
axi_wstrb       out 32    all ones, or only the 16 bytes of one record
axi_wlast       out 1
axi_bvalid      in  1
axi_bready      out 1
axi_bresp       in  2     a response other than OKAY is counted, not retried
=============== === ===== ==============================================

Write data leaves in the order of the addresses, and a burst's beats may
start before its address handshake, as AXI4 allows. At most 8 bursts wait
for their response. The AXI4 interface is reset by ``rst_n``, so the fabric
port that it connects to must share that reset.

Ring (west edge)
~~~~~~~~~~~~~~~~

================== === ===== ===========================================
port               dir width description
================== === ===== ===========================================
ring_in_valid      in  1     a ring word is present
ring_in_write      in  1     1 write, 0 read
ring_in_ack        in  1     driven 0 by the ring controller
ring_in_hop        in  4     node number: 0 the top, 1 to 8 slices 0 to 7
ring_in_addr       in  8     register address in the node
ring_in_data       in  32    write data
ring_out_valid     out 1
ring_out_write     out 1
ring_out_ack       out 1     1 when a node recognised the address
ring_out_hop       out 4
ring_out_addr      out 8
ring_out_data      out 32    read data, or the value after a write
================== === ===== ===========================================

The ring accepts one word in every ``ring_clk`` cycle and has no flow control.
Each node registers the word, acts on it when the incoming ``hop`` is 0, and
passes it on with ``hop`` decremented modulo 16. A word therefore returns with
``hop`` equal to the sent value minus 9 modulo 16, 11 ``ring_clk`` cycles after
it was sent. The word passes the top node,
then slices 0 to 7 from west to east, and returns from slice 7 to the west end
along the spine. A word that addresses no implemented register returns with
``ack`` low and its data unchanged. Words inside the ring during a ring reset,
and words offered while ``ring_rst_n`` is low, are dropped. After
``ring_rst_n`` rises, the ring takes words from the sixth
``ring_clk`` edge on, once the reset synchroniser and the reset pipeline to the
nodes have released. A word offered earlier is dropped.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== === ===== ==============================================
port            dir width description
=============== === ===== ==============================================
clk             in  1     core clock, 909 MHz
rst_n           in  1     core reset, asynchronous assertion, active low
ring_clk        in  1     ring clock, 250 MHz, asynchronous to clk
ring_rst_n      in  1     ring reset, asynchronous assertion, active low
scan_en         in  1     scan shift enable
test_mode       in  1     held high during scan test
scan_in         in  5     chains 0 to 3 on clk, chain 4 on ring_clk
scan_out        out 5
=============== === ===== ==============================================

Each reset must be held low for at least 48 ns (12 ``ring_clk`` cycles). The
derivation and the behaviour of each reset alone are given in the
specification.

rob_slice ports
---------------

The slice registers every data port inside its own boundary. Flow control
towards the slice and out of it is by credits, so no ready signal crosses the
strip.

=============== === ===== ==============================================
port            dir width description
=============== === ===== ==============================================
clk             in  1
rst_n           in  1     synchronous to clk, active low
ring_clk        in  1
ring_rst_n      in  1     synchronous to ring_clk, active low
scan_en         in  1
test_mode       in  1
scan_in         in  5     chains 0 to 3 on clk, chain 4 on ring_clk
scan_out        out 5
arr_valid       in  1     one descriptor, needs one input credit
arr_flow        in  9
arr_psn         in  24
arr_handle      in  20
arr_length      in  12
arr_credit      out 1     one input credit returned
rel_valid       out 1     one release, uses one release credit
rel_flow        out 9
rel_psn         out 24
rel_handle      out 20
rel_length      out 12
rel_error       out 1
rel_credit      in  1     one release credit returned
spill_valid     out 1     one spill record, uses one spill credit
spill_flow      out 9
spill_psn       out 24
spill_handle    out 20
spill_length    out 12
spill_reason    out 3
spill_error     out 1
spill_credit    in  1     one spill credit returned
sack_valid      out 1     rev A: always low. Rev B: one record, uses one
                          SACK credit
sack_flow       out 9     rev A: low
sack_head_psn   out 24    rev A: low
sack_bitmap     out 16    rev A: low. Rev B: [0] is 1 for a tick record
sack_credit     in  1     rev A: not used. Rev B: one SACK credit returned
ring_in_*       in        as at the top, from the west neighbour
ring_out_*      out       as at the top, to the east neighbour
=============== === ===== ==============================================

Credits after reset: the top's input credit counters start at 0, and each slice
returns its 8 input credits as 8 ``arr_credit`` pulses once its context sweep
has ended. Each slice starts with 8 release credits, 4 spill credits and, in
rev B, 6 SACK credits.

Spill records
-------------

A spill record on the AXI4 link is 128 bits.

========= ====== ===================================================
bits      field  meaning
========= ====== ===================================================
[11:0]    flow
[35:12]   psn
[55:36]   handle
[67:56]   length
[70:68]   reason see the table below
[71]      error  the stored copy had an uncorrectable ECC error
[126:72]  0
[127]     phase  inverted on each pass over the host ring
========= ====== ===================================================

The phase bit is bit ``SPILL_SIZE_LOG2`` of the producer index when the record
is written, so the host sees new records without reading the producer.

====== ================ ======================================================
reason name             cause
====== ================ ======================================================
0      duplicate        offset 1 to 15 and the PSN is already held
1      beyond_window    offset 16 to 2^23 - 1
2      stale            offset 2^23 to 2^24 - 1, or not ahead of the head
                        after an eviction that held nothing
3      pool_dry         out of order, the flow has no segment and none is free
4      timeout          held when the flow's segment timed out
5      low_water        held when the flow's segment was evicted to refill the pool
6      cleared          held when the flow was cleared by a ring command
====== ================ ======================================================

Spill ring in host memory
~~~~~~~~~~~~~~~~~~~~~~~~~

Records are written to a ring of ``2^SPILL_SIZE_LOG2`` records of 16 bytes at
``SPILL_BASE``. Record ``n`` (the producer index, counted from 0 when the ring
is enabled) is written at ``SPILL_BASE + 16 * (n mod 2^SPILL_SIZE_LOG2)``. The
producer and consumer indexes are 21 bits and run freely. The ring is full when
the producer index minus the consumer index is the ring size or more, and no
record is written while it is full. A burst never crosses a 256-byte boundary, so it
never wraps the ring. The packer starts a burst when 16 records wait, or
``FLUSH_CYCLES`` cycles after a record reached an empty packer. A burst that
leaves records behind does not restart that count, and 0 starts a burst at
once. With the spill ring enabled and not full and ``axi_awready`` high, the
AW handshake of a lone record that an arrival spills at once (reasons 0 to 3)
comes ``FLUSH_CYCLES`` + 14 cycles after that arrival's handshake.

SACK records
------------

In rev B the SACK port carries selective acknowledgements. A record shows the
state of one flow that has a reorder segment: the next PSN that the flow
expects and which of the 15 PSNs after it are held. Arrival records and tick
records are made as the specification describes under "Revisions".

=============== ===== ======================================================
port            bits  meaning
=============== ===== ======================================================
sack_flow       11:0  flow index, the slice in ``[2:0]``
sack_head_psn   23:0  head PSN, the next PSN that the flow expects
sack_bitmap     15:1  bit ``i`` set when PSN ``sack_head_psn + i`` is held
sack_bitmap     0     always 0
=============== ===== ======================================================

==== =======================================================================
id   handshake rule
==== =======================================================================
H1   A record moves on a rising ``clk`` edge at which ``sack_valid`` and
     ``sack_ready`` are both high, one a cycle at most. The record and
     ``sack_valid`` come from flops (``sack_valid`` gated only by H5), and
     ``sack_ready`` goes only into flops.
H2   Once ``sack_valid`` is high, it stays high and the record unchanged
     until the record moves. A core reset is the only exception.
H3   ``sack_valid`` does not wait for ``sack_ready``, which may stay low for
     any number of cycles and change in any cycle.
H4   ``sack_ready`` low never holds back arrivals, releases or spills.
H5   ``sack_valid`` falls as ``rst_n`` falls, and the record offered is lost.
     ``sack_ready`` is ignored while the core is in reset.
==== =======================================================================

==== =======================================================================
id   order and content rule
==== =======================================================================
O1   A record shows a state that its flow had, with a segment, just after one
     of its arrivals or commands took effect: its head and the PSNs it held.
O2   Records of one flow leave in the order in which the flow passed
     through the states they show. A test checks each head against the
     reference model's own sequence of heads for the flow, not against the
     record before, since the head can move 2^23 or more between two
     records. Unless a ``CLEAR_FLOW`` of the flow or a core reset lies
     between two states, a record with the same head as the one before shows
     every PSN that one showed.
O3   Each held arrival gives one arrival record, which shows the state just
     after the hold, unless its slice drops it. For each slice, holds equal
     arrival records plus ``SACK_DROPPED``. The top drops no record.
O4   After each tick, every segment attached after the tick's edge
     (attached on that edge included, detached on it not) is reported by a
     record that shows a state no older than the tick (a tick record, or an
     arrival record made after the tick), unless the segment is detached
     first.
O5   Records of different flows have no order among them, and records have
     none with releases and spills, so a record can show PSNs that leave
     later as releases or spills.
==== =======================================================================

Where a tick record and an arrival record of one flow meet:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - events, in order
     - records that leave, in order
   * - tick, arrival held and its record queued before the mark is served
     - the arrival record only, standing for the tick
   * - tick, mark served, arrival held
     - the tick record, then the arrival record
   * - arrival record queued, tick before it leaves
     - the arrival record, then a tick record
   * - arrival held with the slice's queue full, then a tick before the mark
       is served
     - one tick record. ``SACK_DROPPED`` counts one and ``SACK_MERGED`` one
   * - tick, then an arrival held with the slice's queue full before the
       mark is served
     - one tick record, and ``SACK_DROPPED`` counts one
   * - arrival held on the tick's edge, allocating the segment on that edge
     - the arrival record, then a tick record
   * - tick, second tick before the mark is served
     - one tick record, and ``SACK_MERGED`` counts one
   * - tick, eviction or clear detaches the segment before the mark is served
     - no tick record. Queued arrival records still leave.

Registers
---------

Registers are 32 bits. Reads of unused bits return 0. Writes to read-only
registers are ignored and acknowledged. Command registers read back 0. Each
node holds one command of each kind until it has been sent to the core, and a
second write of the same kind before then replaces the first. A command written
while the core end is held (slice STATUS[2]) is dropped. Software waits for STATUS[0] to read 0
between two CLEAR_FLOW commands.

Slice node (hop 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~

====== =============== ==== ======= ================================================
addr   name            type reset   description
====== =============== ==== ======= ================================================
0x00   ID              RO   see     ``0x52420100`` in rev A, ``0x52420101`` in rev B
0x01   TICK_CYCLES     RW   0x2000  [15:0] core cycles between timer ticks; 0 stops the wheel
                                    (rev B: at least 16 x 8 x SEGMENTS, 6,144 at
                                    48 segments)
0x02   TIMEOUT_TICKS   RW   4       [3:0] ticks before an open segment expires; 0 acts as 1
0x03   LOW_WATER       RW   4       [6:0] evict the oldest segment while fewer are free
0x04   EVICT_WAIT      RW   16      [7:0] cycles an eviction waits for an empty input FIFO
0x05   CLEAR_FLOW      CMD          [8:0] flow to clear; its head becomes CLEAR_PSN
0x06   CLEAR_PSN       RW   0       [23:0] starting PSN for CLEAR_FLOW
0x07   ECC_INJECT      CMD          [1:0] 1 flips one bit, 2 or 3 flip two bits of
                                    the next descriptor written to a slot, 0
                                    cancels an injection not yet used
0x08   SNAPSHOT        CMD          copy every counter into its register
0x09   STATUS          RO           [0] configuration transfer busy (a CLEAR_PSN
                                    or SNAPSHOT write starts none), [1] snapshot
                                    busy, [2] core end held: during either reset
                                    and a few cycles after it
0x10   ARRIVALS        RO   0       descriptors accepted
0x11   RELEASES        RO   0       descriptors released
0x12   SPILL_DUPLICATE RO   0       spills by reason, 0x12 to 0x18 in reason order
0x13   SPILL_BEYOND    RO   0
0x14   SPILL_STALE     RO   0
0x15   SPILL_POOL_DRY  RO   0
0x16   SPILL_TIMEOUT   RO   0
0x17   SPILL_LOW_WATER RO   0
0x18   SPILL_CLEARED   RO   0
0x19   EVICTIONS       RO   0       timeout and low-water evictions that found
                                    their segment, empty ones included
0x1A   ECC_CORRECTED   RO   0       single-bit errors corrected
0x1B   ECC_FATAL       RO   0       uncorrectable errors
0x1C   FREE_SEGMENTS   RO           [6:0] free segments at the snapshot
0x1D   SACK_DROPPED    RO   0       rev B: arrival records dropped with the SACK
                                    queue full
0x1E   SACK_MERGED     RO   0       rev B: each tick adds the number of segments
                                    that it marks whose mark is already set,
                                    whether by a tick or a dropped record
====== =============== ==== ======= ================================================

Counters count in the core domain and wrap at 2^32. The ring reads the value
copied by the last SNAPSHOT. A core reset clears the counters. A ring reset
clears the copies. Rev A does not implement the SACK counters, so a word to
0x1D or 0x1E of a slice, or to 0x15 of the top node, returns with ``ack`` low.

Top node (hop 0)
~~~~~~~~~~~~~~~~

====== =============== ==== ======= ================================================
addr   name            type reset   description
====== =============== ==== ======= ================================================
0x00   ID              RO   see     ``0x52420200`` in rev A, ``0x52420201`` in rev B
0x01   SPILL_BASE_LO   RW   0       [31:8] of the ring base; [7:0] read 0
0x02   SPILL_BASE_HI   RW   0       [63:32] of the ring base
0x03   SPILL_SIZE_LOG2 RW   4       [4:0] ring size, 4 to 20; other values act as the
                                    nearest of these
0x04   SPILL_CONSUMER  RW   0       [20:0] consumer index, written by the host
0x05   SPILL_ENABLE    RW   0       [0] writing 1 loads base and size and clears both
                                    indexes; either reset clears it; a write of 1
                                    while the core end is held (during a reset
                                    and a few cycles after it) reads back 0 and
                                    is ignored; new base or size values take effect
                                    at the next write of 1
0x06   FLUSH_CYCLES    RW   64      [7:0] flush wait, see the spill ring rules
0x07   SNAPSHOT        CMD          copy every counter into its register
0x08   STATUS          RO           [0] configuration transfer busy, [1] snapshot
                                    busy, [2] spill ring enabled in the core,
                                    [3] bursts outstanding
0x10   SPILL_PRODUCER  RO   0       [20:0] producer index: records given to issued
                                    bursts
0x11   RECORDS         RO   0       spill records written
0x12   BURSTS          RO   0       bursts completed
0x13   WRITE_ERRORS    RO   0       responses other than OKAY
0x14   RELEASES        RO   0       descriptors sent on the release link
0x15   SACK_RECORDS    RO   0       rev B: records moved on the SACK port
====== =============== ==== ======= ================================================

While SPILL_ENABLE is 0, bursts already issued complete and new spill records
wait in the slices, so spills back up into the arrival link if they go on.
