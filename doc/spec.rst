Reorder buffer specification
============================

The reorder buffer puts the descriptors of sprayed packets back in order for
an 800 Gb/s NIC. The transport receive pipeline hands it one descriptor per
cycle. The block returns them to the host delivery engine in packet sequence
number (PSN) order for each flow, and writes what it cannot deliver in order,
in time, to a ring in host memory over AXI4. It is built in ASAP7 at 909 MHz as
eight identical hardened slices (``rob_slice``) and a top (``rob_top``) that
steers arrivals by ``flow[2:0]``, merges releases and spills, and carries the
register ring.

Ports and registers are defined in the interface specification. This document
gives the behaviour behind them, the units, the pipeline, the clocks and
resets, the floorplan and the budgets, as the RTL implements them. Every
figure below is either read from the ASAP7 platform files or derived here.

Normal operation
----------------

A descriptor enters the top's arrival port register at the north pins. The top
sends it down the stem and along the spine to slice ``flow[2:0]``, spending one
of the eight input credits that it holds for that slice. The slice reads the
flow's context (head PSN, segment pointer, state bits), classifies the PSN
against the head and acts in one cycle:

* The expected PSN is released at once, together with every PSN that was
  already held behind it, and the head moves past the run.
* A PSN up to 15 ahead of the head is written to a slot of the flow's reorder
  segment and its received bit is set. The flow gets a segment from the pool on
  its first out-of-order arrival.
* Anything else (duplicates, PSNs too far ahead, PSNs behind the head) is
  spilled: it leaves at once as a spill record with a reason code.

Releases leave each slice in order for each flow and are merged by the top onto
the release link. Spill records are merged by the top, packed two to a 256-bit
beat and written to the host's spill ring. A timer wheel ages every open
segment. When a segment times out, or when the pool runs low, its held
descriptors are spilled in PSN order and the flow moves on past them, so a lost
packet never stalls a flow for longer than the timeout.

Every accepted descriptor leaves exactly once, either on the release link or in
a spill record.

Descriptor and classification
-----------------------------

A descriptor is flow 12 bits, PSN 24, handle 20 and length 12 (68 bits). A
slice sees the local flow ``flow[11:3]`` and keeps 512 flow contexts. The
offset of an arrival is ``(psn - head) mod 2^24``.

The context word is 64 bits: ``head_psn[23:0]``, ``seg_valid``,
``seg_ptr[SEG_BITS-1:0]``, ``init`` and ``restart``, with unused bits written
0. The timer buckets live in the segment pool flops, not in the context. A
detached context keeps its old ``seg_ptr`` bits with ``seg_valid = 0``. The
context sweep after a core reset writes all zeros, so every flow starts with
``init = 0`` and ``restart = 0``.

Classification at S4 is the external behaviour of the block:

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - context
     - offset
     - class
     - action
   * - ``init = 1``
     - 0
     - in order
     - Release it and the run of held PSNs behind it. The head moves past the
       run.
   * -
     - 1 to 15, bit clear
     - out of order
     - Hold it in its slot and set the received bit. A flow without a segment
       is given one. If none is free, the arrival is spilled (``pool_dry``).
   * -
     - 1 to 15, bit set
     - duplicate
     - Spill (``duplicate``).
   * -
     - 16 to 2^23 - 1
     - beyond window
     - Spill (``beyond_window``). A flow without a segment is given an empty
       one, marked stuck, if one is free.
   * -
     - 2^23 to 2^24 - 1
     - stale
     - Spill (``stale``).
   * - ``init = 0``, ``restart = 0`` (after the sweep)
     - any
     - in order
     - Release it. ``head := psn + 1``, ``init := 1``.
   * - ``init = 0``, ``restart = 1`` (after an eviction that held nothing)
     - 0 to 2^23 - 1
     - in order (restart)
     - Release it. ``head := psn + 1``, ``init := 1``, ``restart := 0``.
   * -
     - 2^23 to 2^24 - 1
     - stale
     - Spill (``stale``).

Further rules of the same step:

* On every head advance of a flow that has a segment, the segment's age
  restarts: its expiry bucket becomes the current bucket plus
  ``TIMEOUT_TICKS``.
* If a head advance leaves the segment's received bitmap empty, the segment is
  detached at S4 (``seg_valid := 0``) by the release job. It goes back to the
  pool once every older read has issued (see Job order).
* A fresh segment's age starts at its allocation.
* The received bitmap is slot-indexed: bit ``s`` is set while the PSN with
  ``psn[3:0] = s`` is held.
* The stuck mark stays until the segment is detached. An in-order arrival on a
  flow whose stuck segment holds nothing detaches it with the release job, and
  a stuck segment that later fills and is emptied by a head advance is detached
  like any other.
* Every S4 item writes its context back to the table, changed or not.

The stuck segment exists so that a flow whose next PSN was lost, and whose
later PSNs all fall beyond the window, is still aged by the wheel and restarted
by its eviction.

Eviction and clear
~~~~~~~~~~~~~~~~~~

An eviction (timeout or low water) is a command that enters S1 for the owner
flow and reads the context exactly like an arrival, bypass included. This
orders it with the arrivals around it. At S4 it acts on the segment that it
was issued for:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - segment at S4
     - spilled
     - context afterwards
   * - holds descriptors
     - the held descriptors in PSN order, reason ``timeout`` or ``low_water``
     - ``head := highest held PSN + 1``, ``init`` stays 1
   * - empty and stuck
     - nothing
     - ``init := 0``, ``restart := 1``, head kept
   * - empty, not stuck
     - nothing
     - unchanged
   * - the flow no longer points at this segment
     - nothing
     - unchanged, and the command does nothing else

In the first three cases the segment is detached at S4 and returns to the pool
once older reads have issued. An eviction that finds an empty segment still
issues a segment spill job, with an empty mask and the detach set, so that the
segment is freed in job order. Keeping the head after an eviction that held
nothing is what stops a late packet from rewinding the flow: a PSN behind the
kept head is still spilled as stale.

``CLEAR_FLOW`` (flow ``f``, start PSN ``CLEAR_PSN``) is an S1 command for flow
``f`` as well. At S4 its held descriptors are spilled in PSN order with reason
``cleared``, its segment is detached, and the context becomes
``head := CLEAR_PSN``, ``init := 1``, ``restart := 0`` with no segment. A
clear of a flow without a segment writes the context and issues no job. The
command is used when a flow index is given to a new connection. The slice
queues up to 4 clears from the ring node, and a clear that arrives while four
wait is dropped. An arrival accepted ``EVICT_WAIT`` + 2 cycles or more after
the slice's ``STATUS[0]`` has read 0 sees the cleared context, unless an
older clear still waits in the slice.

Commands at S1
~~~~~~~~~~~~~~

A waiting command takes S1 when the input FIFO is empty, or after it has
waited ``EVICT_WAIT`` cycles. In the second case the arrival at the FIFO head
stays where it is and its credit comes back later. Clears go before
evictions.

A command enters S1 only after a cycle in which nothing entered S1, so its
context never comes from the S4 loop register and the eviction arithmetic stays
out of the loop. A command that interrupts a stream of arrivals therefore
takes two S1 cycles from it. Every S1 issue, arrival or command, needs
``job_accept_ok`` from the back end.

Slice units
-----------

The slice ports are listed in the interface specification, section "rob_slice
ports". Its sizing parameter is ``SEGMENTS`` (64, with 48 to 96 allowed after
trial synthesis). ``SEG_BITS = $clog2(SEGMENTS)``, and every size below that
depends on it is written in terms of it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - input FIFO
     - 8 entries, one for each input credit. A credit goes back as an
       ``arr_credit`` pulse when an entry leaves for S1.
   * - command queue
     - 4 clears from the ring node and one eviction request from the wheel,
       waiting for S1
   * - context table
     - 512 x 64 bits in four ``fakeregfile_128x64``, bank ``flow[1:0]`` of
       the local flow (``flow[4:3]`` of the global one), word ``flow[8:2]``
   * - segment pool
     - per segment in flops: received bitmap (16), owner flow (9), expiry
       bucket (4), attached, stuck and timeout-pending bits, and a free list
       with a registered head
   * - descriptor store
     - ``SEGMENTS x 16`` slots in four ``fakeram_256x64`` banks, bank
       ``psn[1:0]``, word ``{segment, psn[3:2]}``, SEC-DED protected
   * - bank scheduler
     - per bank: a write buffer of 8 entries, read requests from the release
       and spill engines, forwarding from buffered writes
   * - timer wheel
     - 16 buckets, tick counter, expiry and low-water selection
   * - release engine
     - a queue of 32 release jobs and the current one, one descriptor per
       cycle
   * - spill engine
     - a queue of 8 spill jobs and the current one, one record per cycle
   * - detach queue
     - 32 detached segments waiting for their older reads
   * - ring node
     - configuration, commands and counter snapshots on ``ring_clk``, with
       handshakes into ``clk``
   * - SACK source
     - rev B only (see Revisions): a head copy and a tick mark per segment,
       a queue of 8 arrival records, the SACK output register and 6 credits

The slice is split into a front end (input FIFO to S4, pool, wheel) and a back
end (S5 to S7, banks, engines). They meet at the job bus described under Job
order.

Context table and bypass
~~~~~~~~~~~~~~~~~~~~~~~~

The front end's registers stand at these edges, counted from the slice port
register (edge 2 of the latency table under Pipeline and latency):

======= ================================================================
edge    register
======= ================================================================
2       slice port register (S1), context read address
3       S2 register, on which the table samples the read address
4       S3 register, context and bitmap with the older bypasses
5       S4 result register and job register
6       context table takes the S4 result as its write
======= ================================================================

The table's write port is driven from the S4 result register, so the table
takes a write one edge after S4 ends. When a read and a write meet on one edge
the register file returns the old word. Counting cycle ``v`` as the one that
starts at edge ``v``, an item whose S4 is cycle ``v`` read the table at edge
``v - 1`` and therefore sees the writes of S4 cycles up to ``v - 4``. The results of cycles ``v - 1``, ``v - 2`` and ``v - 3`` are
bypassed, three in all:

* ``v - 1`` inside S4, from the loop register, with its flow match registered
  in S3.
* ``v - 2`` and ``v - 3`` at the input of the S3 register, newest first.

The bypass carries the whole context with the bitmap and the stuck mark, so a
same-flow arrival one cycle behind sees the bit set by the arrival ahead of it.
Since every S4 item writes its context back, every bypass entry is valid.

The loop at S4 (classify, head advance, allocate, detach) closes in one cycle.
Allocation takes the registered free-list head, so no search sits in that
cycle.

Segment pool
~~~~~~~~~~~~

A segment is attached to one flow at a time. It is allocated from the free
list at S4 and pushed back on the free list when the back end reports it
drained (``seg_free_valid``, at most one per cycle). The free list is a mask
with a head chosen one cycle ahead, so an allocation only selects between two
registered values. The free list is updated at the S4 edge, and the other pool
flops one cycle later from the S4 result register. That delay is safe because
only the owner flow touches a segment and its own bypass covers the cycle. The
pool reports the number of free segments to the ring node and to the
low-water check.

Descriptor store and SEC-DED
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot word is ``{1'b0, check[6:0], length[11:0], handle[19:0], psn[23:0]}``.
The check bits are a Hamming code over the 56 data bits with an overall parity
bit, a SEC-DED (63,56) code. Bit 63 is written 0. At 64 segments each bank is
exactly one 256-word macro, since ``64 x 16 / 4 = 256``. Above 64 segments
each bank takes two macros, chosen by the upper word bit, and the choice is
registered with the read.

The decoder sits in S7. Each slot read is counted once:

* A single-bit error, in a data or a check bit, is corrected and counted in
  ``ECC_CORRECTED``.
* A double-bit error, or a syndrome of 63 (which names no bit) with odd
  parity, is counted in ``ECC_FATAL``, and the descriptor leaves with
  ``rel_error`` or ``spill_error`` set.

The flow and PSN of a slot read are always the ones the engine asked for,
never the stored copy, so an uncorrectable error cannot reorder or misdirect
the stream. Handle and length come from the corrected copy.

``ECC_INJECT`` arms the next hold job, which is consumed by it. A newer
command replaces one not yet used, and mode 0 cancels it. Mode 1 flips stored
bit 0 after encoding, and modes 2 and 3 flip bits 0 and 1. Both bits belong to
the stored PSN, and so does the bit that the decoder flips for that syndrome,
so an injected double error shows only as the error bit.

Every slot is written before it is read, because a slot is read only for a
PSN whose received bit was set by its own write. The banks therefore need no
clearing after reset.

Job order
~~~~~~~~~

Every S4 result that touches slots is a job, and jobs are ordered as they
leave S4. The front end registers one job per cycle at most on the job bus:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - field
     - meaning
   * - ``job_kind[1:0]``
     - 0 release, 1 hold (slot write), 2 spill_one, 3 spill_segment
   * - ``job_flow[8:0]``
     - local flow
   * - ``job_psn[23:0]``
     - release: the carried descriptor's PSN. Hold and spill_one: the
       descriptor's PSN. spill_segment: the head before the eviction, so the
       held PSNs are head + 1 to head + 15.
   * - ``job_handle``, ``job_length``
     - the carried, held or spilled descriptor (unused for spill_segment)
   * - ``job_segment``
     - the flow's segment
   * - ``job_run[3:0]``
     - release: held PSNs after ``job_psn`` to read (0 to 15)
   * - ``job_mask[15:0]``
     - spill_segment: slot-indexed map of the held slots
   * - ``job_reason[2:0]``
     - spill reason code of the interface specification
   * - ``job_inject[1:0]``
     - hold: ECC injection for this write
   * - ``job_detach``
     - the segment is detached after this job

The back end answers with ``job_accept_ok`` (registered) and
``seg_free_valid`` with ``seg_free_id``.

The ordering rules are:

* A slot write waits in its bank's write buffer while a release read of the
  same slot, from an older job, has not issued. Such a read exists when a flow
  keeps its segment and a new PSN lands in the slot of the PSN 16 below it,
  which is released but not yet read. The write then waits until every
  release read of older jobs has issued, which covers that read.
* A slot write never waits for a spill read. Spill reads come only from
  spill_segment jobs, each of which detaches its segment, and a detached
  segment is written again only after it has been freed, which follows its
  reads (last rule).
* Reads never wait for writes. A read takes its data from the youngest
  buffered write of the same word that is older than the read's job, if there
  is one. The read still takes its bank for the cycle, and the SRAM is read
  even on a forward hit.
* A detached segment goes back to the free list only when every read of every
  job up to and including the job that detached it has issued. Frees leave in
  detach order, at most one per cycle, two cycles after the last of those
  reads issues.

A release job emits the carried descriptor first and then reads its run in PSN
order (``job_psn + 1`` to ``job_psn + job_run``). A spill_segment job reads the
slots in ``job_mask`` in PSN order from head + 1 and emits each with its
reason. A spill_segment job with an empty mask emits nothing and only
detaches. A spill_one job emits the descriptor that it carries, with no read.

The rules are kept as read counts. Each engine issues its reads in job order
and counts them. A detach records, when it arrives, how many reads each engine
had queued before it, and it may leave once both engines' issued counts have
reached those marks. A write records the release count alone. When it
arrives, the release engine searches its waiting jobs and its current one for
a run still to be read that covers the write's slot in the write's segment. A
write without such a read may leave at once, and it is older than every read
of its slot that issues while it waits, so it can serve them by forwarding. An
issued count moves by at most one a cycle, so one equality check for each
mark, kept in a sticky flag, finds that moment. The release queue holds at
most 15 reads for each of its 33 jobs (32 waiting and the current one), 495 in
all, and the spill queue 135, so the counts are 9 bits wide.

These rules replace a busy bit per slot. A single busy bit fails when a slot
is visited three times before its first release read issues (held, released,
held again, released again). The second release sets the bit again, the first
read clears it, and the third write then overtakes the second read. Read
counts have no such aliasing.

Back-end queues
~~~~~~~~~~~~~~~

``job_accept_ok`` is registered and 0 in reset. It is high when every queue
(release, spill, detach and each write buffer) has at least 4 free entries
after the edge that loads it. The front end decides S1 on it and fills the job
register three edges later, so four jobs can still arrive after it falls, all
for one queue at worst.

================ ========= ==================================================
queue            entries   arrivals are held back when
================ ========= ==================================================
release jobs     32 + 1    more than 28 jobs wait
spill jobs       8 + 1     more than 4 jobs wait
detached         32        more than 28 segments wait
write buffer     8 a bank  more than 4 writes wait in any bank
================ ========= ==================================================

The "+ 1" is the job that the engine is working on.

The release queue is sized for reordered traffic at full load. The release
link, and the release engine of a slice that takes every arrival, carry one
descriptor a cycle, the arrival rate itself. A held PSN makes no release in
its cycle, and the PSN that completes its run makes ``n + 1``, so a cycle in
which there is nothing to release is lost for good, and so is every cycle in
which arrivals are held back. Between those two limits the release backlog
plus the held descriptors stay constant, and the backlog must take up the
swing of the held count.

For the workload of Throughput (PSNs within a window of 4, each unsent PSN
of the window equally likely), a flow holds 1.19 descriptors on average with
a standard deviation of 1.00, and a release job carries 2.3 descriptors. With
each PSN at most one place out of order (a window of 2), a flow holds 0.33
with a standard deviation of 0.47, and a job carries 1.5. We give the backlog
six standard deviations of the held count:

* One slice with 16 flows at a window of 2, a slice alone at full rate: 6 x
  0.47 x 4 = 11.3 descriptors, 7.5 jobs. The queue takes 28 waiting jobs
  before it holds arrivals back, 42 descriptors, 3.7 times that.
* 256 flows at a window of 4, sharing the release link: the held count has a
  standard deviation of 1.00 x 16 = 16 descriptors. With every slice waiting,
  the bounds of the release merge give each slice exactly one eighth of the
  link, while the busiest of eight slices takes 15 to 18% of the arrivals (38
  to 45 of 256 random flows). Its backlog then grows by 0.03 to 0.05
  descriptors a cycle, and a slice with less than an eighth of the flows
  drains by an eighth less its share, on average about seven times slower.
  So the link's backlog gathers in the busiest slice until the others run
  empty, and that slice's own top buffer (8 entries, see Release merge) and
  release queue take up the link's swing alone, not the 64 entries of all
  the top's buffers.
* Held back in fewer than 0.1% of the cycles means that the swing may pass
  the busiest slice's room in fewer than 0.1% of them, 3.1 standard
  deviations, 50 descriptors, if the held count were normal. The queue takes
  28 waiting jobs of 2.3 descriptors before it holds arrivals back, and with
  its top buffer that is 72 descriptors, 4.5 standard deviations. A queue of
  16 takes 12 jobs, 36 descriptors with the buffer, 2.2 standard deviations,
  and the workload run then held arrivals back in up to 0.23% of the cycles.
  The queue's pointers wrap, so its depth is a power of two, and 32 is the
  next depth above 16.

The detached queue fills with the same backlog. A detached segment leaves it
only when every read of its own job and of every older job has issued (see
Job order), and each job detaches at most one segment, so while the release
backlog stands at its limit, every release job in it may have a detached
segment waiting behind the oldest unissued read. The detached queue is
therefore sized as the release queue: 32 entries, held back above 28. At 16
entries, held back above 12, it could hold arrivals back while the release
queue still had room.

A write that waited for every older read would wait behind the whole backlog,
up to 28 jobs of 2.3 reads, and the write buffers would hold arrivals back
first. A write waits only for an older read of its own slot (see Job order).
With PSNs at most 3 places out of order that needs the head of a flow to move
13 PSNs past a release read that has not issued, so a buffer holds little more
than the writes that lost their bank to a read, and 8 entries with the margin
of 4 are kept.

Bank scheduler
~~~~~~~~~~~~~~

Each bank is single-ported and takes one access per cycle, granted in this
order:

#. a write at the head of a buffer that holds 5 or more entries (the level at
   which ``job_accept_ok`` falls), if the job rule lets it go
#. a release read
#. a spill read
#. a write at the head of its buffer that the job rule lets go

A write buffer leaves in FIFO order, although most writes may leave as soon as
they arrive, because two buffered writes of one slot (PSNs 16 apart) must
reach the SRAM in job order. The first rule drains a buffer that holds
arrivals back, and otherwise reads go first, because a waiting read can hold
back a younger write but a waiting write never holds back a read.

Each held descriptor costs one write and one read of its bank, and a carried
descriptor costs none. At one arrival per cycle the four banks together see at
most two accesses per cycle, spread over them by ``psn[1:0]``, which is 50% of
their capacity.

Timer wheel and low water
~~~~~~~~~~~~~~~~~~~~~~~~~

The wheel has 16 buckets. The current bucket advances every ``TICK_CYCLES``
core cycles (0 stops it). The tick is registered, so the bucket advances one
cycle after the count reaches ``TICK_CYCLES``. On a tick, every attached
segment whose expiry bucket equals the new current bucket is marked
timeout-pending. A segment therefore expires between ``TIMEOUT_TICKS - 1`` and
``TIMEOUT_TICKS`` tick periods after its last age restart. ``TIMEOUT_TICKS`` 0
acts as 1. One tick can expire every segment, and the pending segments are
issued as eviction commands one at a time.

A detach clears a segment's pending mark and cancels a request already picked
for it, so an eviction never reaches a segment that has been freed and reused.
An age restart cancels a pending timeout in the same way. A timeout command
that is already in S1 to S3 still evicts, so a segment can be evicted with
reason ``timeout`` up to about 3 cycles after its age restarted.

While fewer than ``LOW_WATER`` segments are free and no low-water eviction is
in flight, the oldest attached segment is evicted with reason ``low_water``.
The oldest is the one whose expiry bucket comes first after the current
bucket. The search tests one bucket per cycle, from the current bucket plus 1
round to the current bucket, with the same comparators as the expiry, so it
skips tick cycles and restarts at every tick. It skips segments already
pending a timeout. Among segments of one bucket the choice is free. A
low-water eviction is in flight from its pick until its segment is back on
the free list, and an age restart does not cancel it.

Release and spill engines
~~~~~~~~~~~~~~~~~~~~~~~~~

The engines take their jobs in job order. Each emits at most one descriptor
per cycle into its output register, and only while it holds a credit:
8 release credits and 4 spill credits, held by the slice and full after reset.
A credit is taken when the descriptor issues at S5, so it covers S6, S7 and
the top's buffer. A returned credit can be used in the next cycle. The top
returns one credit for every entry it pops from its buffers.

An idle release engine with an empty queue issues the carried descriptor of a
release job straight from the job bus. It then takes three edges from the job
register (edge 5) to ``rel_valid`` (edge 8). A spill record leaves one edge
later (edge 9).

Counters
~~~~~~~~

* ``ARRIVALS`` counts descriptors received at the slice's arrival port, and
  ``RELEASES`` the descriptors on its release port.
* Spills with reasons 0 to 3 are counted at S4. Spills with reasons 4 to 6 are
  counted by the back end, once for each descriptor as it leaves.
* ``EVICTIONS`` counts every timeout or low-water command that finds its
  segment at S4, empty segments included. Clears are not counted.
* ``ECC_CORRECTED`` and ``ECC_FATAL`` count slot reads, from both engines.

Ring node
~~~~~~~~~

The slice node holds the registers of the interface specification, section
"Slice node (hop 1 to 8)". The configuration lives in the ring domain. A
change is sent to the core as a whole image: the image is held stable, a
request toggle is synchronised into ``clk``, the core loads the image and
returns an acknowledge toggle. The core defaults equal the register reset
values.

Commands (``CLEAR_FLOW``, ``ECC_INJECT``) travel as one-shot bits in the image,
reach the core as one-cycle pulses and execute once for each transfer. One
command of each kind can wait for the next transfer, and a second one of the
same kind written before that replaces it, so software writes the next command
only after ``STATUS[0]`` reads 0. ``CLEAR_FLOW`` takes the value that
``CLEAR_PSN`` holds when ``CLEAR_FLOW`` is written. Commands written while
``STATUS[2]`` is set are dropped.

A ``SNAPSHOT`` sends a request toggle the other way. The core copies every
counter into a holding register and acknowledges, and the ring side copies the
holding register. A ``SNAPSHOT`` written while one is in progress causes one
more snapshot after it.

The slice's ``STATUS`` bits mean:

* ``[0]``: a configuration transfer is pending or in flight.
* ``[1]``: a snapshot is pending or in flight.
* ``[2]``: the core end is held. That covers either reset and the few cycles
  after it ends (about 2 ``clk`` plus 2 to 3 ``ring_clk`` cycles) in which the
  two ends re-align.

Each end keeps a synchronised copy of the far end's reset. While either reset
is asserted, and as it ends, each end copies the far toggle into its own
reference and acts on nothing. After either reset ends, the node sends its
whole configuration again. That first transfer loads the configuration and
re-aligns the command toggles but carries no command: the ring end strips
them and the core end ignores any. A command already queued goes in the
transfer after it. A snapshot that meets a reset of either end is dropped:
``STATUS[1]`` returns to 0 and the copies keep their values.

Nodes are addressed by hop count, so the slices need no identity straps.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - arrival port
     - port register at the north pins, eight input-credit counters, registered
       ``arr_ready``
   * - arrival fan-out
     - a buffered bus down the stem and along the spine: the 65 descriptor bits
       with the local flow, one valid for each slice, and the credit returns
   * - release merge
     - one merge in each half (8-entry buffer per slice, fullest first within
       a bound of four grants), then the root at the centre and the release
       port register
   * - spill merge and packer
     - one fair merge in each half (4-entry buffer per slice), then the root
       and a 16-record store at the centre
   * - AXI4 master
     - AW, W and B channels, spill ring addressing, a queue of 8 issued
       bursts
   * - ring head and return
     - the top node (hop 0) at the centre, and a two-stage return path from
       slice 7 to the west pins
   * - reset synchronisers
     - one per clock, then three pipeline stages to every slice and to the
       top's own logic
   * - SACK merge
     - rev B only (see Revisions): a 6-entry buffer per slice, one merge in
       each half, the root and a 2-entry port stage at the north pins. Rev A
       drives every SACK output low.

Arrival port and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The top holds up to 8 input credits for each slice. Its counters reset to 0,
and each slice returns its 8 initial credits as 8 ``arr_credit`` pulses after
its context sweep. An accepted descriptor leaves the port register at once if
its slice has a credit. Otherwise it waits there and ``arr_ready`` is low until
the credit comes back, which holds back arrivals for every slice. After a core
reset the top raises ``arr_ready`` only once every slice has returned a
credit.

The credit loop runs from the dispatch register through the slice's port
register, its count of credits owed, its ``arr_credit`` register, the top's
credit return register and the credit counter back to the dispatch decision:
six ``clk`` cycles. Eight credits keep one slice at full rate with two to
spare. If placement needs the spare latency cycle for a fan-out register, and
the credit return gets a matching register, the loop grows to eight and still
fits.

Release merge
~~~~~~~~~~~~~

Each half merges its four slices from per-slice buffers of 8 entries, and
the root at the centre merges the two halves. A slice with releases waiting
gets at least one eighth of the release link:

* A buffer with an entry waiting is served at least once in every four grants
  of its half.
* A half with an entry waiting at the root is taken at least once in every two
  grants of the link.

Within those bounds the fullest buffer goes first, and buffers of equal level
are served round robin from the slice after the last one served. Each buffer
counts the grants of its half to the other buffers since it was last served or
became non-empty (0 to 3). When k waiting buffers have each been passed over
4 - k times or more, only those k can be served, which is the earliest
deadline rule for four buffers with a deadline of four grants, so no count
passes 3. The root takes the half that was passed over at the last grant if it
still waits, and otherwise the half whose fullest buffer holds more entries,
alternating on equal levels, so with both halves waiting it alternates. Each
half registers the level of its fullest buffer, and the root registers its
choice, so that no compare sits on the path along the spine. It therefore acts
on levels two cycles old. The release flow is ``{local flow, slice index}``,
with the half as the top bit of the slice index.

An entry popped from a slice buffer waits behind at most three entries of its
half (the half's output register and the root's two-entry stage), each taken
within two grants of the link, so a lone descriptor reaches the port register
within 14 grants of the link after it enters an empty buffer.

The release link carries exactly the arrival rate, so its backlog takes up
the swing of the held descriptors (see Back-end queues). Served longest
first, the backlog spreads over the buffers of the slices whose deadlines
allow it, before the release queue of any slice starts to fill. With every
slice waiting, the two bounds leave no choice and each slice gets exactly one
eighth, while the busiest of eight slices carries about 15% of 256 random
flows. The busiest slice then takes up the backlog in its own 8 entries and
its release queue, which is sized for that (see Back-end queues).

The buffer depth equals the slice's release credits, because a credit goes
back only when its entry is popped. A credit taken at S5 is free again 6
cycles later (S6, S7, the slice's output register, the top's buffer, which can
pop it at once, the credit register and the slice's credit counter), so 6
credits let one slice alone release at full rate. The 2 further entries of
each buffer add 16 entries of backlog.

The root takes each half through an elastic stage of 2 entries with a
registered ready, so no ready path runs along the spine. The release port
register has one spare entry, so ``rel_ready`` only steers the port's own
flops. The W channel's port register is built the same way.

Spill merge, packer and AXI4 master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each half merges its slices' spill records round robin from buffers of 4
entries, one for each spill credit. With the same credit loop of 6 cycles,
one slice that spills back to back gets 4 cycles in 6. The
root at the centre takes one record per cycle, alternating between the halves
when both have data, into a store of 16 records, which is one full burst.
Records are laid out as in the interface specification, two to a 256-bit
beat, record ``n`` in the lower half when ``n`` is even. The unused half of a
beat that carries one record is 0, with its strobes low.

A burst is issued when 16 records wait or when the flush timer has reached
``FLUSH_CYCLES``, and takes the smallest of:

* the records waiting
* the free space of the host ring
* the records up to the next 256-byte boundary
* 16

A burst therefore never crosses a 256-byte boundary and never wraps the ring.
The flush timer starts when a record reaches an empty packer. A burst that
leaves records behind does not restart it, so those records may go early but
never wait longer than ``FLUSH_CYCLES``. ``FLUSH_CYCLES`` 0 flushes at once.
A consumer index that makes the producer index minus the consumer index
exceed the ring size counts as a full ring.

AW handshakes are at least 2 cycles apart, whatever ``axi_awready`` does.
The master keeps at most 8 bursts waiting for B, one entry of its burst
queue each. W beats may go before their AW handshake, in AW order.
``axi_bready`` is high whenever the master is out of reset. A response other
than OKAY is not retried. The top node's counters count as follows:

================== ==========================================================
counter            counts
================== ==========================================================
``SPILL_PRODUCER`` records given to issued bursts (the producer index)
``RECORDS``        records carried by W handshakes (one or two a beat)
``BURSTS``         B handshakes
``WRITE_ERRORS``   B responses other than OKAY
================== ==========================================================

The core turns the spill ring on only with a load, which takes base and size
together:

* Writing 1 to ``SPILL_ENABLE`` sends a load. It clears the ring-side
  consumer index and the core's producer index. A write of 1 while the ring is
  enabled loads again.
* A later write of ``SPILL_BASE_LO``, ``SPILL_BASE_HI`` or
  ``SPILL_SIZE_LOG2`` takes effect only with the next write of 1.
* A write of 1 while the top node's core end is held (during either reset and
  the few cycles after it) is ignored, and the reply carries 0.
* Either reset clears ``SPILL_ENABLE``, the ring-side register included.
* ``SPILL_SIZE_LOG2`` reads back the value written. The core uses it clamped
  to 4 to 20.

While ``SPILL_ENABLE`` is 0, bursts already issued complete and new records
wait, so spills back up into the slices, then into the job queues, and then
into the arrival link.

Ring head and return
~~~~~~~~~~~~~~~~~~~~

The top node sits at the centre beside the packer and the AXI4 master, whose
configuration and counters it serves. The ring enters at the west pins, runs
along the spine to the top node, back to the west edge of slice 0, through the
slices from west to east across the channels, and returns from slice 7 along
the spine to the west pins through two registers. A word therefore takes
11 ``ring_clk`` cycles from ``ring_in`` to ``ring_out``: one in the top node,
one in each slice and two in the return path.

Reset synchronisers
~~~~~~~~~~~~~~~~~~~

Each reset pin drives a ``rob_reset_sync`` (asynchronous assertion, release
through two stages). Its output goes through three pipeline stages to every
slice and to the top's own logic, each copy with its own stages so that the
last one can be placed beside the logic that it resets. All core flops leave
reset on the same ``clk`` edge, and all ring flops on the same ``ring_clk``
edge. The synchroniser flops are the only non-scan flops. In test mode the
synchroniser passes the pin straight through, so the tester controls reset.

The pipelined reset reaches the logic three edges after the pin falls. So that
no transfer starts into a reset, the outputs that offer or accept a transfer
(``arr_ready``, ``rel_valid``, ``axi_awvalid``, ``axi_wvalid``,
``axi_bready`` and ``ring_out_valid``) are gated with the synchroniser output
of their own reset, which falls with the pin. The inputs of the same
handshakes (``arr_valid``, ``rel_ready``, ``axi_awready``, ``axi_wready``,
``axi_bvalid`` and ``ring_in_valid``) are gated in the same way, so they are
ignored from the moment the pin falls.

Pipeline and latency
--------------------

The slice pipeline carries one arrival and one release per cycle:

======= ================================================================
stage   work
======= ================================================================
S1      slice port register, context read address, command entry
S2      context read (macro), segment pool read by the context's pointer
S3      context and bitmap registered, with the bypass of the two older
        results
S4      classify, head advance, allocate and detach (the one-cycle loop)
        with the bypass of the previous result, job registered
S5      job select, bank request, credit taken
S6      bank read (macro)
S7      ECC correct, slice output register
======= ================================================================

In-order latency, from the arrival pins to the release pins without contention
and with the slot read in the path:

======= ================================================
edge    register
======= ================================================
1       top arrival port register
2 to 8  slice S1 to S7
9       release merge, half level
10      release merge, root
11      release port register
======= ================================================

That is 11 of the allowed 12 cycles. A carried descriptor takes the same 11
edges, because an idle release engine passes it through S5 to S7 at once. The
spare cycle is kept for one more register on the fan-out, which runs about
500 um from the port register at the top of the stem to slice 0 (126 um down
the stem and about 376 um along the spine).

Throughput
~~~~~~~~~~

* The arrival link takes one descriptor per cycle whenever the slice that it
  is steered to holds a credit. A slice takes one arrival per cycle except
  while a command takes S1 (two cycles when it interrupts a stream) or the back
  end withholds arrivals.
* The release link carries one descriptor per cycle. Each slice can release one
  per cycle, and a release of a run of ``n`` held PSNs takes ``n + 1`` cycles
  at its output. Over any long window releases cannot outnumber arrivals.
* The spill root takes one record per cycle. An AXI4 beat carries two, so the
  W channel needs about half of the cycles to keep up with it.

The testbench's workload run offers an arrival of one of 256 flows in every
cycle, the flow picked at random. Each flow has a random 12-bit flow index,
which places it on a slice at random, and a random start PSN. Each flow's
PSNs arrive in random order within a window of 4, so no PSN is more than 3
places from its order. Accepted arrivals and releases are counted over 60,000
cycles after the first 3,000. The run must accept at least 99.9% of the
offered arrivals and release in at least 99.5% of the cycles, and a
light-load run must show an in-order latency of at most 12 cycles.

Clocks and modes
----------------

============ ========= ===========================================================
clock        period    notes
============ ========= ===========================================================
``clk``      1.10 ns   909 MHz, setup at SS (0.63 V, 100 C), hold also at FF
                       (0.77 V, 0 C), 5% OCV, uncertainty 33 ps setup and 8 ps
                       hold
``ring_clk`` 4.0 ns    250 MHz, asynchronous to ``clk``, same corners and
                       uncertainty
shift        10 ns     both clock ports at 100 MHz in mode ``shift``
============ ========= ===========================================================

Modes are ``func`` (``scan_en = 0``, ``test_mode = 0``) and ``shift``
(``scan_en = 1``, ``test_mode = 1``). The only crossings are the ring node
handshakes and the resets:

* the configuration image (ring to core), qualified by the synchronised
  request toggle
* the counter holding register (core to ring), qualified by the synchronised
  acknowledge toggle
* the toggles and the far-reset copies, through ``rob_sync`` two-flop
  synchronisers
* the reset pins, through ``rob_reset_sync``

Crossing paths keep a ``set_max_delay`` of one ``clk`` period (1.1 ns), without
clock latency, and have no hold check. The reset pins keep a bound of one
period of their own clock, so every synchroniser flop sees the assertion in the
same cycle. The slice-to-slice ring hops and the ring return are on
``ring_clk`` alone.

Resets
------

Each reset is asserted asynchronously at its pin and released through its
synchroniser and pipeline. Either may be asserted alone or together with the
other, at any time.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - state
     - core reset alone (``rst_n``)
     - ring reset alone (``ring_rst_n``)
   * - pipelines, FIFOs, pool, wheel, jobs, write buffers, merges, packer
     - cleared, and descriptors in flight are lost
     - untouched, and traffic goes on
   * - context table
     - swept to zeros in 128 cycles (all four banks in parallel) with
       ``arr_ready`` low, then 8 credits are returned by each slice
     - untouched
   * - descriptor banks
     - not cleared (no slot is read before it is written)
     - untouched
   * - AXI4 master
     - cleared with no burst left open, since the fabric port shares ``rst_n``
     - bursts already issued complete, and no new burst starts while
       ``SPILL_ENABLE`` is 0
   * - configuration
     - the core copy returns to defaults and is reloaded by the ring node's
       resend, which completes well within the sweep
     - registers return to their reset values. The core keeps its old
       configuration until the resend of the defaults lands.
   * - ``SPILL_ENABLE``
     - cleared, in the core and in the ring node
     - cleared
   * - counters
     - the core counters are cleared, and the ring copies keep the last snapshot
     - the core counters go on, and the ring copies are cleared
   * - ring words
     - the ring keeps running, reads return the copies, and ``STATUS[2]`` reads 1
     - words inside the ring are dropped
   * - commands in flight
     - lost
     - may or may not execute
   * - snapshots in flight
     - dropped
     - dropped
   * - ports
     - ``arr_ready``, ``rel_valid``, ``axi_awvalid``, ``axi_wvalid`` and
       ``axi_bready`` low from the first moment of the reset, and the inputs
       of their handshakes ignored
     - ``ring_out_valid`` is low, and words offered on ``ring_in`` are dropped

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last until every flop that it clears has taken it, and until the
far end of each ring handshake has seen it. The count runs from the pin's falling
edge and adds one cycle because an assertion just before an edge may be seen
only on the next one.

The ring reset alone has the longest chain:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - ``ring_clk`` edge
     - ns from the pin
   * - synchroniser output falls
     - asynchronous
     - 0
   * - pipeline reaches every node
     - 3
     - 12
   * - node flops take the reset, words in the ring are dropped
     - 4
     - 16
   * - ring-end handshake flops take their late copy of the reset
     - 6
     - 24
   * - one more cycle for an assertion just before an edge
     - 7
     - 28

The core end sees the ring reset through a two-flop ``clk`` synchroniser on
the pipelined reset, so it is held within that chain as well.

The core reset alone takes 3 ``clk`` cycles through the pipeline, one for the
core flops and the core end of the handshakes to take it, and one more for an
assertion just before an edge: 5 cycles (5.5 ns). The core end stays held as
long as the pin is low, and the ring end sees that through a two-flop
``ring_clk`` synchroniser, which needs it for at least 2 ``ring_clk`` cycles
(8 ns).

The longest chain is 28 ns (7 ``ring_clk`` cycles). The specification sets 48 ns
(12 ``ring_clk`` cycles) for each reset, which leaves 5 ``ring_clk`` cycles
of margin. The testbench applies each reset at exactly 48 ns, alone and
together, from a random start state and in every cycle of a configuration and
of a snapshot transfer.

After a reset ends
~~~~~~~~~~~~~~~~~~

After ``rst_n`` rises, the synchroniser releases on the second ``clk`` edge and
the pipeline on the fifth, and the core logic runs from the sixth. The context
sweep takes the next 128 cycles and ends on edge 133, the first credit pulse
leaves each slice on edge 134, and ``arr_ready`` rises on edge 138 (one edge
later when the synchroniser's first stage resolves late). An arrival offered
earlier is not accepted, and one offered in the first cycle that
``arr_ready`` is high is. The configuration resend reaches the core about
30 ns after the release, well inside the 141 ns of the sweep, so the first
arrival already sees the programmed configuration.

After ``ring_rst_n`` rises, the synchroniser releases on the second
``ring_clk`` edge and the pipeline on the fifth. The ring takes a word
captured on the sixth edge or later (one edge later when the synchroniser's
first stage resolves late), and a word captured on the fifth edge or earlier
is dropped. Commands written while ``STATUS[2]`` reads 1 are dropped (see
Ring node), so software waits for it to read 0 after either reset.

Scan and clock gating
---------------------

Every flop is a scan flop with a synchronous reset (or no reset, for pure
datapath) except the reset synchroniser flops. There are five chains at both
levels: chains 0 to 3 on ``clk`` and chain 4 on ``ring_clk``. Chains never mix
clocks, so no lockup latches are needed. The chains run from the west pins
through the top's own flops, then slice 0 to slice 7, and back to the west
pins. ASAP7's only scan flop (``SDFH``) has only ``QN``, so every stage
inverts, and the shift simulation accounts for that. A chain must not end on
the first stage of a synchroniser. The scan ports are declared in the RTL. A
slice drives ``scan_out`` 0 in RTL, and the top connects the slices in chain
order.

The chains are stitched by location after global placement and again leaf by
leaf once the clock tree is built. The slice cuts its ``clk`` flops into four
chains of nearly equal length. At the top each chain runs through the eight
slices and then through the top's own segment of its clock domain, behind
slice 7, back to the west pins. Chain lengths, read from the slice's routed
database (run 12) and the top's placed database:

===== ============ ========== ============= ========
chain clock        a slice    top segment   total
===== ============ ========== ============= ========
0     ``clk``      2,335      2,466         21,146
1     ``clk``      2,336      2,466         21,154
2     ``clk``      2,336      2,466         21,154
3     ``clk``      2,336      2,466         21,154
4     ``ring_clk`` 626        500           5,508
===== ============ ========== ============= ========

Clock gates are ``rob_clock_gate`` wrappers around ``ICGx2_ASAP7_75t_L``.
``scan_en`` drives every gate's ``SE``, so all gates are open in shift. Each
entry of a queue or buffer has its own gate (the slice's job queues, write
buffers and detach queue, the top's merge buffers and spill store). The gated
flops hold data only and have no reset, so no reset waits on a gate's enable.
No gate stands in front of a synchroniser or a reset pipeline stage.

The slice's synthesis adds a gate (``ICGx2_ASAP7_75t_L``) on each further load
enable shared by 8 flops or more, since the kit has no flop with an enable and
each enabled bit would otherwise carry a hold multiplexer. It gates registers
with no reset and registers whose synchronous reset acts only while the enable
is high; a register whose reset overrides its enable keeps its multiplexers.
Synthesis ties these gates' ``SE`` low, and the scan swap on the floorplan
joins it to ``scan_en``, so they too are open in shift. The gates add no flop,
so the chains keep their lengths.

Clock trees
-----------

Each slice builds its own ``clk`` and ``ring_clk`` trees from its clock pins
(BUFx4 to BUFx12, LVT, clusters of up to 24 sinks within 40 um). The tree
builder would give the SRAMs a tree of their own and clock them well ahead of
their registers, so the flow takes the SRAM clock pins off the net before the
tree is built. Afterwards each gets a leaf of its own, a copy of the nearest
register leaf's buffer fed one level above that leaf, so the SRAMs are not
clocked after their registers. The clock gates are sinks of the main tree,
and each gated net gets its own small tree.

Clock wires are estimated on M5, where the trees are routed (M4 and above),
and not at the platform's mean of 51 ohm/um. The flow reads its wire script
only as ``LAYER_PARASITICS_FILE``, which both levels set from slice run 20
and top run 23 on (see the run records). Sign-off reads extracted parasitics
either way.

The top builds its ``clk`` tree on its own registers and clock gates. The
slices' ``clk`` pins are taken off the net before the tree and fed from a
binary trunk along the spine (root at the foot of the stem, one branch to the
middle of each half, one to the middle of each pair of slices, a tap under
each slice's pin), so all eight see the same buffers and nearly the same
wires. The top's registers and clock gates are split by position into a
west, a centre and an east group, each on a root buffer of its own, and the
builder makes one tree below each root. After the tree the west and east
roots are fed from the trunk's half branches and the centre root (the stem's
logic, within 100 um of the stem) from the trunk's root. A path between a
slice and the top logic below it then shares the trunk down to its half,
which earns 18 to 30 ps of clock reconvergence credit where a common tree
root earned none. Delay stages ahead of each group root and each slice tap
bring every group's mean and every slice's registers (pin plus the midpoint
of the slice's own tree) to the latest of them, balanced on the mean of SS
and FF. Each slice's
``ring_clk`` pin has a tap in the spine under its channel, and one driver in
the middle of the spine feeds the eight taps. The top's chain segments are
stitched again leaf by leaf as in the slice.

The scan chains are stitched again once the tree stands, leaf by leaf (leaves
in serpentine order, flops in serpentine order inside each leaf). A shift path
inside one leaf sees almost no skew, so this removed most of the hold buffers
that shift paths between leaves needed (see the run records).

Timing repair after the tree reads the SDC again with the built tree, so the
port budgets count from the mean clock arrival at the registers. Repair
keeps 20 ps of setup and 15 ps of hold margin at SS and FF. The hold margin
covers the few ps by which flat timing reads hold inside a slice worse than
the slice alone. At the top, design and setup repair run again on the global
routes. Hold repair on global routes, and on extracted wires after routing,
took minutes a buffer in this OpenROAD, so the top's hold rests on the tree
step until the ECO rounds on the global routes below.

ECO on the global routes
------------------------

The top's route stage runs in three parts: the global route with the flow's
design and setup repair on the global routes, then ECO rounds on the global
routes' parasitics (``route_eco.tcl`` with ``ECO_MODE=global``), then one
detailed route of the whole top. Each round is two OpenROAD sessions: the
first times the database at SS, TT and FF on the global routes, with the
SDC read again on the new wires as sign-off does, and writes what is left;
the second edits, holds every other cell in place while it legalises the new
ones, and routes the changed nets with the incremental global router. A
round that finds nothing ends the rounds; there are three at most. The edits
and their targets:

=============================== ============================ ==========================================
finding                         target                       edit
=============================== ============================ ==========================================
clock-pin slew at TT            48 ps (limit 60)             driver copied per 40 um cluster of sinks,
                                                             or a BUFx16f for a single sink
slew at SS                      260 ps (limit 320)           BUFx6f at the driver
slice input slew at SS          150 ps                       BUFx4f under the pin
hold at FF and TT               +10 ps                       chain of BUFx2 at the endpoint, if setup
                                                             has three times the added delay
setup at SS                     +25 ps                       the widest net on the path split by
                                                             copies of its driver, per 40 um or
                                                             20 sinks
=============================== ============================ ==========================================

The targets keep a margin for the step from global routes to extracted
wires: on run 23 setup fell by 21.7 ps from one to the other, and 42 pins
that the repair on the global routes had left under 290 ps came out over
320 ps. Hold rose by about 6 ps. On run 35 the step was larger on hold
between clock groups: the worst hold at FF went from +9.7 ps on the global
routes to -14.7 ps on the extracted wires, on paths launched in the centre
group and captured in the west group, whose clock skew at FF grew from
53.6 to 75.6 ps (the centre group's leaf wires came out faster than the
estimate and the trunk's west half slower). The +10 ps target does not
cover that step, which stays open (run records, Top ECO). On run 55 the
worst hold at FF went from +10.1 to -9.1 ps: the gated entry branches came
out 6 to 14 ps faster than their estimate, and the leaf nets of the ECO's
clock driver copies up to 12.6 ps slower (run records, Tops 53 and 54).

The slice's Liberty view gives each input check as a single value, taken
with the slice's own port driver on a short wire, so at the top a slow edge
at a slice input was timed too kindly: ``u_slice0/arr_psn[7]`` read +127 ps
at the top and -40.6 ps in flat timing on run 23, with an edge of 900 ps at
the pin. Neither the flow's repair nor sign-off limits the slew at a block's
pins, since the view has no limit there, so the ECO holds it to 150 ps at SS.

The global router keeps a clock net to the clock layers (M4 and up) only
where the net has no leaf, so a net that drives a clock pin may run on M2
or M3. The slices' ``ring_clk`` tap nets run about 91 um from the tap in the
spine up a channel, or the die's edge, to the slice's pin, and the router put
them on M3 (run 23: 93 to 147 ps at the pins at TT). Their guides are
therefore drawn again after the last round (``top_clock_taps.tcl``): M4 from
the tap to a gcell column that no M7 strap crosses, M7 up that column at
twice the width and spacing, and M4 along the pin's row into the pin. On
run 30's global routes, read back from the written database, the default
width gave 55 to 60 ps at the pins at TT, against 128 to 139 ps on M3. A
first version on M5 with twice the width and spacing on M4 and M5 left
Rect Only markers in detailed routing, since the kit allows only rectangles
on M2 to M5 (run 33). Rev B's ``u_slice0`` tap lies under the slice, so the
column found from it ran over the slice and its stack at the pin's row
dropped onto the slice's M4 to M6 (run 50). Rev B therefore draws the tap
guides once more before its detailed route, with the slices kept out of the
columns as well (``top_clock_taps_b.tcl``). Rev A's columns clear the slices
as drawn.

The first round also draws two M7 straps a net over the middle of each slice
where the floorplan's centre straps had to stand off it
(``top_centre_straps.tcl``). The drop analysis feeds a slice's current into
its M6 pins at their middle, and the stand-off left up to 2.2 um of M6 in
the way (run 23: 1.63% on VDD at the middle of ``u_slice7``).

The same rounds first ran on the routed database (runs 26 and 28), each
followed by the incremental detailed router. On this top that router did not
converge after round 1: it recomputes pin access on the routed database, and
markers against the cells' pins and rails stayed from pass to pass (run
records, Top ECO). A smaller ECO of repeaters and hold buffers (97 cells)
on run 35's routed database showed the same: 371 M1 and 968 M2 spacing
markers that stayed between passes, then DRT-1231 on the same scan-in pin
as before (run 36), and tearing up the nets of the cells beside the new
ones and the net on that pin changed neither (run 38).

The routed top's last misses are therefore mended by one round on the routed
database (``routed_eco.tcl``): an analysis session on extracted wires, then
an edit session that puts a repeater halfway between each net over 280 ps at
SS and its far sinks, and a chain of BUFx2 at each hold endpoint under +10
ps at FF or TT, legalises only the new cells, takes the wires off every
signal and clock net and routes the whole top again from its guides. The
incremental global router keeps the guides of the nets that the round did
not edit, so the detailed router starts from the same guides as the route
stage's, the ``ring_clk`` tap nets' M7 guides among them. The stage then
extracts and times the result and reports it (``route_eco.tcl`` with no
rounds), as the flow's own reading of the routed top. The round edits only
where the routed database, as the flow's extraction reads it, has a hold
endpoint under +3 ps at FF or TT or a pin over 310 ps at SS; otherwise the
database goes on untouched. Those margins cover the difference between the
flow's extraction and sign-off's (hold: -14.7 against -14.7 ps on run 35,
+7.2 against +6.6 ps on run 46; slew: equal pin for pin on run 23), while the
round's targets of +10 ps and 280 ps also cover the new route of every net.

A marker that the router leaves after its last pass is mended in a stage of
its own (``route_repair.tcl``), between the routed ECO and the final stage.
Runs 40 and 41 ended on one M2 spacing marker between ``u_slice4`` and the
net from a buffer in the strip to the slice's west-edge input
``ring_rst_n``, whose guides ran up the last M3 gcell column beside the
slice's edge; in run 41 routing that net, and then every net with a guide
within 2 um of the marker, again from the same guides ended on the identical
marker each time. The repair takes a net in a marker that runs from a driver
to one slice pin off that column: its guides are drawn as the ``ring_clk``
tap nets' are, on M4 along the driver's gcell row to a gcell column free of
M7 straps and at least a gcell clear of every slice at both corners, on M7
up that column and on M4 into the pin; a marker of any other kind fails the
stage. Then every signal and clock net loses its wires and the whole top is
routed again from its guides, as in the routed ECO: with the other nets'
wires kept, a new session's detailed router stopped on DRT-1231 (a pin with
no access point) on a register pin that nothing had touched (run 44), as in
runs 36 and 38, while routing from the guides alone never met it. Any marker
left fails the stage, keeping the database. A repaired database is
extracted, timed and reported again as the routed ECO's was.

Floorplan
---------

The die is a strip of 1068.93 x 188.73 um, between the transport receive
pipeline to the north and the host delivery engine to the south. The plan's
first cut of 852 x 146 um assumed slices of 96 x 126 um. The trial synthesis
gave about twice the planned cells (see the run records), so the slice outline
and the die follow from the synthesised cell area instead.

* The eight slices, 123.228 x 161.46 um each, stand in one row along the north
  edge, slice 0 at the west.
* The spine, the top's main logic region, is the 25 um band along the south
  edge under the slices. Its height is set by the track count below.
* The stem, 20.196 um wide between slices 3 and 4, carries the arrival and SACK
  links from the north pins down to the spine and holds the arrival port.
* The other six gaps between slices are plain channels of 9.828 um, crossed only
  by the ring and scan hops.
* 2 um at each end carries the ring between the spine and the end slices' edge
  pins.

The floorplan script derives the die from the slice abstract: eight slices,
six channels, the stem and the slice halos across, and the slice, its halo and
the spine up, each rounded to the site and row grid inside a 0.54 um margin.
The slices' pins sit on the slice's own tracks, so each slice origin also
falls on the strip's M5 pitch in x and M4 pitch in y. Slices therefore step
by multiples of 0.432 um, the common grid of the site and the M5 pitch: the
plain channels come out at 9.828 um, the stem at 20.196 um, and the slices
stand at y = 25.92 um, 0.81 um lower than the site grid alone would put them.

Pins by edge
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 46 12 18

   * - edge
     - pins
     - count
     - layer
   * - north, within the stem
     - ``arr_*``, ``sack_*``
     - 124
     - M5
   * - south, near the centre
     - ``rel_*``, ``axi_*``, ``clk``
     - 441
     - M5
   * - west end, in the spine band
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``rst_n``,
       ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 109
     - M4

At a pitch of two M5 tracks (0.096 um) the north pins take 11.9 um of the
stem's 20 um, and the south pins 42.3 um.

A slice has its data ports and their credits on the south edge between the
bank stacks, ``clk`` and ``rst_n`` at the middle of that edge, the ring input,
``ring_clk``, ``ring_rst_n``, scan and test controls on the west edge, and the
ring output on the east edge. The ring pins sit in the band between the bank
stacks and the context tables, at the same height on both edges, so each hop
crosses its channel straight.

Slice macros
~~~~~~~~~~~~

The macros have all their signal pins on the left edge (M4) and block M1 to M4,
so only R0 and MY are used, always with the pins facing logic. The four
descriptor banks stand as two stacks of two at the west (MY) and east (R0)
core edges, with the bank scheduler and the engines between them. The west
macros stand 1.08 um in from the core edge, since the detailed router found no
path to the pins of a macro flush with it (see the run records). The four
context tables stand along the north edge, two at each side with a 12 um
channel between them, turned to face the classify logic in the middle. Every
macro has a 2 um halo on its east and west sides, where its pins are, and
1 um on the north and south sides.

Spine track count
~~~~~~~~~~~~~~~~~

M7 is vertical, so every top net that runs along the strip stays in the spine
on the horizontal layers. The count takes M4 and M6 only and stays at or
below 70% of their tracks, which leaves the rest for the supply's via stacks,
pin access and detours. The spine's supply uses M1 and M2 rails, vertical M5
and M7 straps and M6 straps along the strip (0.288 um a net, a pair every
5.4 um, about 12% of M6); each M5 strap reaches the rails through a via
stack whose M4 pad takes an M4 track at every rail of its net. The track
pitches are those of the platform's track definition: M4 0.048 um and M6
0.064 um, both horizontal.

The nets of rev B crossing a vertical cut of the spine in the west half, with
each half's merges under its second slice from the stem (slices 2 and 5):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - nets
     - slices 0 and 1
     - slices 1 and 2
     - slices 2 and 3
     - beside the stem
   * - arrival bus (65 bits, valid and credit per slice beyond the cut)
     - 67
     - 69
     - 71
     - 73
   * - release (68 per slice, half output 70)
     - 68
     - 136
     - 138
     - 70
   * - spill (71 per slice, half output 73)
     - 71
     - 142
     - 144
     - 73
   * - SACK, rev B (51 per slice, half output 53)
     - 51
     - 102
     - 104
     - 53
   * - ring (in to the top node, out to slice 0, return)
     - 141
     - 141
     - 141
     - 141
   * - scan (top segment out and back, slice hop, return, enable, test mode)
     - 22
     - 22
     - 22
     - 22
   * - resets and clocks
     - 6
     - 6
     - 6
     - 6
   * - total
     - 426
     - 618
     - 626
     - 438

The widths come from the slice ports: a release is 66 data bits, valid and
credit (68), a spill record 69 bits, valid and credit (71), a SACK record 49
bits, valid and credit (51). A half output adds two slice bits to the flow and
has a valid and a ready. A SACK record carries its kind (arrival or tick) in
bitmap bit 0, which the bitmap itself never uses, so the kind takes no net. A
ring word is 47 bits and passes the west half three times, since the top node
sits at the centre.

The busiest cut lies between slices 2 and 3, where slice 3's streams run west
into the merge and the merged streams run east. Any cut between slices 1 and 2
is crossed by at least two streams of every kind, wherever a four-way merge
stands, so no placement of the merges brings the count near the cut beside
the stem. The east half carries the ring once, so its busiest cut has 532
nets.

======== =========== =========== ============ ==============
spine    M4 tracks   M6 tracks   70% of both  busiest cut
======== =========== =========== ============ ==============
16 um    333         250         408          626 (107%)
25 um    520         390         637          626 (68.8%)
======== =========== =========== ============ ==============

The first cut of 16 um does not hold rev B, nor rev A (522 nets at the same
cut). The spine is set at 25 um. The top's planned 31,000 to 32,900 cells
(about 4,800 um2 at synthesis in rev A, 5,300 um2 as built) take about a fifth
of the spine and stem area (23,800 um2), so the top is limited by its wiring,
not by its cells.

Rev B's strip
~~~~~~~~~~~~~

The count above takes the streams between units. On rev B's first placed top
(run 27) a vertical line through the spine at slice 2's pins is crossed by
936 nets, against 665 in rev A (run 23), since the units' own nets cross it
too, and the global route did not converge there. The overflow stood in the
gcell columns of M5 strap pairs, where the stacks take M4 tracks at every
rail. Rev B's top therefore has a strip grid of its own: the M5 straps of
VDD and VSS alternate 5.4 um apart, each net every 10.8 um, so that a column
loses the M4 tracks of one net's rails and the strip has half the stacks; the
strip's logic draws about 9 mW (rev A), so the rails carry little current.
It is placed at a density of 0.65, and its global route takes a layer
adjustment of 0.22 where the platform gives 0.25. The trials that led there
are in the run records (Rev B top: the strip's global route). Rev A's top
keeps its grid and settings, since its databases were built on them.
With rev A's M5 pairs, rev A's grid generator also joined the channel
between ``u_slice2`` and ``u_slice3`` by a VSS strap on M7 (x 395.84 to
396.384 um, from the strip's top VSS strap on M6 to the core's top edge),
which is a shape of rev A's VSS pin; rev B's grid joins that channel through
VDD instead, so rev B draws that strap itself, as a shape of its VSS pin
dropped onto the same M6 strap (``top_pdn_b_channel.tcl``), and both tops
have the same supply pins.

Two clock steps are rev B's own as well. The top's ``ring_clk`` registers
hang on a tap of the slices' tap net, placed at their centroid, so that the
registers and the slices' ``ring_clk`` pins share the tap tree down to its
leaves (``top_cts_prepare_b.tcl``). Before that, the registers' branch left
the port's repair buffer apart from the slices', and on run 29's global
routes ``u_slice0``'s pin stood 153 ps behind the registers at FF (hold
-109.0 ps into ``u_slice0/ring_in_*``); with the tap, the worst ring hold on
the global routes was -5.9 ps (run 31). And the groups and slices of ``clk``
are balanced again on the global routes, by the same rule as in the tree
step, ahead of the flow's repair there (``top_grt_repair_b.tcl``): in the
strip the global router ran 82.6 um of the trunk's west half on M2, where
rev A has it on M4, and the west group's registers stood up to 90 ps behind
the centre group at FF (run 31: hold -93.3 ps, 1,514 endpoints under +10
ps). A balance on those wires held at neither corner (run 32), since a
branch whose delay lies in M2 wire does not scale between the corners as one
whose delay lies in cells. The M2 wires come from the first global route,
which runs extra iterations against rev B's congestion; nets that the
incremental router routes again keep to the clock layers. So the global
route step's last edit draws the guides of every trunk net again, a via
stack at each pin up to M6, M6 along the driver's gcell row and M5 to a pin
off it, and the balance and the flow's repair run after the step, in
sessions that read those guides from the database, each round in a session
of its own. The delay that a balance buffer adds is measured on the buffers
already placed, so a round in which the router moves a split trunk net does
not mislead the next. A group's mean takes every register below its root,
matched to the timer by the database's names (run 42 found that a match by
the timer's names had left out every register of a bus or an array).

Under slices 5 and 6 the east release and spill buffers and the SACK
merge's east half share the spine. The global placer packed them into its
upper two thirds, next to the slices' pins, at the placement density, and
left the band along the south edge below almost empty; with the hold and
slice-input buffers of the later stages the upper band reached 74 to 84% of
its area, and the detailed route's markers stayed there (run 39). After the
flow's global placement, rev B's top therefore spreads the cells between x
695 and 895 um over the spine's height, column by column (5 um wide): each
column's cells keep their order from south to north and are moved so that
its cell area lies evenly between the core's lower edge and the slices'
halos, the cells nearest the slices' pins staying nearest them; the
spreading falls off to none over 45 um on each side, and the legaliser then
places the cells on rows (``top_band_b.tcl``). Two other forms were run
first (run 47): a partial placement blockage over the upper band before the
whole global placement spread the east as intended but moved the west strip
too, and the global route did not converge there; the placer run again with
the rest of the top held diverged.

Budgets
-------

Port budgets
~~~~~~~~~~~~

Top ports, from the specification's port delays (minimum delays are 0, drivers
``BUFx2_ASAP7_75t_R``, loads 4 fF):

=============================== ============ ========= =====================
ports                           clock        outside   inside the top
=============================== ============ ========= =====================
``arr_*`` and ``sack_*``        ``clk``      495 ps    605 ps
``rel_*``                       ``clk``      440 ps    660 ps
``axi_*``                       ``clk``      605 ps    495 ps
``ring_in_*``, ``ring_out_*``   ``ring_clk`` 1.6 ns    2.4 ns
=============================== ============ ========= =====================

The share inside the top includes the clock uncertainty. Budgets count from
the mean clock arrival at the registers.

Every slice port is registered inside the slice, and the slice takes 35% of
the period on each port. Its constraints therefore carry 715 ps of outside
delay on every ``clk`` port and 2.6 ns on every ``ring_clk`` port, so the
slice keeps 385 ps and 1.4 ns. A ring hop between neighbours then has
4.0 - 2 x 1.4 = 1.2 ns for the channel wire and the uncertainty.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR drop limit of 2.5% per rail is shared out between the levels,
since their drops add: 1.0% inside a slice, fed at its M6 supply pins, and
1.5% in the top, fed at its M7 pins. At the typical corner (0.70 V) that is
7.0 mV and 10.5 mV. The analysis counts 4 mW for each ``fakeram_256x64`` and
3 mW for each ``fakeregfile_128x64``: 28 mW a slice and 224 mW for the eight.
The top's analysis takes each slice's power from that slice's own sign-off run.
The top is fed where the chip grid's M8 rows, one of each net every 15 um,
cross its M7 straps. The feed points are written from each revision's own
grid (``make flow-top-power-sources``), since rev B's straps stand at other
offsets.

A slice is fed where the top's M7 straps cross its M6 supply pins. The strip
has a strap of each net every 10.8 um, and two more straps a net run over each
slice's middle. The slices step by 133.056 um (143.424 um across the stem),
which is not a multiple of the pitch, so each slice sees the strip's straps at
its own offset, and on five of the eight slices the end of a net's pins would
lie 5.7 to 10.0 um from its nearest strap. Where that distance is more than
5.4 um (half the pitch), the floorplan draws one more strap of the net about a
micron inside the pins' end, so no point of a slice's pins is more than 5.4 um
from a feed. The slice's own analysis is fed, for each net, at the crossings
of the slice whose pins run farthest from a feed, and of those the one with
the fewest feed points (``make flow-power-sources``). Without the added
straps the routed slice drops 1.41% on VDD and 1.74% on VSS at its worst
positions, and 0.95% with them (run record Slice feed points).
Timing figures that rest on the SRAMs' typical-only Liberty (218 ps from clock
to read data, 50 ps setup and hold) are estimates, and the SRAM delays carry a
10% derate each way.

Utilisation
~~~~~~~~~~~

Utilisation is the standard-cell area (taps, buffers and clock cells included,
fill excluded) over the core area less the macros and their halos, measured by
the project's own script. Slices start at 51% in rev A so that rev B lands
near 55% in the same outline. The outline is computed from the synthesised
cell area, with 10% growth from synthesis to placement (scan swap and repair
buffers), and keeps the ratio of the plan's first cut:

==================================== ==========
synthesised cell area, 48 segments   6,759 um2
core for 51%, macros and halos       19,579 um2
slice outline                        123.228 x 161.46 um
placed utilisation (run 5)           50.8%
==================================== ==========

The sign-off limits cap the slice's die at 19,900 um2 and the top's at
201,750 um2, so this outline (19,896 um2) cannot grow, and the slice's
utilisation follows from its cells. The queues that reordered traffic needs
(see Back-end queues: the slot search, the release queue of 32 jobs and the
detached queue of 32 segments) raise the slice's cells. Its synthesis puts
a clock gate on each load enable of 8 bits or more (see Scan and clock
gating), which takes the hold multiplexer off every gated register bit, so
the synthesised cell area is 7,257 um2 in rev A and 8,314 um2 in rev B
(7,936 and 9,007 um2 without the gates). The gated registers' clocks arrive
ahead of the other sinks, and the short paths into them lose the delay of
their multiplexers, so the hold repair adds buffers: rev A's slice reads
55.40% placed, 59.73% after the clock tree (4,369 hold buffers) and 59.82%
on the global routes, and rev B's 63.67%, 67.74% (3,502) and 68.04% (run
records Runs 72 to 79, runs 77 and 78), over the aims of 51% and near
55%. Rev A at 51% in this outline needs 7,478 um2 of cells, about 1,290 um2
(15%) less than on its global routes, for the same function. The synthesis
settings and the clock-tree change tried for it, and why none reached it,
are in that record; the miss is open.

A scan flop (``SDFHx1``) is 0.365 um2 and a two-input NAND 0.058 um2, so the
flop count decides whether the slice holds its planned cells.

Vt
~~

LVT is the primary flavour and is used freely, for flops and clock cells
among others. SLVT may be used for at most 35% of the cells of each level,
counted over the final netlist by the project's own script (taps, fill and
decap excluded). No other flavour is used.

Cells
~~~~~

The planned counts are those of the flow's synthesis, flat, with each SRAM and
each slice block counted as one cell:

============= ========= ========= ============= =========
level         rev A     rev B     locked cells  size bar
============= ========= ========= ============= =========
``rob_slice`` 50,200    54,600    46,000        69,000
``rob_top``   31,000    32,900    32,000        48,000
strip         432,600   469,700
============= ========= ========= ============= =========

Rev B adds about 8% in all, in the proportions of the first estimates (25,000
against 23,000 a slice, 17,000 against 16,000 at the top). Those estimates
were not built up from the units, and were about half of what the units hold.
The storage sets the count: the plan gave a slice about 10,000 flops and the
top 10,400, and each flop brings two to four cells of logic (load enables,
read multiplexers, compares, counters). As built, rev A's slice holds 11,985
flops and 236 clock gates on the load enables of 8 bits or more (see Scan and
clock gating), and its top 10,396 flops.

The unit synthesis (run record "Cells by unit", ``make unit-cells``) gives
each unit's share. Since each unit is mapped on its own, rev A's units add up
6.4% above the flat count at the slice (54,923 against 51,629) and
2.4% at the top (35,984 against 35,154), so the unit figures below
are on that basis. The planned column is the plan. The column as built is
rev A's unit synthesis on the current RTL and flow (run record "Cells by
unit", Current RTL):

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - unit
     - planned
     - rev A as built
     - what sets the count
   * - bank scheduler, descriptor banks
     - 16,230
     - 14,685
     - 4 write buffers of 8 entries of 87 bits (slot word, word address, two
       read marks) with their forwarding compares, SEC-DED encode, 4 SRAMs
   * - segment pool
     - 7,640
     - 5,239
     - 48 segments of 27 bits in flops, the free list, the bitmap read at S2
   * - ring node, crossings
     - 5,050
     - 4,328
     - the 391-bit counter snapshot, held in both clocks, and the 72-bit
       configuration image
   * - timer wheel, low water
     - 3,640
     - 3,713
     - 48 expiry compares and three 48-way picks
   * - release and spill engines
     - 5,540
     - 12,242
     - release queue of 32 + 1 jobs of 75 bits, spill queue of 8 + 1 jobs
       of 69 bits (see Back-end queues), the PSN-order mask
   * - input FIFO
     - 2,970
     - 1,671
     - 8 entries of 65 bits, one for each input credit
   * - classify, S4 loop
     - 2,420
     - 2,135
     - offset compares, head advance, the job register
   * - job order, detach queue
     - 2,300
     - 4,461
     - 32 detached segments of 22 bits (see Back-end queues), read counts
   * - counters
     - 2,990
     - 2,941
     - sixteen 32-bit counters
   * - release and spill outputs
     - 2,170
     - 1,684
     - S6, S7 and the port register of each port, with SEC-DED decode
   * - context table, S2, S3, command queue, wiring
     - 2,740
     - 1,824
     - 4 register files, 3 bypassed contexts, 4 clears of 33 bits
   * - slice, at unit synthesis
     - 53,690
     - 54,923
     - 51,629 flat; planned 50,200 flat
   * - release merge
     - 9,440
     - 12,178
     - 8 slices, 6 entries of 66 bits each in the plan, 8 as built
   * - spill merge
     - 7,630
     - 7,816
     - 8 slices, 4 entries of 69 bits each
   * - spill root, record store
     - 4,940
     - 4,936
     - 16 records of 72 bits, one burst
   * - AXI4 master, W port
     - 4,260
     - 4,259
     - the 289-bit W port register with its spare entry
   * - ring head, crossings
     - 3,290
     - 3,294
     - configuration and counters in both clocks
   * - release root, port
     - 2,960
     - 2,472
     - two 2-entry stages and the port with its spare entry
   * - arrival port, ring return, resets, wiring
     - 1,020
     - 1,029
     - 68-bit port register and 8 credit counters, two 47-bit ring stages
   * - top, at unit synthesis
     - 33,540
     - 35,984
     - 35,154 flat; planned 31,000 flat

The slice's storage grew with the queues that reordered traffic needs: the
release and detach rows hold the release queue of 32 jobs and the detached
queue of 32 segments, where the plan had 8 + 1 jobs and 16 segments. The
clock gates take the hold multiplexers off the gated registers, which is
where the pool, banks, input FIFO and outputs read below their plan.

The top's release buffers hold 8 entries a slice, where the credit loop of 6
cycles needs 6 (see Release merge). The 2 further entries a slice, 1,056 flops
in all, take about 3,800 cells of the top's flat count (run record "Cells by
unit", Depths), and the planned count of the top leaves them out. They hold
part of the release link's backlog. The input FIFO keeps its 2 entries for
the spare latency cycle (see Arrival port and credits). The clear queue and
the waiting room of the spill job queue have no derivation either. The plan
counts them as built, and the run record gives the depth that each needs and
the cells it would save.

The locked ``cells`` figures, 46,000 a slice and 32,000 at the top, are twice
the first estimates and are the specification's limits. The sign-off size
check passes a synthesised netlist of up to 1.5 times them (69,000 and
48,000). Rev A as built synthesises to 51,629 and 35,154 cells, 1.12 and
1.10 times the locked figures and 75% and 73% of the bar. Rev B's
slice synthesises to 58,361 cells, 85% of the bar, where the plan put it at
79%, and the plan puts rev B's top at 69% of its bar. The planned size is
held by choosing ``SEGMENTS`` at trial synthesis and by the slice's
utilisation.

Revisions
---------

Rev A signs off first and ships with the SACK port tied off: every SACK output
is driven low and ``sack_ready`` is ignored. The slice already has its SACK
ports, driven low, so its pins stay the same in rev B.

Rev B, the final RTL drop, adds selective-acknowledgement (SACK) export. The
record and the port's rules are given in the interface specification, section
"SACK records". Rev B must close in rev A's die outline, pins, slice outlines
and macro placement, so both are sized for rev B here, and a script compares
the two floorplans.

SACK source
~~~~~~~~~~~

A slice makes two kinds of record:

* An arrival record for each arrival that S4 holds in a slot, with the flow's
  head and bitmap after the hold, from the S4 result register. No other
  arrival makes one, not even a beyond-window arrival that takes a stuck
  segment.
* A tick record for each segment attached after a timer tick's edge, stuck
  ones included, with the owner flow, head and bitmap as the pool flops hold
  them when the record is read.

Each segment keeps a copy of its flow's head PSN in the pool flops. The copy,
the bitmap, the owner and the attached bit are written from the S4 result
register on the same edge, so a tick record shows a state that the flow had
after one S4 step. The bitmap is rotated by ``head[3:0]``.

Arrival records wait in a queue of 8 entries. A tick instead sets a mark on
every segment that is attached after the tick's edge, so a segment attached on
that edge is marked and one detached on it is not. A mark is served by reading
its segment's flops. The output register takes the oldest queued record or,
only in a cycle in which the queue is empty and no arrival record enters it, a
marked segment, round robin from the last one served. It loads only while the
slice holds one of its 6 SACK credits, and it takes a marked segment only
while the slice holds all 6. At most one tick record therefore stands ahead of
a slice's arrival records in the top. An arrival record enters the queue on
the edge on which the pool flops take the same S4 result, so the records of
one flow leave the slice in the order of the states they show. On the slice
port ``sack_bitmap[0]``, which the bitmap never uses, is 1 for a tick record,
so the kind needs no pin.

A mark is set by a tick and by a dropped arrival record of its segment. It is
cleared when it is served, when an arrival record of its segment enters the
queue (that record is at least as new as the tick), and by a detach on the
edge on which the pool flops take it. A detach wins over a set on the same
edge, and a set wins over any other clear.

SACK merge
~~~~~~~~~~

The top merges the streams in two halves and a root like the spill records, so
the spine's wiring stays as counted under Floorplan. Each slice has a buffer
of 6 entries, one for each SACK credit. The top returns a credit on
``sack_credit`` for each entry that it pops. The loop from the slice's output
register through the top's buffer and credit flop back to a usable credit
takes 4 cycles, and 5 with the slice's own register on ``sack_credit``, so 6
credits let one slice alone send one record a cycle. Each half's merge, beside
its release and spill merges, picks round robin among the slices whose buffer
holds an arrival record and, only when there is none, among the others. Each
buffer keeps a count of its arrival records for this, and records leave it in
order. The root at the foot of the stem takes each half through an elastic
stage of 2 entries with a registered ready, prefers a stage that holds an
arrival record, and alternates between the halves when both rank alike. The
port stage at the north pins has 2 entries and a registered ready towards the
root, so ``sack_ready`` steers only its own flops. It drives ``sack_flow`` as
``{local flow, slice index}`` and ``sack_bitmap[0]`` low. Arrival records thus
go first at every level, and tick records fill the free cycles.

Queue depth and tick period
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``sack_ready`` high the port takes one record a cycle, the most that the
arrival link brings in. One slice alone can also send one record a cycle, so
arrival records outrun the port only while slices work off arrivals that
waited in their input FIFOs. A slice holds at most 8 (its input credits), and
after a stall of its back end all 8 can be holds. If all eight slices work off
such a backlog together, each makes 9 records in 8 cycles (the backlog and one
new arrival), sends 6 on its credits and one more as the root serves each
slice once in 8 cycles, and keeps 2. That backlog drains only as fast as
arrivals go unheld, 1 in 16 at worst, so later stalls can find it still there.
The queue holds 8 entries of 48 bits (flow, head and bitmap bits 15 to 1),
room for four such backlogs.

``TICK_CYCLES`` must be at least 16 x 8 x ``SEGMENTS``, 6,144 at 48 segments,
which its reset value of 8,192 meets. A tick marks at most 8 x ``SEGMENTS``
segments in the strip. A segment holds at most 15 PSNs, and each run of holds
ends with the in-order arrival that releases it, so arrival records take at
most 15 of every 16 port cycles (losses and evictions aside). Tick records get
the rest, at least ``TICK_CYCLES / 16`` cycles a tick. A slice with an empty
queue sends a tick record once per credit loop, so its 48 marks take about 240
cycles. With ``sack_ready`` high every mark is therefore served before the
next tick and ``SACK_MERGED`` stays 0, unless arrival records keep one slice's
credits out for a whole tick period. That slice's marks merge at the next tick
and are served once its arrival records pause. A smaller ``TICK_CYCLES`` is
not clamped, and marks still set at the next tick merge.

Back-pressure, races and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SACK source has no path to S1, ``job_accept_ok`` or any other credit, so
arrivals, releases and spills never wait for the SACK port. The top drops no
record. While ``sack_ready`` is low the top's stages and buffers fill, then
the slice queues. An arrival record that finds all 8 entries taken is dropped,
counted in ``SACK_DROPPED``, and marks its segment, so the flow's state goes
out later as a tick record. Each tick adds to ``SACK_MERGED`` the number of
segments that it marks whose mark was already set, whichever event set it.
Tick records are thus delayed and merged, never dropped, and a mark is lost
only with its segment's detach. When ``sack_ready`` rises, the port sends what
the top holds, then each slice's queue, then the marks.

A tick record read before an eviction or ``CLEAR_FLOW`` reaches the pool flops
can show PSNs that the command then spills, and none is read after it. Queued
arrival records of the flow still leave, after a clear if need be. A tick with
the pool dry marks every segment, and low-water evictions remove the marks of
those they detach.

A core reset clears the queues, marks and SACK credits (6 again) of the
slices and the top's buffers and stages on the same ``clk`` edge, so no credit
is lost or doubled. The head copies have no reset. ``sack_valid`` is gated
with the core synchroniser output like ``rel_valid``, and ``sack_ready`` is
ignored from the reset pin's fall. SACK adds no handshake between clocks, so
the minimum reset length stands. A ring reset alone leaves SACK running: a
record offered at the port stays offered, the core keeps ``TICK_CYCLES`` until
the resend of the defaults lands, and the ring copies of the counters clear.

Cells and variants
~~~~~~~~~~~~~~~~~~

Rev B is planned at 54,600 cells a slice and 32,900 at the top (see Budgets,
Cells), about 4,400 and 1,900 over rev A's plan (estimates). About 1,800
of the slice's new cells are flops, mostly the 48 head copies of 24 bits, so
its cell area grows by about 12% and its placed utilisation lands near 57%
(from 50.8%) rather than 55%. The top's SACK buffers alone take 2,352 flops
(8 slices, 6 entries of 49 bits), so its share is nearer 3,000 cells.

Rev A and rev B are variants a and b of both levels (``rob_slice-b``,
``rob_top-b``), built from the same files. The parameter ``SACK_EXPORT`` at
the top of ``rob_slice`` and ``rob_top`` selects them: 0, the RTL default, is
rev A and 1 is rev B. ``rob_top`` hands it to every slice instance, whose
names stay ``u_slice0`` to ``u_slice7``. Rev B's logic (SACK source and merge,
SACK counters and their addresses, the rev B ID) stands in generate blocks on
``SACK_EXPORT``, and the other branch keeps rev A's tie-offs as they are.
``make flow-final LEVEL=... ROB_VARIANT=b`` builds in ``build/flow/LEVEL-b``
with ``SACK_EXPORT`` 1, and variant b of the top reads variant b's slice
views. Variant a builds in ``build/flow/LEVEL`` as before.

Variant a's synthesised netlist must not change with rev B's RTL. A project
check synthesises variant a of each level and compares ``1_2_yosys.v`` byte
for byte with the netlist of the last commit that changed variant a on
purpose (the slice's clock gates of synthesis), and its ``-broken`` twin must
fail on a copy with one cell changed. The floorplan stage hashes that netlist,
so an unchanged one also keeps rev A's databases from the floorplan on.

Model checks
------------

Two Murphi models check the ordering protocol (``make model``, rumur). The
message model has two flows sharing one segment, four slots, PSNs modulo 16 and
up to two waiting commands. It checks that every accepted PSN leaves exactly
once, that releases are in order and never behind the head, that spill reasons
match the offset and that eviction spills are in PSN order, with liveness. It
leaves out pipeline timing, the timer wheel, SACK and ECC. Run with the plan's
eviction rule (the initialised bit cleared), it releases a late PSN behind the
head, which is why an eviction keeps the head.

The pipeline model clocks S1 to S7 edge by edge with the context table, pool
bitmaps, free list, job queue, one write buffer and the reader. It checks
ownership, data, order, queue overflow and progress. The full size (two flows,
two segments, PSNs modulo 16) did not finish in 15 minutes, so it runs as one
flow with two segments at PSNs modulo 8, two flows with one segment and a
bounded number of arrivals, and scripted sequences at PSNs modulo 16 for the
three-visit and queue cases. It leaves out SACK, ECC, the sweep, clears, stuck
segments and wheel timing, and has one bank. A write in the model waits for
the older reads only when a release read of its slot is pending, as in the
RTL. Its weakened variants fail as intended: a single busy bit per slot, a
segment freed at detach, a bypass one result short, an accept margin of four
jobs and a slot search that leaves out the job that the reader is working on.

Two differences from the RTL stand. The model has one more register between
the context read and the S4 result than the RTL, so it checks a bypass of four
results where the RTL needs three; the RTL's count rests on the bench's
same-flow gap cases. At the model's timing an accept margin of four jobs
overflows its job queue. The RTL's margin of four was derived for its own
pipeline timing. The bench's back-pressure run holds that sequence (eight
in-order arrivals of two interleaved flows behind a plug of a third, with
releases stalled) in 19 variants, and every descriptor leaves once and in
order. With the margin cut to three jobs the same case fails.

Project checks
--------------

The sign-off command does not measure the Vt mix, the slice utilisation, the
channels between slices, the scan shift or the state of the control outputs
after reset, so the project checks these with its own scripts
(``mk/checks.mk``). Each check has a ``-broken`` twin that writes a faulty copy
under ``build/checks`` and passes only when the check fails on that copy for
the fault put in. ``make checks`` runs every check and every twin on both
levels and lists the ones that failed.

A check that cannot run fails. A missing database or netlist, a tool error, a
bench that does not build or a log without its verdict line is never a pass.

Netlists and models
~~~~~~~~~~~~~~~~~~~

The gate-level checks read a level's final netlist (``6_final.v``). While that
does not exist, the scan check takes the placed database (``3_place.odb``)
written out as Verilog without its fill, decap and tap cells. At ``rob_top``
the top netlist is read together with the slice netlist, so every slice
instance is simulated as gates. The standard cells are modelled from the ASAP7
SS Liberty files (LVT, RVT and SLVT) by Yosys ``read_liberty``. Yosys does not
read the clock gates' state tables, so ``ICGx2_ASAP7_75t_L`` comes from the
bench's own model, and the SRAMs from the project's macro models.

The gate-level runs at the top are the slow ones. On this machine, with one
thread, the shift bench of ``rob_top`` takes about 4 minutes to build under
Verilator (5 GB), and the four-state bench of ``rob_top`` about 16 minutes to
compile under Icarus (6.4 GB) and 85 seconds to run. The slice's runs take
about a minute each.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - check
     - target
     - covers
     - leaves out
   * - SLVT share
     - ``check-vt LEVEL=rob_slice`` or ``rob_top``
     - Cells named ``*_ASAP7_75t_SL`` over every cell of the level's final
       database except fill, decap, taps and macros. Fails above 35%.
     - Any database but the final one (``VT_DB`` names another by hand). At
       the top the slices are macros, so each slice is counted at its own
       level.
   * - slice utilisation
     - ``check-utilisation``
     - Standard-cell area (taps, buffers, ties and clock cells included, fill
       and decap excluded) over the core less the union of the macros and
       their halos. Fails outside 49 to 53%.
     - Rev B. The placed database stands in until the final one exists
       (``UTILISATION_DB``).
   * - channels
     - ``check-channels``
     - The gaps between the placed boxes of neighbouring slices in
       ``rob_top``, which must stand in one row. Each plain channel must be
       at most 10 um, and slices must not overlap.
     - The stem between slices 3 and 4 is reported, not checked. The placed
       database stands in until the final one exists (``CHANNELS_DB``).
   * - scan shift
     - ``check-scan LEVEL=rob_slice`` or ``rob_top``
     - The chains are traced in the netlist from ``scan_in[k]`` through SI to
       QN of each scan flop, through buffers, inverters, assigns and the
       slices' scan ports, to ``scan_out[k]``. Every scan flop must be on
       exactly one chain. A 256-bit stream is then shifted through all five
       chains at once under Verilator, with ``scan_en`` and ``test_mode``
       high and both clocks at 10 ns, and must leave every ``scan_out``
       after exactly the traced chain length, inverted once for each SDFH
       stage and inverter on the way.
     - Capture cycles, timing (the netlist runs with zero delay), X (the
       simulation is two-state) and the clock domain of each chain, since
       both clocks run in phase.
   * - four-state
     - ``check-xstate LEVEL=...`` on the RTL, ``check-xstate-netlist
       LEVEL=...`` on the final netlists
     - Icarus, with every flop and memory starting at X and every input
       known. Both resets are held for 60 ns. From the end of reset, and for
       400 ``clk`` cycles at the slice and 600 at the top, no control output
       may be X or Z (slice: ``arr_credit``, ``rel_valid``, ``rel_error``,
       ``spill_valid``, ``spill_error``, ``sack_valid``, ``ring_out_valid``;
       top: ``arr_ready``, ``rel_valid``, ``rel_error``, ``sack_valid``,
       ``axi_awvalid``, ``axi_wvalid``, ``axi_wlast``, ``axi_bready``,
       ``ring_out_valid``). The traffic after the context sweep (an in-order
       release, a held and released PSN, a stale spill and a fresh flow, one
       or two ring words, and at the top one AXI4 burst with its response)
       must complete as well.
     - Data outputs and the ring word fields. Icarus takes the else branch of
       an ``if`` on X, so the RTL run can miss an X that the netlist run
       shows. Resets in mid-traffic and random start states are left to the
       testbench.

Broken inputs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - faulty copy and expected failure
   * - ``check-vt-broken``
     - Every other LVT cell of the final database turned SLVT. The share
       must exceed 35%.
   * - ``check-utilisation-broken``
     - One in ten standard cells removed. The utilisation must fall below
       49%.
   * - ``check-channels-broken``
     - Slice 1 moved 2 um east. The channel west of it must exceed 10 um.
   * - ``check-scan-broken``
     - The first two scan flops of the slice netlist swap their SI nets,
       which must fail the trace. A second copy with one flop's SE tied low
       must pass the trace and fail the shift.
   * - ``check-xstate-broken``
     - The slice's output stage without the reset of its credit counter.
       ``rel_valid`` must go to X.

Flat timing and port-register clocks
------------------------------------

The top is signed off against the slice's Liberty view, so its own timing
leaves out every path inside the slices and reads each boundary path through
the view's arcs. The whole strip is therefore also timed flat in OpenSTA,
and the clock arrival is checked at the port registers of each level before
sign-off sees the routed database.

Flat timing
~~~~~~~~~~~

``make flat-timing`` runs ``scripts/flat_timing.tcl`` in ``sta`` once for
each mode and corner, one after another on one thread:

======= ===================================== ==================================
corner  Liberty                               parasitics
======= ===================================== ==================================
slow    SS (0.63 V, 100 C), LVT and SLVT      ``slow.spef`` of each level
fast    FF, LVT and SLVT                      ``fast.spef`` of each level
======= ===================================== ==================================

Each run reads the corner's kit libraries with the RVT ``INVBUF`` library for
the port driver, and the SRAM views, exactly as the slice's flow lists them.
It then reads the slice's final netlist and the top's, and links ``rob_top``,
so that ``u_slice0`` to ``u_slice7`` are instances of the module ``rob_slice``
and not black boxes. The top's SPEF is read first and then the slice's SPEF
once for each instance with ``read_spef -path u_sliceN``. OpenSTA joins a
slice's port nets to the top's nets across the slice pins, so every boundary
net is timed with its wire on both sides. The top's mode SDC follows, with
``clock_tree_built`` set and propagated clocks, and the SRAM instances take
the same 10% derate as in the slice's own constraints.

The inputs are the files that sign-off writes for each level,
``build/signoff/LEVEL-a/layout/final.v`` and
``build/signoff/LEVEL-a/parasitics/CORNER.spef``. With ``FLAT_SOURCE=flow``
the flow's ``6_final.v`` and ``6_final.spef`` are read instead, and that one
SPEF serves both corners.

A run fails when:

* an input file is missing, a slice is not linked to the slice netlist, or a
  cell with connected pins has no Liberty view (taps and fill have none and
  connect to nothing)
* a driver's parasitics do not reach every one of its loads, in the top or in
  any slice (drivers without a load, such as unused SRAM outputs, are not
  counted)
* setup or hold slack is negative anywhere in the strip
* no endpoint lies inside a slice, or no timed path crosses a slice pin

Each run prints one line and writes its report (worst endpoints by clock,
the worst paths through a slice pin and the worst paths overall) to
``build/timing/flat_MODE_CORNER.rpt``:

====================== ==========================================================
field                  meaning
====================== ==========================================================
``setup_wns_ps``       worst setup slack of the strip (recovery and max delay included)
``hold_wns_ps``        worst hold slack of the strip (removal included)
``paths_in_slices``    timing endpoints inside the eight slices
``slice_setup_ps``     worst setup slack at an endpoint inside a slice
``slice_hold_ps``      worst hold slack at an endpoint inside a slice
``cross_setup_ps``     worst setup slack of a path through a slice pin
``cross_hold_ps``      worst hold slack of a path through a slice pin
====================== ==========================================================

The port budgets are those that the top signs off and hands off. Each run
first writes the top's SDC for its mode and corner with OpenROAD's
``write_sdc`` from the top's final database (the hand-off's script), whose
port delays are plain numbers that count from the top's own reference
register, and times the strip against that file. The mode SDC read in the
flat session would count the mean clock arrival over every register of the
strip, the slices' registers and the SRAMs' clock pins included: on run 35
that reference stood 18 ps (``clk``) and 22 ps (``ring_clk``) earlier at SS
than the top's own, and the flat run read -4.9 ps of hold on
``ring_in_data[24]`` into ``u_ring_node.base[48]``, a path wholly in the top
that its sign-off reads at +17.1 ps.

``make flat-timing-broken`` shows that a broken input fails. It runs the
``func`` mode at the slow corner twice, once with a slice SPEF that does not
exist and once with a copy of the slice SPEF that lost every tenth net. The
first must stop on the missing input, and the second must fail on the nets
without parasitics in ``u_slice0``.

Port-register clocks
~~~~~~~~~~~~~~~~~~~~

``make clock-ports LEVEL=rob_slice`` (or ``rob_top``) runs
``scripts/clock_ports.tcl`` in OpenROAD on the level's ``6_final.odb`` with
its SPEF, or on ``4_cts.odb`` with wires estimated from placement before
routing. Each corner runs in a session of its own with the flow's libraries.
The ``func`` SDC is read after ``set ::clock_tree_built 1``, with propagated
clocks.

The port registers of a clock are the registers that capture a setup check
from an input port and the registers that launch a path to an output port.
Paths bounded by ``set_max_delay`` (the resets) and clock gates are not
counted. A register's arrival is taken midway between its early and late
clock arrival, as for the port budgets. The script reports the smallest, mean
and largest arrival at the port registers, their skew, and the largest
distance of a port register from the mean arrival over all registers of the
clock. It fails when that distance exceeds 5% of the clock's period or 30 ps,
whichever is larger (55 ps for ``clk``, 200 ps for ``ring_clk``).

The script also fails when a port register hangs on its clock port with no
tree buffer above it (a clock gate does not count), because the figures of
such a database are only the port's own wire. ``make clock-ports-broken``
runs it on the placed slice (``3_place.odb``), which must fail for that
reason.

Results
~~~~~~~

Port-register clocks of the routed slice, from ``make clock-ports
LEVEL=rob_slice`` on the slice's ``6_final.odb`` and ``6_final.spef``, the
database that the sign-off run ``rob_slice-a`` judged:

============== ====== ========= ========= ========= ========= ========= ========= =========
clock          corner registers min (ps)  mean (ps) max (ps)  skew (ps) all (ps)  from mean
============== ====== ========= ========= ========= ========= ========= ========= =========
``clk``        slow   220       271.2     280.7     297.9     26.7      284.2     13.6
``ring_clk``   slow   151       159.8     174.8     192.8     33.0      171.4     21.4
``clk``        fast   220       153.2     159.2     168.8     15.6      160.4     8.5
``ring_clk``   fast   151       85.5      95.7      108.9     23.4      94.4      14.6
============== ====== ========= ========= ========= ========= ========= ========= =========

The "all" column is the mean clock arrival over every register of the clock,
and "from mean" the largest distance of a port register from it, against
limits of 55 ps (``clk``) and 200 ps (``ring_clk``). The sign-off run of the
same database counts the same 220 and 151 port registers and reads the same
mean and distance at SS and FF. The same script on the slice's ``4_cts.odb``
of that run, with wires estimated from placement, read about 40 ps more
insertion delay at the slow corner.

Flat timing (``make flat-timing``) of rev A's routed top, run 46, with slice
run 20 passes in both modes at both corners:

======= ======= ================================
mode    corner  worst slack
======= ======= ================================
func    slow    setup +10.0 ps, hold +2.8 ps
func    fast    hold +4.5 ps
shift   slow    hold +16.7 ps
shift   fast    hold +6.6 ps
======= ======= ================================

The port-register clocks of the same top (``make clock-ports
LEVEL=rob_top``) pass. Its port registers of ``clk`` stand within 24.9 ps of
the clock's mean arrival at the slow corner and 39.4 ps at the fast corner,
against 55 ps. Rev B's top has not been run through either check.

Known limitations
-----------------

The design as built has these weaknesses, each accepted:

* A descriptor whose slice has no input credit waits in the top's port
  register with ``arr_ready`` low, so it holds back arrivals for every slice.
* ``STATUS[0] = 0`` means that the last clear has reached the slice, not that
  it has executed. A slice that stalls on release or spill credits queues up
  to 4 clears, and a fifth is dropped.
* A timeout command already in S1 to S3 still evicts after an age restart of
  its segment, up to about 3 cycles later.
* A command in flight when a ring reset starts may or may not execute.

The top-level testbench leaves these open:

* ``EVICTIONS`` is not compared against the reference model.
* Only the first low-water eviction of each of the two directed low-water
  cases is checked for taking the oldest segment. Elsewhere the reference
  model accepts a low-water eviction of any attached segment.
* ``CLEAR_FLOW`` never races arrivals of its own flow.
* ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0, so the bench does
  not exercise scan.

The pipeline model has one register more than the RTL between the context read
and the S4 result, so it checks four bypassed results against its own timing.
The count of three in the RTL rests on the testbench's same-flow arrivals at
gaps of 1 to 5 cycles.
