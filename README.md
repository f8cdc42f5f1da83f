# Multipath reorder buffer

The reorder buffer puts sprayed packets back in order for an 800 Gb/s
packet-spraying NIC. It takes one receive descriptor per cycle from the
transport receive pipeline, releases each flow's descriptors in PSN order to the
host delivery engine, and writes what cannot be delivered in order, in time, to
a spill ring in host memory over AXI4. It is built in ASAP7 at 909 MHz as eight
identical hardened slices (`rob_slice`, 48 reorder segments and 8 SRAMs each)
and a top (`rob_top`) that steers, merges and spills along a strip.

![routed slice](runs/rob_slice_routed.png)

The routed slice (run 12): four descriptor banks in two stacks at the west and
east edges, four context tables along the north edge, M5 in blue and the M6
straps in red.

![routed top](runs/rob_top_routed.png)

The routed top (run 18): the eight slices in a row over the spine, crossed by
the top's M7 straps, with the top's logic along the south edge.

**Status: rev A. Not signed off.** `rob_slice` (run 19) is routed to GDS and
its sign-off run reads SIGNOFF PASS. `rob_top` (run 18) is routed to GDS with
no router marker and has had a whole sign-off run in both modes. It was built
on the views of slice run 12, and it misses setup, hold, slew, port-register
skew and one crossing. Every miss stands in `signoff/pending`.

## RTL freeze

The RTL of rev A is frozen at commit `cbf8049` (the last change to `rtl/`).
Later RTL changes need a reason from a report, a review or a failing test, and
say which. The outlines at the freeze:

| outline | width | height | area |
|---|---|---|---|
| `rob_top` die | 1068.93 um | 188.73 um | 201,739 um2 |
| `rob_slice` | 123.228 um | 161.46 um | 19,896 um2 |

## Targets and results

Run numbers refer to [runs/runs.rst](runs/runs.rst). Slice figures are from
the sign-off run on run 19, top figures from the sign-off run on run 18
(built on slice run 12's views), both at commit `e69db9d`; bench, coverage
and mutant figures from the same command's runs. Paths that touch the SRAMs
rest on their typical-only views, so those timing figures are estimates.

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.10 ns | slice +25.3 ps; top -104.3 ps (931 endpoints); flat -114.8 ps | runs 19 and 18, sign-off; `make flat-timing` |
| hold at FF | 8 ps uncertainty | slice +9.4 ps; top -70.7 ps (295 endpoints); flat -65.6 ps | runs 19 and 18, sign-off; `make flat-timing` |
| ring clock | 4.0 ns, asynchronous | slice met, crossings pass; top: one crossing unlisted | runs 19 and 18, sign-off |
| arrival throughput | 99.9% | 100% | bench `workload` |
| release throughput | 99.5% | 100% | bench `workload` |
| in-order latency | 12 cycles | 11 cycles | bench `latency` |
| slice utilisation, rev A | 51% | 52.78% (placed 50.82%) | run 19, `make check-utilisation` |
| channels between slices | 10 um at most | 9.828 um | run 18, `make check-channels` |
| routing layers | slice M6, top M7 | slice M2 to M6, top M2 to M7 | runs 19 and 18 |
| SLVT share | 35% at most | slice 5.34%; top 2.94% | runs 19 and 18, `make check-vt` |
| static IR drop | 1.0% slice, 1.5% top | slice 0.95%; top 1.03% (7.21 mV) | run 19, sign-off; run 18, `signoff --only ir` |
| clock-pin slew at TT | 60 ps | slice 56.7 ps; top 212 ps (270 pins over) | runs 19 and 18, sign-off |
| cells | 23,000 slice, 16,000 top | 50,151 slice and 34,610 top at synthesis | runs 19 and 18 |
| SRAMs | 64 | 64 (8 per slice) | |
| slew at every pin | Liberty's 320 ps | slice 263.3 ps; top 3.67 ns (220 pins over) | runs 19 and 18, sign-off |
| port-register skew | 55 ps (the sign-off bar) | slice 24.5 ps; top 104.2 ps | runs 19 and 18, sign-off |
| coverage | 90% | slice 99.8% lines, 99.2% branches; top 99.8%, 99.5% | `signoff --only coverage` |
| mutants caught | 85% / 70% | slice 86.7% / 100%; top 93.3% / 85% | `signoff --only mutants` |

## What is closed and what is open

Closed: the specification, interface and review documents; two Murphi models
(`make model`); the full RTL of both levels; the self-checking bench with its
twelve runs on both levels, with coverage and mutants above their bars; the
slice from RTL to GDS with a clean sign-off run (run 19); the top routed to
GDS with its scan chains traced and shifted through the slices
(`make check-scan LEVEL=rob_top`) and its static drop within budget; flat
timing across the hierarchy as a script; the project's own checks.

Open, with their figures in `signoff/pending`: the top's setup and hold (its
repair after global routing was skipped), its slew on the re-stitched scan
nets, the spread of its port registers' clock arrivals, one crossing that
needs an RTL change (the outstanding-burst flag into the status synchroniser),
the top's rebuild on slice run 19's views, and rev B. Both levels synthesise
to about twice the planned cell counts (see
[runs/trial_synthesis.rst](runs/trial_synthesis.rst)). The known limitations
of the design are listed in the specification.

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

`make signoff` builds both levels from a clean checkout to GDS, writes the
slice's views from its routed database, runs the sign-off of both levels and
the project's own checks (`make checks`, `make flat-timing`,
`make clock-ports`), and lists what failed. It takes hours and runs outside CI.
`make handoff` collects GDS, netlist, SPEF, SDC, LEF and Liberty into
`build/handoff`. Other targets: `make sim-all`, `make model`,
`make flow-final LEVEL=rob_slice`, `make flow-top-power-sources` and
`make flow-picture`.

A clean clone ran `.ci/run` with an empty HOME in 31 minutes on this machine
(commit `e69db9d`, while other runs shared the cores), against an aim of 20;
the top's mutants take about ten of them.

`build/` holds every generated file and is not committed.
