Slices on the mended RTL, runs 51 and 52
========================================

Runs 51 (rev A) and 52 (rev B) are the slice of each revision laid out again
from synthesis after the throughput mend and the gated ring input, in a
build folder that started empty. Both take every pin from rev A's signed-off
pin list and keep the outline and macro places. Each ran at seven threads,
side by side. Their drop analysis is fed at the crossings of the slice
position whose pins run farthest from a feed (Slice feed points).

The first run 51 was killed in its first detailed-route iteration by the
kernel's out-of-memory handler: each slice's router held about 19.5 GB, and
CI ran beside them. Run 51 was started again from its route stage with a
higher OOM score than run 52, and the global route and detailed route gave
the same counts again.

Route
-----

Router markers after each detailed-route iteration:

======= ==================================================================
run     markers by iteration
======= ==================================================================
51 (A)  16,389; 1,827; 1,074; 32; 6; 6; 2; 2; 2; 2; 2; 2; 0
52 (B)  21,978; 2,750; 1,937; 74; 7; 7; 2; 2; 0
======= ==================================================================

The detailed route took 50 min (run 51) and 1 h 37 min (run 52); the global
route with its repair put in 59 and 129 hold buffers.

Sign-off
--------

``signoff run signoff/rob_slice.toml -D variant=a`` (and ``b``) ``-j 7
--record`` read SIGNOFF PASS for both, 28 checks passed each:

============================ ============ ============ ============ ============
figure                       run 20 (A)   run 51 (A)   run 25 (B)   run 52 (B)
============================ ============ ============ ============ ============
setup slack at SS            +31.7 ps     +36.9 ps     +14.3 ps     +16.4 ps
hold slack                   +2.6 ps      +10.0 ps     +6.3 ps      +7.4 ps
cells (sign-off synthesis)   50,151       51,353       57,155       58,321
cell area                    7,640 um2    7,842 um2    --           9,128 um2
static IR drop               0.95%        0.95%        0.95%        0.95%
                             (6.65 mV)    (6.64 mV)    (6.65 mV)    (6.64 mV)
clock-pin slew at TT         54.7 ps      40.0 ps      42.3 ps      39.5 ps
port-register skew           20.8 ps      16.4 ps      12.7 ps      26.2 ps
power                        68.2 mW      68.6 mW      68.9 mW      68.8 mW
utilisation (project's)      52.62%       54.00%       61.55%       62.77%
============================ ============ ============ ============ ============

The project's checks on the routed slices: ``make check-floorplan-revisions
REVISION_LEVELS=rob_slice`` passes (die, 369 pins and 8 macros identical),
``make check-vt`` gives 5.04% SLVT (run 51) and 4.94% (run 52), and ``make
check-utilisation`` fails for both: 54.00% is outside rev A's band of 49% to
53%, and rev B's 62.77% is over its aim near 55% (pending list).

Not run: the top's views of these slices have been written (``make
flow-abstract``) but the tops built on them have no detailed route yet, so
neither slice's timing has been checked flat at the top.
