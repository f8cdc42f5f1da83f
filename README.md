# Multipath reorder buffer

The reorder buffer puts sprayed packets back in order for an 800 Gb/s
packet-spraying NIC. It takes one receive descriptor per cycle from the
transport receive pipeline, releases each flow's descriptors in PSN order to the
host delivery engine, and writes what cannot be delivered in order, in time, to
a spill ring in host memory over AXI4. It is built in ASAP7 at 909 MHz as eight
identical hardened slices (`rob_slice`, 48 reorder segments and 8 SRAMs each)
and a top (`rob_top`) that steers, merges and spills along a strip.

![routed slice](runs/rob_slice_routed.png)

The routed slice (run 77, rev A): four descriptor banks in two stacks at the west and
east edges, four context tables along the north edge, M5 in blue and the M6
straps in red.

![placed top](runs/rob_top_placed.png)

The placed top (run 23): the eight slices outlined, the top's cells coloured
by unit (registers by name, other logic by connection), the arrival port in
the stem between `u_slice3` and `u_slice4`.

![routed top](runs/rob_top_routed.png)

The routed top (run 65, rev A: run 61's top with run 63's slices): the slices crossed by the top's M7 straps, with the
top's logic along the south edge.

**Status: neither revision is signed off at the top on the current RTL.**
The last layouts that finished and signed off at the top are rev A's, on the
RTL of commit `d562c9d` (slice run 20, top run 46, SIGNOFF PASS, flat timing
and the port-register clock check passing); rev B's top has none. Since
then the RTL of both revisions changed: a word offered on `ring_in` as a ring
reset started is dropped (the ring input is gated with the ring port's
reset), the release merge gives each slice with releases waiting at least
one eighth of the link within two bounds, a slot write waits only for an
older release read of its own slot, and the release job queue and the
detached queue hold 32 entries each, from their derivations for reordered
traffic at one arrival a cycle (specification, Back-end queues). The
slice's synthesis now also puts a clock gate on each load enable of 8 bits
or more (commit `6f7aa12`). On this tree rev A's slice reads **SIGNOFF
FAIL** (run 77: setup +15.1 ps at SS, hold +3.3 ps, 59.82% utilisation
against 51%): every check passes but the comparison of the final netlist
with the RTL, where 514 of 11,901 registers' next states differ, with 166
registers of the RTL and 92 of the netlist left without a partner (among
them `u_back.spill_segment` and unnamed netlist registers). The cause is
not traced; the comparison of the final with the synthesised netlist, the
gate-level runs and the bench pass. Run 68, on the same RTL synthesised
without the clock gates, read SIGNOFF PASS, but the tree no longer makes
that slice. Run 77's views are written
([runs/runs_72_79.rst](runs/runs_72_79.rst)). Rev B's slice on
this tree (run 78) was stopped in the second pass of its detailed route,
which needs about four hours at six threads, so rev B has no routed slice
and no views on the current RTL, and its top was not started. Rev A's top
was laid out on run 68's views (the same RTL, synthesised without the clock
gates) through its global route (run 71: setup +20.0 ps at SS, hold
-65.3 ps at FF left to the route stage,
[runs/runs_68_71.rst](runs/runs_68_71.rst)), and again on run 77's views
(run 79: setup +21.2 ps at SS, hold -38.3 ps on the global routes, no
overflow). Neither top is routed on the current RTL. The bench's workload run
(seed 20) accepts 100% of the arrivals with releases in 99.972% of the
cycles in both revisions, and the backpressure run's case of the detached
queue takes all 38 gap-filling arrivals with the release link held off,
where the detached queue of 16 took 29 in both variants and failed
([runs/throughput.rst](runs/throughput.rst)).

## RTL freeze

The RTL of rev A was frozen at commit `cbf8049`. Later RTL changes need a
reason from a report, a review or a failing test, and say which: commit
`949e81e` registers the spill root's inputs and the outstanding-burst flag
and loads the write port's spare on every word (run 18's timing and
crossings reports), and rev B's additions leave variant a's netlist
unchanged. The throughput mend (the release merge, the slot write rule and
the release job queue) and the gated ring input change both variants, from
the bench's workload and ring reset runs, which failed before them (commit
`35c32af`). The release merge's bound (a waiting slice gets at least one
eighth of the link) changes the top of both variants, from the bench's
backpressure run, which failed before it (commit `597291d`), and the
release job queue of 32 the slice of both variants, from the bench's
workload run on seed 20, which failed before it (commit `d095f70`), and
the detached queue of 32 the slice of both variants, from its derivation
and the bench's backpressure run, which fails before it (commit `c8ebc2f`,
with the case of commit `142738c`). The slice's synthesis with clock gates
on its load enables (commit `6f7aa12`) changes variant a's slice netlist
without an RTL change, and `make check-variant-a` compares variant a with
the netlist of that commit. The same mend applied by hand to the RTL of
`949e81e` (before rev B) gave a byte-identical slice netlist, and a top
netlist with the same 10,490 flops but another combinational mapping
(34,910 against 34,632 cells), whose equivalence has not been proven. Both revisions keep rev A's outline and the pins of its
signed-off layout:

| outline | width | height | area |
|---|---|---|---|
| `rob_top` die | 1068.93 um | 188.73 um | 201,739 um2 |
| `rob_slice` | 123.228 um | 161.46 um | 19,896 um2 |

## Targets and results

Run numbers refer to [runs/runs.rst](runs/runs.rst). Rev A's slice
figures are from the sign-off run on run 77, on the current RTL and the
slice's synthesis with clock gates, which reads SIGNOFF FAIL (the RTL
comparison above) and is recorded in `runs/signoff.csv`. Rev B's slice figures
are from the sign-off run on run 64, on the RTL before the detached queue of
32, and do not stand for the current RTL. Rev A's top figures are from the
sign-off run on run 46 (on slice run 20's views), on the RTL before the
throughput mend and the gated ring input, and do not stand for the current
RTL either; where a figure of the top is run 35's, the row says so. Neither
top is routed on the current RTL. Bench and coverage figures, and the
mutant figures, are from the slice sign-off runs 77 and 64 and from CI's
runs of the earlier RTL (a clean clone of `b1dde75`) for the tops. Paths that touch the SRAMs rest on their typical-only views, so those
timing figures are estimates.

| target | specification | rev A | rev B | from |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.10 ns | slice +15.1 ps; top +10.0 ps (run 46) | slice +31.7 ps (run 64); top not routed | runs 77, 46, 64, sign-off |
| hold, worst corner | 8 ps uncertainty | slice +3.3 ps; top +6.6 ps (run 46) | slice +10.4 ps (run 64) | runs 77, 46, 64, sign-off |
| ring clock | 4.0 ns, asynchronous | met at both levels; crossings pass | slice met, crossings pass | runs 77, 46, 64, sign-off |
| arrival throughput | 99.9% | 100% (before the detached queue of 32, 459 seeds that ended: 99.920% to 100%) | 100% | bench `workload` (256 flows, PSNs up to 3 places out of order, seed 20); other seeds in `runs/throughput.rst` |
| release throughput | 99.5% | 99.972% | 99.972% | bench `workload` |
| in-order latency | 12 cycles | 11 cycles | 11 cycles | bench `latency` |
| slice utilisation | 51% (A), near 55% (B) | 59.82% (placed: 55.5%, CI) | 68.04% on the global routes (run 78) | runs 77 and 78, `make check-utilisation`; CI's floorplan check on the placed slice |
| floorplan of rev B | rev A's outline, pins, macros | | slice identical (runs 51 and 52); top floorplans identical | `make check-floorplan-revisions`, `runs/floorplan_compare.rst` |
| channels between slices | 10 um at most | 9.828 um (run 35) | | run 35, `make check-channels` |
| routing layers | slice M6, top M7 | slice M2 to M6, top M2 to M7 (run 35) | slice M2 to M6 | runs 51, 35, 52 |
| SLVT share | 35% at most | slice 4.78%; top 3.82% (run 35) | slice 4.89% (run 64) | runs 77, 35, 64, `make check-vt` |
| static IR drop | 1.0% slice, 1.5% top | slice 0.95% (6.64 mV) at the worst slice position's feeds; top 0.75% on VDD (5.28 mV), 1.17% on VSS (8.22 mV), with 68.21 mW a slice (run 46) | slice 0.95% (6.64 mV) | runs 77, 46, 64, sign-off |
| clock-pin slew at TT | 60 ps | slice 43.8 ps (run 68); top passes (run 46; one clock net over 52 ps by the flow's extraction) | slice 46.7 ps | runs 77, 46, 64, sign-off |
| cells at synthesis | 50,200 / 31,000 (A), 54,600 / 32,900 (B) | 51,629 slice, 35,154 top | 58,361 slice (run 78), 43,991 top | the flow's synthesis, runs 77, 79, 78, 64, 58, 59 |
| SRAMs | 64 | 64 (8 per slice) | 8 per slice | |
| slew at every pin | Liberty's 320 ps | slice passes; top passes (run 46; 4 nets over 290 ps by the flow's extraction) | slice passes | runs 77, 46, 64, sign-off |
| port-register skew | 55 ps (the sign-off bar) | slice 41.5 ps at SS; top 39.4 ps at FF (run 46, `make clock-ports`) | slice 30.5 ps | runs 77, 46, 64, sign-off |
| power | | 64.1 mW a slice; 556 mW the top (run 46) | 68.9 mW a slice | runs 77, 46, 64, sign-off |
| DRC and LVS | clean | clean at both levels | slice clean | runs 77, 46, 64, sign-off |
| coverage | 90% | slice 99.8% lines, 99.3% branches (run 77); top 99.8%, 99.5% (CI, `b1dde75`) | slice 99.8%, 99.3% (run 64); top 99.9%, 99.6% (CI, `b1dde75`) | sign-off, CI |
| mutants caught | 85% / 70% | slice 93.3% / 100% (run 77); top 96.7% / 90.0% (CI, `b1dde75`) | slice 93.3% / 95.0% (run 64); top 93.3% / 90.0% (CI, `b1dde75`) | sign-off, CI; survivors in `runs/mutants.rst` |

## What is closed and what is open

Closed: the specification, interface and review documents (rev B's sections
reviewed, five findings fixed); two Murphi models (`make model`); the RTL of
both levels in both variants, with the throughput mend, the release merge's
bound, the release job queue and detached queue of 32 and the gated ring
input; the
self-checking bench with twelve runs in variant a and fifteen in variant b,
the workload run on reordered traffic, SACK records checked against the
reference model and coverage above its bar; rev A's slice on the current
RTL with a clean sign-off run when synthesised without clock gates (run 68,
a slice the tree no longer makes); rev B's top
floorplan identical to rev A's ([runs/floorplan_compare.rst](runs/floorplan_compare.rst),
read on the floorplan databases); the slice floorplan comparison on runs 51
and 52; the hand-off target (`make handoff`); rev A's sign-off at both
levels on the RTL before the mends (runs 20 and 46, with flat timing, the
port-register clock check and `make signoff REVISIONS=a` from a clean
checkout of `d562c9d`).

Open, with their figures in `signoff/pending`: rev A's slice on the
current tree, whose sign-off run fails on the comparison of its final
netlist with the RTL (run 77, cause not traced); rev B's slice on the
current RTL (run 78 stopped in its detailed route for want of time, run 69
by an out-of-memory kill); the tops of both revisions on the current RTL
(rev A's through its global route, runs 71 and 79), with flat timing, the
port-register clock check, the channel and Vt checks of the top, the top's
IR drop with the edge straps, the floorplan comparison of the final
databases (the slice's reads identical on rev A's final and rev B's
global-route databases) and the hand-off views; the slice utilisation of
both revisions (59.82% against 51% for rev A, run 77; 68.04% on the global
routes against near 55% for rev B, run 78; CI's floorplan check prints rev
A's placed 55.5% as this listed miss), which the outline that the limit on
the slice's die keeps cannot meet without about 1,290 um2 less cell area
for the same function; two surviving mutants (run 77, as in run 68),
neither caught nor argued yet (bit 1 of
the constant 63 in `rob_secded_decode.v:51` and bit 8 of a write buffer
entry's release mark in `rob_slice_order_queue.v:114`,
`runs/mutants.rst`); and the release 1.0.

Listed weaknesses: the bench's reference model stops following one flow on
some workload streams (more than the 256 states it follows: seeds 9 and 10,
and 11 of seeds 49 to 637 with the detached queue of 16, two of them then
expecting outputs that the block did not make), so those runs fail on the
model, and 30 streams did not end within their time limit (not traced);
the top
netlist equivalence against `949e81e` with the mend is not proven; CI takes
30 to 55 min under load against an aim of 20; rev B's bench runs take 50 to
66 s under load against 40 s; the routed ECO's trigger margins (+3 ps,
310 ps) rest on two runs' comparison of the flow's and sign-off's readings;
the step in hold from the global routes to the extracted wires (run 55: up
to 24 ps, on paths into and out of the gated entry registers) is left to the
routed ECO, since about 6,800 endpoints launched from those registers lie
between +10 and +25 ps at FF on run 53's global routes; the routed ECO reads
each endpoint once and then routes the whole top again (3 to 5 hours),
which moved one of its mended endpoints to -5.9 ps (run 61), and two trials
of an ECO that routes only the touched nets did not converge (runs 63 to
66 record); the global-route estimate reads the output registers of the
release and spill merges' west halves 21 to 89 ps kinder in setup than the
extracted wires do, on high-fanout nets whose wire capacitance agrees and
whose delay does not (run 58, traced in [runs/top_runs_61_62.rst](runs/top_runs_61_62.rst)).
The known limitations of the design are listed in the specification.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the
  project's own checks.
- `doc/interface.rst`: ports, registers and record formats.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.

## Building and testing

The project needs OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout,
Debian's `rumur` for the models, and the sign-off command `signoff`, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off.

The test command, which `.ci/run` calls, is:

    make ci

It runs through `signoff` the bench, coverage and mutants of both levels in
both revisions (variants a and b), and for rev A the slice flow through
placement with its CI checks, the early sign-off of the placed slice and of
the top's synthesised netlist, and the floorplan check on a deliberately
broken copy. The floorplan check prints a utilisation miss that
`signoff/pending` lists for the revision (`rev-a-utilisation`) as a listed
miss and passes on it, as sign-off treats its own pending list; any other
failure, or a utilisation miss that no row lists, fails it.

`make signoff` builds both levels of both revisions from a clean checkout to
GDS, writes each slice's views from its routed database, runs the sign-off of
the four configurations, flat timing of each revision, the floorplan
comparison, the project's own checks (`make checks`, `make clock-ports`) and
the hand-off, and lists what failed. It takes many hours and runs outside CI.
`make signoff REVISIONS=a` runs rev A's part alone (without the floorplan
comparison, which needs both revisions).
`make handoff` writes GDS, netlist, LEF, SPEF, standalone SDCs and the
slice's Liberty of each revision into `build/handoff/REV/LEVEL`, with a
manifest (`REVISIONS=a` for rev A alone). Other targets: `make sim-all` (`VARIANT=b` for rev B),
`make model`, `make flow-final LEVEL=rob_slice` (`ROB_VARIANT=b` builds rev
B in `build/flow/LEVEL-b`), `make check-variant-a`, `make unit-cells`,
`make flow-top-power-sources` (`ROB_VARIANT=b` for rev B), `make flow-picture`,
`make flow-picture-placed`, `make -f mk/flow.mk flow-clock-groups` and `make -f mk/flow.mk flow-group-paths GROUP_ROOT=...`.

A clean clone of commit `48c5ab6` ran `.ci/run` with an empty HOME in
54 min 7 s on this machine, beside a slice sign-off run and a slice's
detailed route (`1291191`: 29 min 49 s beside a top sign-off run and a top's
placement), against an aim of 20; the bench, the mutants of
each revision and the slice's placement run side by side. Under that load
rev B's bench runs took 50 to 66 s together, over the 40 s that the sign-off
command asks for, which slows its gate simulations and mutants.

`build/` holds every generated file and is not committed.
