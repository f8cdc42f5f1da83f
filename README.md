# Multipath reorder buffer

The reorder buffer puts sprayed packets back in order for an 800 Gb/s
packet-spraying NIC. It takes one receive descriptor per cycle from the
transport receive pipeline, releases each flow's descriptors in PSN order to the
host delivery engine, and writes what cannot be delivered in order, in time, to
a spill ring in host memory over AXI4. It is built in ASAP7 at 909 MHz as eight
identical hardened slices (`rob_slice`, 48 reorder segments and 8 SRAMs each)
and a top (`rob_top`) that steers, merges and spills along a strip.

![routed slice](runs/rob_slice_routed.png)

The routed slice (run 20): four descriptor banks in two stacks at the west and
east edges, four context tables along the north edge, M5 in blue and the M6
straps in red.

![placed top](runs/rob_top_placed.png)

The placed top (run 23): the eight slices outlined, the top's cells coloured
by unit (registers by name, other logic by connection), the arrival port in
the stem between `u_slice3` and `u_slice4`.

![routed top](runs/rob_top_routed.png)

The routed top (run 35): the slices crossed by the top's M7 straps, with the
top's logic along the south edge.

**Status: not signed off at the top.** Rev A's slice (run 20) and rev B's
slice (run 25, on rev A's pins and floorplan) are routed to GDS and their
sign-off runs read SIGNOFF PASS. Rev A's top (run 35, on slice run 20's
views) is routed to GDS with no router marker, after the ECO rounds on the
global routes (specification, ECO on the global routes) and with the slices'
`ring_clk` tap nets on M7. Its sign-off run meets setup (+17.9 ps at SS),
clock-pin slew at TT, port-register skew, the top's share of static IR drop
(0.75% on VDD, 1.17% on VSS, with 68.21 mW a slice), DRC and LVS, and misses
hold at FF by 14.7 ps on 16 endpoints and slew on 7 pins (worst 359 ps); flat
timing misses only the same hold (see `signoff/pending`). Four ECOs on the
routed database did not leave a routed database: two with the incremental
detailed router stopped on DRT-1231 on untouched scan-in pins (runs 36 and
38), and two that routed the whole top again after their 184 new cells came
down to a single M2 spacing marker beside `u_slice4` and kept it (runs 40
and 41; in run 41 routing the net and its neighbours again left the
identical marker, see [runs/top_eco.rst](runs/top_eco.rst)). Run 44
repeated that route, wrote the database with its marker (hold +7.4 ps at FF
on the flow's extraction) and a new route repair stage drew the net's guides
on M4 and M7 away from the slice's edge; routing that net alone stopped on
DRT-1231 at an untouched pin, so the stage routes the whole top again from
its guides, which had not finished at this commit. The cause of
the hold miss is the clock: the centre group stands 16.8 ps ahead of the
west group at SS and 33.2 ps at FF on the global routes (`make -f
mk/flow.mk flow-clock-groups`). Rev B's top now draws the clock trunk's
guides on M5 and M6 after the first global route and balances the clock
groups on them (run 43): the eleven means lie within 18.5 ps at SS and 20.8
ps at FF, and the ECO rounds met hold on the global routes with 1,035 hold
buffers, against 6,152 in run 34, and missed setup on one endpoint by 18.9
ps. Its detailed route read 63,897 and 20,535 markers after its first two
passes (73,042 and 24,729 in run 37), and run 45 repeated it; both were
stopped. The markers gather where the cells take 74 to 84% of the east
strip under the slices (48 to 53% in rev A), with 12 to 18% in hold
buffers, and the east group's gated entries, behind three and four of the
tree builder's delay buffers, stand up to 30 ps later than rev A's and
than the slices (see [runs/top_b_clock.rst](runs/top_b_clock.rst)).

## RTL freeze

The RTL of rev A was frozen at commit `cbf8049`. Later RTL changes need a
reason from a report, a review or a failing test, and say which: commit
`949e81e` registers the spill root's inputs and the outstanding-burst flag
and loads the write port's spare on every word (run 18's timing and
crossings reports), and rev B's additions leave variant a's netlist
unchanged. The outlines, which rev B keeps:

| outline | width | height | area |
|---|---|---|---|
| `rob_top` die | 1068.93 um | 188.73 um | 201,739 um2 |
| `rob_slice` | 123.228 um | 161.46 um | 19,896 um2 |

## Targets and results

Run numbers refer to [runs/runs.rst](runs/runs.rst). Rev A's slice figures
are from the sign-off run on run 20 (at commit `c0e9e05` for its layout) and
its top figures from the sign-off run on run 35 (built on slice run 20's
views, at commit `7859429` for its layout). That run read SIGNOFF FAIL:
open on hold and slew, and failed on the pending rows of clock-pin slew and
drop, whose checks passed and whose rows are now removed. Rev B's slice figures are from the sign-off run on run 25, at commit
`cf6e053` for its layout. Rev B's top has been routed globally only (run 43)
and has no sign-off run, so its column is empty at the top. Bench, coverage and mutant figures are from the same
sign-off runs. Paths that touch the SRAMs rest on their typical-only views,
so those timing figures are estimates.

| target | specification | rev A | rev B | from |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.10 ns | slice +31.7 ps; top +17.9 ps | slice +14.3 ps; top not signed off | runs 20, 35, 25, sign-off |
| hold, worst corner | 8 ps uncertainty | slice +2.6 ps; top -14.7 ps (16 endpoints, FF) | slice +6.3 ps | runs 20, 35, 25, sign-off |
| ring clock | 4.0 ns, asynchronous | met at both levels; crossings pass | slice met, crossings pass | runs 20, 35, 25, sign-off |
| arrival throughput | 99.9% | 100% | 100% | bench `workload` |
| release throughput | 99.5% | 100% | 100% | bench `workload` |
| in-order latency | 12 cycles | 11 cycles | 11 cycles | bench `latency` |
| slice utilisation | 51% (A), near 55% (B) | 52.62% | 61.55% | runs 20 and 25, `make check-utilisation` |
| floorplan of rev B | rev A's outline, pins, macros | | slice identical; top not compared | run 25, `make check-floorplan-revisions` |
| channels between slices | 10 um at most | 9.828 um | | run 35, `make check-channels` |
| routing layers | slice M6, top M7 | slice M2 to M6, top M2 to M7 | slice M2 to M6 | runs 20, 35, 25 |
| SLVT share | 35% at most | slice 5.36%; top 3.82% | | runs 20 and 35, `make check-vt` |
| static IR drop | 1.0% slice, 1.5% top | slice 0.95% (6.65 mV); top 0.75% on VDD (5.28 mV), 1.17% on VSS (8.22 mV), with 68.21 mW a slice | slice 0.95% (6.65 mV) | runs 20, 35, 25, sign-off |
| clock-pin slew at TT | 60 ps | slice 54.7 ps; top passes (one clock net over 52 ps by the flow's extraction) | slice 42.3 ps | runs 20, 35, 25, sign-off |
| cells at synthesis | 50,200 / 31,000 (A), 54,600 / 32,900 (B) | 50,151 slice, 34,725 top | 57,155 slice, 43,896 top | `make unit-cells` |
| SRAMs | 64 | 64 (8 per slice) | 8 per slice | |
| slew at every pin | Liberty's 320 ps | slice 270.5 ps; top 359 ps (7 pins over) | slice passes | runs 20, 35, 25, sign-off |
| port-register skew | 55 ps (the sign-off bar) | slice 20.8 ps; top 38.4 ps at FF (`make clock-ports`) | slice 12.7 ps | runs 20, 35, 25, sign-off |
| power | | 68.2 mW a slice, 556 mW the top | 68.9 mW a slice | runs 20, 35, 25, sign-off |
| DRC and LVS | clean | clean at both levels | slice clean | runs 20, 35, 25, sign-off |
| coverage | 90% | slice 99.8% lines, 99.2% branches; top 99.8%, 99.5% | slice 99.8%, 99.3% | sign-off |
| mutants caught | 85% / 70% | slice 86.7% / 100%; top 90.0% / 90.0% | slice 86.7% / 100% | sign-off |

## What is closed and what is open

Closed: the specification, interface and review documents (rev B's sections
reviewed, five findings fixed); two Murphi models (`make model`); the RTL of
both levels in both variants, with variant a's netlist shown unchanged by rev
B (`make check-variant-a`); the self-checking bench with twelve runs in
variant a and fifteen in variant b, SACK records checked against the
reference model, coverage and mutants above their bars; rev A's slice from
RTL to GDS with a clean sign-off run (run 20) and frozen views; rev B's slice
on rev A's pins and floorplan with a clean sign-off run (run 25) and its
views; the floorplan comparison of the revisions (`make
check-floorplan-revisions`, the slice identical); the hand-off target
(`make handoff`, rev A written from slice run 20 and top run 35); rev A's top routed to GDS (run 35) with
setup, clock-pin slew, port-register skew, the top's drop, DRC, LVS,
crossings and the project's own checks passing.

Open, with their figures in `signoff/pending`: rev A's top (hold at FF on
16 endpoints between the centre and west clock groups, slew on 7 pins at the
ends of long wires, and with the hold the flat timing at FF, all run 35's;
the routed ECOs of runs 40, 41 and 44 ended on one router marker, whose
repair by new guides had not finished at this commit); rev B's top (run 43
met hold on the global routes after the ECO rounds, setup missed on one
endpoint; no detailed route has finished, the east strip's cell area of 74
to 84% under the slices being the cause of the slow descent), and with it rev B's flat
timing and the top's floorplan comparison; rev B's slice utilisation (61.55% against an aim
near 55%); the release 1.0. The known limitations of the design are listed in the
specification.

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

It runs the bench, coverage and mutants of both levels through `signoff`, the
slice flow through placement with its CI checks, the early sign-off of the
placed slice and of the top's synthesised netlist, and the floorplan check on
a deliberately broken copy.

`make signoff` builds both levels of both revisions from a clean checkout to
GDS, writes each slice's views from its routed database, runs the sign-off of
the four configurations, flat timing of each revision, the floorplan
comparison, the project's own checks (`make checks`, `make clock-ports`) and
the hand-off, and lists what failed. It takes many hours and runs outside CI.
`make handoff` writes GDS, netlist, LEF, SPEF, standalone SDCs and the
slice's Liberty of each revision into `build/handoff/REV/LEVEL`, with a
manifest (`REVISIONS=a` for rev A alone). Other targets: `make sim-all` (`VARIANT=b` for rev B),
`make model`, `make flow-final LEVEL=rob_slice` (`ROB_VARIANT=b` builds rev
B in `build/flow/LEVEL-b`), `make check-variant-a`, `make unit-cells`,
`make flow-top-power-sources`, `make flow-picture`,
`make flow-picture-placed`, `make -f mk/flow.mk flow-clock-groups` and `make -f mk/flow.mk flow-group-paths GROUP_ROOT=...`.

A clean clone ran `.ci/run` with an empty HOME in 21 min 18 s on this
machine (commit `b092405`, at the lowest priority beside a twelve-thread
detailed route; 22 min 28 s for `e86a10d` beside an eight-thread one),
against an aim of 20; the
bench, the mutants and the slice's placement run side by side.

`build/` holds every generated file and is not committed.
