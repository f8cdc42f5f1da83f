Runs 68 to 71
=============

The build folder of the earlier runs was not present, so both slices were
laid out again from synthesis on commit ``c8ebc2f``'s RTL (the detached
queue of 32 segments; see the run record Throughput), rev A with seven
threads and rev B with eight, side by side, in the unchanged outline of
123.228 x 161.46 um. The sign-off limits cap the slice's die at 19,900 um2,
so the outline was kept (specification, Utilisation).

Run 68: rev A's slice
---------------------

Synthesis to GDS on ``c8ebc2f``, detailed route 2 h 31 min at seven threads
(eleven passes, 20,773 markers after the first, none after the last).
``signoff run signoff/rob_slice.toml -D variant=a -j 6 --record`` reads
SIGNOFF PASS; its figures are in ``runs/signoff.csv``:

============================ ============ ============
figure                       run 63       run 68
============================ ============ ============
cells at synthesis           56,237       58,470
cell area                    8,667 um2    9,029 um2
setup at SS                  +27.4 ps     +43.6 ps
hold, worst corner           +9.4 ps      +11.5 ps
static IR drop               0.95%        0.95% (6.64 mV)
clock-pin slew at TT         41.2 ps      43.8 ps
port-register skew           19.8 ps      32.8 ps
power                        68.8 mW      69.0 mW
coverage, lines / branches   99.8 / 99.3% 99.8 / 99.3%
mutants caught, all / control 93.3 / 100% 93.3 / 100%
============================ ============ ============

``make check-utilisation`` on the final database reads 62.10% (9,106 um2
of cells over 14,662 um2 of core less 4,928 um2 of macros and halos) and
fails against the band of 49 to 53%: the listed miss of rev A's slice
utilisation. ``make check-vt LEVEL=rob_slice`` reads 4.60% SLVT (2,724 of
59,221 cells) and passes. The views of run 68 were written (``make
flow-abstract``, one session a corner).

Two mutants survive, the sign-off run's 19 and 30: bit 1 of the constant
63 in ``rob_secded_decode.v:51`` (the syndrome compare of the spill output's
decoder) and bit 8 of the release mark of bank 1's write buffer entry 2
stuck at 0 (``rob_slice_order_queue.v:114``). Neither is caught nor argued
yet (``runs/mutants.rst``).

Run 69: rev B's slice
---------------------

Synthesis through global route on ``c8ebc2f``, then detailed route at eight
threads. After 3 h 10 min, in its third pass (2,544 markers at 90% of the
pass, 3,606 after the second), the kernel's out-of-memory killer stopped
the router (22.3 GB resident). At that time rev A's sign-off run, a CI run
of a clean clone and run 70 ran beside it on the 47 GB machine: starting
run 70 there was the error. Rev B's slice has no routed database, so rev B
has no views, and its top was not started.

Run 70: rev A's top
-------------------

Rev A's top from synthesis and its floorplan on run 68's views, four
threads. The out-of-memory kill that stopped run 69 stopped its global
placement too (in its first routability pass).

Run 71: rev A's top again
-------------------------

Run 70's stages kept (synthesis and floorplan), then placement, clock tree
and global route at eight threads, alone on the machine but for this
record's work (``make -f mk/flow.mk flow-grt LEVEL=rob_top ROB_VARIANT=a
FLOW_THREADS=8``), about 40 minutes. On the global routes, after the
stage's repair: setup +20.0 ps at SS with no failing endpoint, hold -65.3
ps at FF (left to the route stage's ECO rounds, as in run 67's -49 ps), no
overflow (19.67% of the routing resources used). The route stage, routed
ECO, final stage and sign-off run have not run.
