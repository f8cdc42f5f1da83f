Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each fault below was shown
with a concrete failing case. Rows R1 to R12 come from that review. R13 was
found while working the fix of R1 through. Rows S1 to S5 come from a second
review of the plan after those fixes. Rows B1 to B4 were found while the RTL
and the testbench were built. Rows RB1 to RB5 come from a review of rev B's
SACK export. Every fix is now part of the specification.

Bench runs are those of the top-level testbench, and model runs those of the
two protocol models (``make model``). A row marked pending has no run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Head 100 with 101 to 103 and 105 held. PSN 100 moves the head to 104.
       PSN 119 arrives next and its write reaches the slot of 103 before the
       release read of 103, so 103 is lost and 119 leaves twice. A segment
       freed by an eviction while its reads are still queued fails the same
       way.
     - serious
     - Slot writes wait until every read of an older job has issued, reads
       forward from older buffered writes, and a detached segment is freed
       only when all reads up to its detaching job have issued (Job order).
     - bench reorder (slot reuse with ``rel_ready`` low, job order with
       blockers), bench spill_ring (new flows take segments while a cleared
       segment's spill reads wait behind a stalled AXI4 port), model
       rob_pipeline
   * - R2
     - Flow 5 allocates segment 9 in S4. Two other flows follow. The next
       arrival of flow 5 reads the context before the write lands and is
       bypassed only from S4 and one pending write, so it allocates segment 10
       and segment 9 is lost.
     - serious
     - Every result that the context read cannot see is bypassed, newest
       first. In the pipeline as built that is three results (B1).
     - bench reorder (same-flow gaps of 1 to 5 cycles), model rob_pipeline
   * - R3
     - An eviction that entered at S4 had read no context, so it knew neither
       the head nor the PSN order of the held slots.
     - serious
     - Evictions enter S1 as commands for their flow, read the context like
       an arrival and are ordered with the arrivals around them.
     - bench reorder (eviction meeting an arrival of its flow at every
       distance), model rob_messages, model rob_pipeline
   * - R4
     - Head 0, PSNs 1 to 15 held, 16 to 40 spilled as beyond window. PSN 0
       releases up to 15, the head stops at 16, which has already left, and
       every later PSN is spilled until the PSN space wraps.
     - serious
     - A beyond-window arrival on a flow without a segment takes an empty
       segment marked stuck, so the wheel ages the flow. Its eviction restarts
       the flow from the kept head.
     - bench reorder (lost PSN, beyond-window burst recovered within one
       timeout), bench timeout (stuck segment)
   * - R5
     - After an even number of configuration writes, a core reset alone leaves
       the toggles equal, so the core runs on defaults while the ring reads
       programmed values. A ring reset alone can fake a toggle edge.
     - serious
     - Each handshake end keeps a synchronised copy of the far reset and
       re-aligns its reference toggle during and at the end of either reset.
       The ring node sends its whole configuration after either reset.
     - bench reset_config and reset_snapshot (each reset alone and both, at
       48 ns, in every cycle of a transfer), bench core_reset, bench
       ring_reset
   * - R6
     - A core reset in mid-burst drops ``WVALID`` with beats still owed, and
       late B responses are counted against new bursts.
     - serious
     - The core reset is also the AXI4 interface's reset, shared by the
       fabric port, and the master's handshake outputs fall with the
       assertion (B2). The integration notes state the rule.
     - bench core_reset (reset in the AW, W and B phases, slave reset with
       the block)
   * - R7
     - The locked cell ceilings (46,000 and 32,000) let the size pass at
       three times the estimate.
     - serious
     - None. The ceiling guards against a runaway synthesis, since settings
       alone move the count by half. The planned size is held by choosing
       ``SEGMENTS`` at trial synthesis and by the slice's 51% utilisation,
       which the project's own script measures.
     - trial synthesis of the slice, runs 1 to 3: 50,093 cells at 48
       segments against 23,000. The top's first synthesis (runs 13 and 18)
       gave 34,610 against 16,000. Both are about twice the estimate (run
       records Trial synthesis and Cells by unit). Slice utilisation by
       ``make check-utilisation`` is 52.62% in run 20 and 61.55% in rev B's
       run 25
   * - R8
     - Every net along the strip stays in the spine, since M7 runs across it.
       At the cut beside the stem rev B needs about 482 nets against about
       414 usable M4 and M6 tracks of a 16 um spine.
     - serious
     - Spill streams are merged in each half, and the spine height is set
       from a written count of rev B's nets at 70% of the M4 and M6 tracks.
       The busiest cut (between slices 2 and 3) carries 626 nets, so the spine
       is 25 um (637 usable tracks).
     - track count in the specification (Floorplan). The top's global route
       has no overflow in rev A (runs 23 and 46). Rev B's first (run 27) did
       not converge at the strip's M5 strap columns, where the placed top
       crosses about 1.5 times the counted nets, and rev B routes with no
       overflow on its own strip grid and layer adjustment (runs 29, 48 and
       50)
   * - R9
     - In rev B up to 15 of 16 arrivals are out of order, each with a SACK
       record, and a tick adds 512 records. With ``TICK_CYCLES`` at 1,024 the
       SACK port is oversubscribed.
     - minor
     - Arrival records go first and tick records use the free cycles.
       ``TICK_CYCLES`` is at least 8,192 at 64 segments.
     - bench workload at ``TICK_CYCLES`` 6,144, the lowest that rev B
       allows, which fails below 99.9% of arrivals accepted or releases in
       99.5% of the cycles
   * - R10
     - An out-of-order arrival that finds the pool empty at S4 had no rule,
       and could wait for a free that itself needs S4.
     - minor
     - It is spilled (``pool_dry``). The wheel evicts the oldest segment while
       free segments are below ``LOW_WATER``.
     - bench reorder (pool dry), bench timeout (low water)
   * - R11
     - A flow index given to a new connection with a distant PSN is spilled as
       stale or beyond window for ever.
     - minor
     - A ring command (``CLEAR_FLOW``) sets one flow's head.
     - bench reorder (clear)
   * - R12
     - The kit's ``fakeregfile_128x64`` model has other ports than its LEF, and
       the ``fakeram`` models OR each write into the old word.
     - minor
     - The project writes its own model of each macro.
     - every bench run (segment and slot reuse), sign-off check macros
   * - R13
     - A slot is held, released, held again and released again before the
       first release read issues. The second release marks the slot busy
       again, the first read clears the mark, and the third write overtakes
       the second read. A busy bit per slot cannot tell the visits apart.
     - serious
     - Busy bits are replaced by sequence numbers on every job: a write waits
       for the reads of all older jobs (Job order).
     - bench reorder (job order with blockers), model rob_pipeline
   * - S1
     - A segment evicted with nothing held cleared the flow's head, so a late
       packet behind the old head was taken as in order and rewound the flow.
     - serious
     - The eviction keeps the head, or moves it past the highest held PSN.
       After an eviction that held nothing the flow restarts only on a PSN
       ahead of the kept head, and anything behind it is stale. Empty stuck
       segments get their own restart rule.
     - bench reorder (late PSNs after an eviction), bench timeout
   * - S2
     - Clearing a flow lost its held descriptors and gave no way to set the
       new connection's first PSN.
     - serious
     - ``CLEAR_FLOW`` is an S1 command that spills the held descriptors with
       reason ``cleared`` and writes ``CLEAR_PSN`` as an initialised head.
     - bench reorder (clear with a segment held, clear of a distant
       connection)
   * - S3
     - A reset of either domain alone left the spill ring's indexes out of
       step with the host, so records were written over unread ones or at the
       wrong place.
     - serious
     - Either reset clears ``SPILL_ENABLE``. Enabling loads base and size and
       zeroes both indexes.
     - bench spill_ring, bench core_reset, bench ring_reset
   * - S4
     - A segment in steady use was never freed, because its bitmap never
       emptied for long, and a healthy flow with constant small reordering
       timed out.
     - serious
     - The segment's age restarts at every head advance. A head advance that
       empties the bitmap detaches the segment, which returns to the pool once
       older reads have issued.
     - bench reorder (swapped pairs for longer than the timeout), bench
       workload, bench timeout (age restart)
   * - S5
     - The top's IR-drop analysis had no load for the hardened slices, so it
       would pass with most of the current missing.
     - serious
     - The top's sign-off takes each slice's power from that slice's own
       sign-off run, which is the tool's default for a hardened block. The
       slice's power table gives its SRAM powers.
     - sign-off of rev A's top on run 46: 0.75% on VDD and 1.17% on VSS
       against the top's 1.5%, each slice at 68.21 mW from the sign-off of
       slice run 20. Not run on rev B's top, whose final stage and sign-off
       have not run (run 50)
   * - B1
     - The plan bypasses S4 and the three results behind it, four in all. As
       built, the table takes a write one edge after the S4 result register,
       so an item whose S4 is cycle ``v`` reads a table that already holds the
       result of cycle ``v - 4``. The results to bypass are ``v - 1`` to
       ``v - 3``, and without the ``v - 3`` bypass a same-flow arrival three
       cycles behind reads a stale context and allocates a second segment, as
       in R2.
     - minor
     - The specification gives the register edges and the count of three:
       ``v - 1`` from the loop register in S4, ``v - 2`` and ``v - 3`` at the
       S3 register.
     - bench reorder (same-flow gaps of 1 to 5 cycles), model rob_pipeline
       (its own timing needs four, see the specification, Known limitations)
   * - B2
     - AXI4 requires the master's valid outputs to be low while the reset is
       asserted. The pipelined core reset reaches the master three edges after
       ``rst_n`` falls, so ``AWVALID`` and ``WVALID`` stay high for those
       cycles while the fabric port, which shares ``rst_n``, is already in
       reset. The arrival, release and ring ports have the same gap.
     - serious
     - ``arr_ready``, ``rel_valid``, ``axi_awvalid``, ``axi_wvalid``,
       ``axi_bready`` and ``ring_out_valid`` are gated with the synchroniser
       output and drop with the reset pin. The inputs of those handshakes are
       ignored from the moment the pin falls.
     - bench core_reset (reset in the AW, W and B phases), bench ring_reset
   * - B3
     - A slot write waits for every older read of the slice. With the spill
       ring disabled and a segment spill queued, every younger write waits,
       the write buffers fill and arrivals of every flow of the slice are held
       back, although none of their writes touches the stalled slots.
     - minor
     - A write waits for the older reads only when a release read of its own
       slot is still queued, and never for a spill read, since a segment
       spill detaches its segment and the segment is not written again
       before it is freed (specification, Job order).
     - bench spill_ring (a full ring holds spills until the consumer moves),
       bench reorder (fails with the slot search forced off), pipeline model
       three visits
   * - B4
     - A ring controller that sends its first word on the fifth ``ring_clk``
       edge after ``ring_rst_n`` rises loses it, because the synchroniser (two
       edges) and the reset pipeline (three) hold the nodes in reset until
       then.
     - minor
     - The interface specification, the specification and the integration
       notes state that the ring takes words from the sixth edge. The bench's
       ring controller sends its first word there.
     - bench ring_reset (first word after the reset is served)
   * - RB1
     - One flow sends 15 holds in every 16 arrivals, so its slice makes 15
       SACK records in 16 cycles. With its own register on ``sack_credit``
       the credit loop is 5 cycles, so 4 credits carry at most 4 records in
       5. The queue fills and arrival records are dropped with
       ``sack_ready`` high.
     - serious
     - 6 SACK credits and 6-entry buffers per slice in the top (784 more
       flops, no new spine nets). One slice alone can send one record a
       cycle.
     - bench workload at ``TICK_CYCLES`` 6,144, which after its sustained
       stream sends one flow of slice 5 at 15 holds in 16 for 4,000 arrivals
       and fails on any ``SACK_DROPPED`` with ``sack_ready`` high
   * - RB2
     - At a tick every slice fills its top buffer with tick records, and the
       merges ranked a buffer by its head, so a burst of holds in one slice
       waits behind its tick records at one pop in 8 cycles and about 18
       arrival records are dropped at every tick sweep with ``sack_ready``
       high.
     - serious
     - A slice sends a tick record only while it holds all its SACK credits,
       so at most one stands ahead of its arrival records. The merges and the
       root rank a buffer or stage by whether it holds any arrival record.
     - bench sack_tick_full (all 384 segments open at the second tick, 14
       holds on each of slice 0's 47 flows during the sweep), which fails on
       any rise of ``SACK_DROPPED`` or ``SACK_MERGED`` and on a missing
       arrival record
   * - RB3
     - ``SACK_MERGED`` was defined three ways: once per tick, once per marked
       segment with drops included, and not at all for a drop followed by a
       tick.
     - minor
     - Each tick adds the number of segments that it marks whose mark is
       already set, whichever event set it. The interface table splits
       drop then tick from tick then drop.
     - bench sack_backpressure (``SACK_MERGED`` after a drop then a tick, a
       tick then a drop and a stall across two ticks, against the counts
       that each case expects, and ``SACK_DROPPED`` against the holds that
       the reference model counts)
   * - RB4
     - A flow restarted at offset 2^23 - 1 after an empty stuck segment was
       evicted gives two records whose heads differ by 2^23 + 1 modulo 2^24, so
       the rule that the head never moves back modulo 2^24 fails a correct
       design. The release link's rule has the same edge.
     - minor
     - The modulo clause is removed. Record heads, and the order of
       releases, are checked against the reference model's own sequence of
       heads for the flow.
     - every SACK record and release of the rev B bench runs, against the
       reference model's sequence of heads. The restart at offset 2^23 - 1
       after an empty stuck segment's eviction runs in bench timeout and
       bench sack_backpressure
   * - RB5
     - A segment attached on the tick's own edge could be read as marked or
       not, so one design reports the flow and another leaves it unreported
       until the next tick.
     - minor
     - A tick marks every segment attached after its edge, so a segment
       attached on that edge is marked and one detached on it is not. A hold
       that allocates on that edge gives its arrival record and then a tick
       record.
     - bench sack_tick_full sends holds one a cycle across the first tick,
       so one allocates on its edge, and checks that they split at one edge
       into holds with an arrival and a tick record and holds with the
       arrival record alone. Not checked: on which side of the split the
       hold on the tick's own edge falls, since the split may lie anywhere
       in 16 arrival edges around the tick
