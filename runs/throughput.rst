Reordered traffic at one arrival a cycle
========================================

The bench's workload run used to keep every flow in PSN order, so no
descriptor was ever held and the throughput figures could not fail. It now
offers the specification's traffic: 256 flows with random 12-bit flow
indices (so unevenly spread over the slices) and random start PSNs, an
arrival in every cycle from a flow picked at random, and each flow sending a
random one of its unsent PSNs among the four from its lowest unsent one, so
no PSN is more than 3 places out of order. The slices keep their reset
configuration, the spill ring is on with ``FLUSH_CYCLES`` 16 and every sink
is ready. Arrivals and releases are counted over 60,000 cycles after 3,000,
and the run fails below 99.9% of the offered arrivals accepted or releases in
99.5% of the cycles.

Before
------

On the RTL of commit ``647b18c`` the run failed in both revisions (the same
figures in each):

==== ============ ============
seed arrivals     releases
==== ============ ============
1    99.427%      99.448%
2    99.553%      99.555%
3    99.283%      99.258%
4    99.503%      99.532%
==== ============ ============

With each PSN at most one place out of order, 99.895% to 99.993% were
accepted, and with 16 flows all on slice 0 at one place 98.42% to 98.59%
(``+flows=16 +slice=0 +reorder_places=1``, seeds 1 to 4, rev A).

Cause
-----

The release link, and one slice's release engine, run at exactly the
arrival rate. A held PSN makes no release in its cycle and the run that it
later completes takes one cycle a descriptor, so release backlog plus held
descriptors stays constant between the two limits (nothing to release,
arrivals held back), and every cycle in which arrivals are held back is lost.
A scratch copy of the bench with probes on the four conditions behind
``job_accept_ok`` showed where they were held back:

* With 16 flows on one slice, all 945 held cycles were release-job room
  (more than 4 jobs waiting).
* With 256 flows, the round-robin merges gave each busy slice 1/8 of the
  link and each half 1/2, so the backlog piled up in the slice with most
  flows (seed 5: slice 2 with 43 flows held arrivals for 5,667 cycles,
  5,067 of them on release-job room).
* With the release queue deeper, the write buffers filled, because a slot
  write waited for every older read of the slice, which was the whole
  release backlog.

Attempts
--------

Measured on the scratch copy (256 flows within 3 places, seeds 1 to 5; one
slice with 16 flows within one place, seeds 1 to 3):

===================================== ============== ============== ===================
change                                256 flows      one slice      still holding back
===================================== ============== ============== ===================
merge by fullest buffer               99.77-99.83%   98.43-98.58%   release room
merge + release queue 16              99.89-99.97%   99.95-99.96%   write room
merge + slot write rule               99.78-99.87%   98.4-98.6%     release room
slot write rule + release queue 16    99.81-100%     100%           uneven spread
all three (kept)                      100%           100%           none
===================================== ============== ============== ===================

The kept change costs 1,202 cells in rev A's slice (51,361 at synthesis) and
1,166 in rev B's (58,329), and removes about 100 cells at the top. The
derivation of the depths is in the specification (Back-end queues).

After
-----

The bench on commit ``35c32af`` (``make sim-run``, rev A; rev B gives the
same figures in ``signoff run --only lock,design,bench,coverage``):

==== ============ ============ ==========================================
seed arrivals     releases     one slice, 16 flows, one place (not judged)
==== ============ ============ ==========================================
1    100.000%     99.975%      100.000%, releases 99.998%
2    100.000%     99.972%      100.000%, releases 99.995%
3    100.000%     99.963%      100.000%, releases 99.997%
4    100.000%     99.962%
==== ============ ============ ==========================================

Seeds 6 to 13 on the scratch copy gave 100% of arrivals and releases in
99.95% to 99.98% of the cycles. Seed 10 puts 45 flows on slice 2, whose pool
then falls below the low-water mark, so that seed makes low-water evictions,
which the reference model accepts.

Not checked: the merge's choice between slices only decides which slice's
releases go first, so mutants in the comparison are likely to survive; the
timing of the new paths rests on synthesis without wires (the write-buffer
and release-queue paths within 6 to 35 ps of before, the half merge from 609
to 516 ps of slack) until the slices and tops are placed.
