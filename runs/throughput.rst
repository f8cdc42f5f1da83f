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

Release merge with a bound
--------------------------

Served purely longest first, a slice buffer with fewer entries was passed
over for as long as another buffer of its half stayed fuller, and a half for
as long as the other half's levels stayed higher, so a lone descriptor could
wait thousands of cycles behind a backlog of other slices. The merge now
serves a waiting buffer at least once in every four grants of its half and a
waiting half at least once in every two grants of the link (specification,
Release merge), and stays longest first within those bounds.

With every slice waiting the bounds leave no choice, so the busiest slice
gets one eighth of the link until another buffer runs empty. The workload
run on the same RTL otherwise, 24 seeds each (``+seed=N``, rev A; the
figures are arrivals accepted and releases per cycle, in percent):

===== ================= =================
seed  longest first     with the bound
===== ================= =================
1     100.000, 99.975   100.000, 99.975
2     100.000, 99.972   100.000, 99.972
3     100.000, 99.963   99.988, 99.962
4     100.000, 99.962   99.902, 99.923
5     100.000, 99.933   99.953, 99.903
6     100.000, 99.990   100.000, 99.990
7     100.000, 99.955   99.970, 99.940
8     100.000, 99.953   99.940, 99.925
9     100.000, 99.955   99.775, 99.758
10    100.000, 99.953   99.902, 99.863
11    100.000, 99.970   99.970, 99.965
12    100.000, 99.940   99.902, 99.863
13    100.000, 99.962   99.947, 99.938
14    100.000, 99.945   100.000, 99.945
15    100.000, 99.997   99.997, 99.997
16    100.000, 99.977   99.922, 99.932
17    100.000, 99.972   100.000, 99.972
18    100.000, 99.975   100.000, 99.975
19    100.000, 99.952   100.000, 99.952
20    100.000, 99.972   99.875, 99.877
21    100.000, 99.958   99.980, 99.958
22    100.000, 99.948   99.878, 99.870
23    100.000, 99.958   99.925, 99.883
24    100.000, 99.967   99.952, 99.960
===== ================= =================

The bench's run (seed 1) accepts 100% with releases in 99.975% of the
cycles in both revisions, but seeds 9, 20 and 22 accept fewer than 99.9% of
the offered arrivals. On seed 9 the reference model also stopped following
flow 2406 (264 possible states, more than the bench follows), so that run
fails on the model as well; the cause of the model's branching was not
traced. Each bound alone was measured on seeds 4, 5, 9, 10 and 12:
the half bound with the root by level gave 99.950% to 100%, and the root
bound with the halves purely longest first 99.920% to 100%. Together they
leave the busiest slice one eighth of the link whenever every slice waits.
With 16 flows on slice 0, one place out of order, seeds 1 to 3 still
accept 100%.

Not tried: a deadline counted in grants of the link across both halves,
which would leave the root free while no slice is close to its bound; the
pipeline between a buffer and the root (three entries) makes its bound
longer than eight grants. The slice's release queue and write buffers are
unchanged, since a deeper queue means laying out both slices again.

Release job queue of 32
-----------------------

With the merge's bounds, every waiting slice gets exactly one eighth of the
link, and the busiest slice, with 15 to 18% of the flows, takes up the
link's swing in its own top buffer and release queue (specification,
Back-end queues). The queue was deepened from 16 to 32 jobs (28 waiting
before arrivals are held back, against 12), commit ``d095f70``. Its
pointers wrap, so its depth is a power of two: a trial with 24 entries
released descriptors out of order from the first thousand cycles on every
seed tried and is not a legal size.

The workload run before and after, on builds of the bench and RTL of commit
``d095f70`` with the queue at 16 and at 32 (``+test=workload +seed=N``, rev
A; arrivals accepted and releases per cycle, in percent):

===== ================= ===========================
seed  queue of 16       queue of 32
===== ================= ===========================
1     100.000, 99.975   100.000, 99.975
2     100.000, 99.972   100.000, 99.972
3     99.988, 99.962    100.000, 99.963
4     99.902, 99.923    100.000, 99.962
5     99.953, 99.903    100.000, 99.933
6     100.000, 99.990   100.000, 99.990
7     99.970, 99.940    100.000, 99.955
8     99.940, 99.925    100.000, 99.953
9     99.775, 99.758    100.000, 99.955 (model fails)
10    99.902, 99.863    100.000, 99.953 (model fails)
11    99.970, 99.965    100.000, 99.970
12    99.902, 99.863    100.000, 99.940
13    99.947, 99.938    100.000, 99.962
14    100.000, 99.945   100.000, 99.945
15    99.997, 99.997    100.000, 99.997
16    99.922, 99.932    100.000, 99.977
17    100.000, 99.972   100.000, 99.972
18    100.000, 99.975   100.000, 99.975
19    100.000, 99.952   100.000, 99.952
20    99.875, 99.877    100.000, 99.972
21    99.980, 99.958    100.000, 99.958
22    99.878, 99.870    99.988, 99.948
23    99.925, 99.883    100.000, 99.958
24    99.952, 99.960    100.000, 99.967
===== ================= ===========================

The bench's workload run now takes seed 20, which fails with the queue of
16 (99.875%, BENCH FAIL) and passes with 32 (100.000%, releases in 99.972%
of the cycles), in both revisions (``make sim-all``, ``VARIANT=b``). The
lowest over seeds 1 to 24 is 99.988% (seed 22), and the in-order latency
stays 11 cycles (bench ``latency``).

On seeds 9 and 10 the run with the queue of 32 accepts 100% but fails on the
reference model, which stops following one flow each (flows 2406 and 3794,
257 to 368 possible states against the 256 it follows); with the queue of
16 seed 9 failed the same way. A trial with the model following 1,024
states did not finish either seed in 15 minutes. The model's branching on
those seeds is not traced, and the two seeds are listed as a weakness of the
bench, not of the block.

Seeds 25 to 48 were run the same way on the bench of commit ``d095f70``
(rev A, three at a time, each with a limit of 15 minutes). 22 ended with
BENCH PASS, accepting 99.953% (seed 42) to 100% of the offered arrivals,
with releases in 99.927% to 99.983% of the cycles. Seeds 33 and 40 printed
nothing before the limit stopped them (the bench buffers its output), so
their figures are unknown; that the reference model's branching held them,
as on seeds 9 and 10, is likely but was not traced. Over the 44 seeds that
ended, the lowest arrival figure is 99.953%.

Detached queue of 32
--------------------

A detached segment leaves the detached queue only when every read of its
own job and of every older job has issued, so with the release job queue at
32 the detached queue of 16 (held back above 12 segments) could hold
arrivals back while the release queue still had room. Commit ``c8ebc2f``
gives it the release queue's depth and margin, 32 entries held back above 28
(specification, Back-end queues). The synthesised slice of rev A grows from
7,619 to 7,936 um2 of cells (the flow's synthesis of ``7e7889a`` and of
``c8ebc2f``; 9,007 um2 in rev B).

Before the mend, the workload run was repeated on a build of the bench and
RTL of commit ``7e7889a`` (release queue of 32, detached queue of 16; rev A,
``+test=workload +seed=N``, up to five at a time, each with a limit of 25
minutes) for 443 further streams, seeds 49 to 452, 455, 457 and 601 to 637.
None accepted less than 99.9% of the offered arrivals:

* 415 ended with their figures. The lowest arrival figures are 99.920%
  (seeds 325 and 362, releases in 99.880% and 99.888% of the cycles),
  99.923% (seed 179) and 99.928% (seed 623); the lowest release figure is
  99.880% (seed 325).
* 404 ended with BENCH PASS.
* 11 ended with BENCH FAIL on the reference model, which stopped following
  one flow (more than the 256 states it follows) on seeds 63, 64, 102, 140,
  195, 306, 342, 410 and 428; on seeds 388 and 449 it did so as well and
  then expected spills and releases of that flow that the block, which
  spilled nothing, did not make. Each of them accepted at least 99.950%.
* 28 printed nothing before the limit stopped them (seeds 51, 77, 104, 163,
  171, 182, 188, 196, 214, 215, 219, 226, 240, 244, 245, 254, 257, 270, 301,
  356, 365, 392, 398, 414, 437, 442, 448 and 636), so their figures are
  unknown.

So the project's workload run does not fail before this mend on any stream
run. The backpressure run does, since commit ``142738c``: in its case of
the detached queue, 38 flows of one slice each hold two PSNs behind a gap,
and the gaps are filled with ``rel_ready`` held low, so each filling job
detaches a segment and every arrival must still be taken. On the RTL of
``c8ebc2f``'s parent (the detached queue of 16) it takes 29 of the 38
gap-filling arrivals in both variants and fails (``detached queue: gaps
filled with the release link held off: 29 seen, 38 expected``). On the
RTL of ``c8ebc2f`` it takes all 38, and the bench's twelve runs of variant
a and fifteen of variant b pass. Over all streams of this workload that ended on the RTL
before the mend (seeds 1 to 48 on ``d095f70``'s, and those above), the
lowest arrival figure is 99.920%.

After the mend, on a build of ``c8ebc2f`` (rev A), the five lowest or
model-failing streams above were run again: seeds 325 and 99 accept 100%
with releases in 99.960% and 99.940% of the cycles (BENCH PASS); seeds 179,
130 and 64 accept 100% with releases in 99.920%, 99.982% and 99.970%, and
fail on the reference model as above (on seed 64 followed by expected spills
and a release that the block did not make). Both variants' full bench suites pass
(``make sim-all``, ``VARIANT=b``), with the workload run of seed 20 at 100%
and 99.972% and the in-order latency at 11 cycles.
