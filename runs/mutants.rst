Surviving mutants
=================

The sign-off command's mutant check of CI on commit ``c839f14`` passed both
bars at both levels, and left nine distinct survivors. We added two cases to
the bench for the four that the bench could reach, and give below the reason
why the other five cannot change any output.

Caught by the new cases
-----------------------

Each mutant was applied by hand to a copy of the RTL, in the named instance
only, and the bench of variant a run on it. The unchanged RTL passes every
run of both variants.

* ``rob_slice_banks.v:142``, bank 0's write buffer held in reset where
  ``release_forward_s7`` reads it. No release read in slice 0 took its word
  from a buffered write. The reorder run on the mutant fails with ``release
  flow 1856 PSN 2001 handle 0 length 0 error 0 not expected``.
* ``rob_slice_bank.v:109``, bank 3's ``spill_match`` stuck at 0. No spill
  read in slice 0 met its slot's write still in bank 3's buffer (the cases
  that do run on slices 3 to 7). The reorder run fails with ``spill flow 1864
  PSN 3003 handle 0 length 0 reason 6 error 0 not expected``.
* ``rob_slice_order_queue.v:114``, bit 0 of the release mark of bank 1's
  entry 2 stuck at 0. No buffered write stood at that position with an odd
  mark. The reorder run fails with ``release flow 1840 PSN 1009 handle 2ab19
  length 3112 error 0 not expected`` (it carried PSN 1025's data).
* ``rob_ring_config_crossing.v:96``, bit 35 of ``u_slice3``'s ring-side
  image inverted. At a core clock of 1.1 ns the core loads the image before
  the next ``ring_clk`` edge, so the bit is never sampled. The ring_reset
  run fails with ``spill flow 3619 PSN 702 ... reason 1 error 0 not
  expected`` (slice 3's clear was lost).

The reorder run now holds the release link while slot writes of slice 0
wait in banks 1 and 3 behind stopped reads, in four passes of 15 reads so
that the read counts take both parities, and clears a flow whose hold waits
in bank 3. The ring_reset run ends with a clear of one flow in every slice,
and a plain write after it, sent with the core clock at 2.1 ns.

Equivalent mutants
------------------

* ``rob_secded_decode.v:51``, bit 1 (slice) or bit 5 (top, ``u_slice6``) of
  the constant 63 inverted in the ``corrected`` term. Both only matter on a
  read with a parity error and a syndrome of 61 or 31. Every stored word comes
  from the encoder, with bit 0 or bits 0 and 1 flipped by ``ECC_INJECT``, and
  a slot is read only after its own write, so the only syndromes that occur
  are 0, 3 with odd parity and 6 with even parity.
* ``rob_top_credit_fifo.v:52``, ``u_release_east`` buffer 1's ``credit``
  register without its reset. During reset it loads ``pop``, which is 0 from
  the second reset cycle on, since ``count`` is reset. The one credit pulse
  of the first cycle reaches slice 5 while slice 5 is itself in reset, because
  its reset pipeline has the same depth and a reset lasts at least 48 ns.
* ``rob_slice_pool.v:88``, ``u_slice4`` segment 33 selected without
  ``update_valid``. With the update stage idle, its allocate and detach bits
  are 0, and its other fields still hold the last valid update, which already
  wrote the same values into that segment.
* ``rob_slice.v:519`` (rev B), ``r1_valid`` stuck at 1 in the clock gate
  enable of a segment's head copy. The classifier's result fields
  (``r1_head``, ``r1_seg_valid``, ``r1_seg_ptr``) load only with a valid
  operation, so with ``r1_valid`` low the gate can only write the head copy
  of the last operation's segment with the head that this operation already
  wrote there. A later operation on that segment writes its own head first.
  This mutant was drawn first by CI on commit ``b1dde75``; it was argued from
  the RTL and not applied by hand.
* ``rob_top_axi_master.v:56`` (rev B), bit 18 of ``20'hFFFFF`` inverted. The
  spill size exponent resets to 4 and is loaded only from the clamped image
  field, so it lies between 4 and 20, and any shift of 2 or more pushes bit 18
  out of the 20-bit mask.

Results
-------

CI's mutant check on commit ``800a90c``, the first with the new cases:

=========== ============ ============ ========================================
level       all          control      survivors left
=========== ============ ============ ========================================
rob_slice-a 29 of 30     20 of 20     SEC-DED constant, bit 1
rob_top-a   29 of 30     18 of 20     SEC-DED constant, bit 5; credit FIFO;
                                      pool
rob_slice-b 29 of 30     20 of 20     SEC-DED constant, bit 1
rob_top-b   28 of 30     18 of 20     the spill ring mask; SEC-DED constant,
                                      bit 5; credit FIFO; pool
=========== ============ ============ ========================================

Every survivor left is in the list of equivalent mutants above. The new
cases add 5 us of simulated time to variant a's runs (485 to 490 us) and
4 us to variant b's (599 to 603 us). The crossing mutant was not built
against the old bench, so that the old bench misses it rests on the sign-off
command's report alone.

CI's mutant check on commit ``b1dde75`` (the release merge's bound) gave the
same figures except in rev B's slice, where the control mutants read 19 of
20: the one left is the head copy gate enable above.

Survivors with the release queue of 32
--------------------------------------

The slice sign-off runs of runs 63 and 64 and the unrecorded top sign-off
run of run 65 (commit ``fde67c4``'s RTL) drew two survivors that are new,
besides those above (the SEC-DED constant, the credit FIFO's reset, the
pool's update enable, the head copy's gate enable):

- ``rtl/slice/rob_slice_order_queue.v:114``: bit 8 of a write buffer
  entry's release mark stuck at 0 (both revisions). The read counts are 9
  bits wide since the queue of 32 jobs; the mark's top bit differs from the
  issued count's only when a write waits while the count passes a multiple
  of 256.
- ``rtl/slice/rob_slice_job_queue.v:66``: bit 0 of entry 31's position
  inverted in the release queue's distance (top, rev A), so entry 31 counts
  as waiting one place early or late; it matters only when the queue holds
  about 28 jobs or more and a write searches for a pending read of its slot.

Neither is caught by a case of the bench yet, nor argued equivalent; both
are open.

The spill mark of a detached segment
------------------------------------

``rtl/slice/rob_slice_order_queue.v:49``, ``push_spill_done`` with ``!=``
for ``==``: in the detached queue (the order queue's only instance with
spill order; the write buffers tie the spill mark off), a detach whose
spill reads are still queued counts them as issued, and one whose reads
have all issued waits a cycle, or until the count wraps if a younger spill
read issues in that cycle. The first makes a segment free while its spill
reads wait. Applied by hand to a copy of the RTL at commit ``171ec31``, it
passes all twelve runs of variant a's bench of that commit. In those runs
every spill read issues within a few cycles of its job, and no new flow
takes and writes the freed segment first: an allocation takes the free
head that the pool chose at the allocation before, so a segment freed
since then is taken only by the second new segment after it.

The spill_ring run now adds ``case_free_after_spill_reads`` (slice 2):
four flows hold 15 slots each in the segments 0 to 3 of an empty pool,
the AXI4 port is stalled, and three of the flows are cleared, then the
one in segment 0. The first 27 of their 60 spill reads issue (counted in
a run of the mutant with a trace added) and fill the slice's spill credits
and the half's store, so segment 0's reads wait.
Four new flows then take segments and hold 15 slots each, and the port
resumes. With the mutant, segments 0, 2 and 3 are freed at their clears,
the new flows write slots of them, and the cleared records are read from
the new flows' words. Runs of the bench with the case, built with Verilator
on this machine (the mutant was not run in rev B's bench):

=================== ================================================
RTL                 runs
=================== ================================================
unchanged, rev A    all 12 runs pass
unchanged, rev B    all 15 runs pass
mutant, rev A       spill_ring fails with 37 checks (first: ``spill
                    flow 818 PSN 14 handle 7199 length 2773 reason 6
                    error 0 not expected`` at cycle 8094); the other
                    11 runs pass
=================== ================================================

The case adds about 1 us of simulated time to the spill_ring run (11 us to
12 us). The sign-off command's own mutant check has not been run on this
bench.
