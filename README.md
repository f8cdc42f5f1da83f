# Multipath reorder buffer

The reorder buffer puts sprayed packets back in order for an 800 Gb/s
packet-spraying NIC. It takes one receive descriptor per cycle from the
transport receive pipeline, releases each flow's descriptors in PSN order to the
host delivery engine, and writes what cannot be delivered in order, in time, to
a spill ring in host memory over AXI4. It is built in ASAP7 at 909 MHz as eight
identical hardened slices (`rob_slice`, 48 reorder segments and 8 SRAMs each)
and a top (`rob_top`) that steers, merges and spills along a strip.

![placed slice](runs/rob_slice_placed.png)

The placed slice (run 5): four descriptor banks in two stacks at the west and
east edges, four context tables along the north edge, M6 straps in red.
The top's floorplan with its eight slices is in
[runs/rob_top_floorplan.png](runs/rob_top_floorplan.png).

**Status: rev A, trial netlist placed. Not signed off.** Clock trees, routing,
GDS and the whole sign-off runs are the next work. Every miss stands in
`signoff/pending`.

## Targets and results

Figures are from commit `cbf8049` (bench, mutants) and `d0f9629` (flow runs);
run numbers refer to [runs/runs.rst](runs/runs.rst). Timing at this stage uses
ideal clocks and the SRAMs' typical-only views, so it is an estimate.

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.10 ns | WNS 0 ps placed, worst register path +95 ps | run 5, estimate |
| hold at FF | 8 ps uncertainty | not run | |
| ring clock | 4.0 ns, asynchronous | constrained, crossings bounded; early sign-off passes | `signoff --early` |
| arrival throughput | 99.9% | 100% | bench `workload` |
| release throughput | 99.5% | 100% | bench `workload` |
| in-order latency | 12 cycles | 11 cycles | bench `latency` |
| slice utilisation, rev A | 51% | 50.8% | run 5 |
| channels between slices | 10 um at most | 10 um | run 6 |
| routing layers | slice M6, top M7 | slice M6 held by the floorplan check; top set to M7 | run 5, run 6 |
| SLVT share | 35% at most | 11.5% slice, 8.2% top, at synthesis | runs 3 and 6 |
| static IR drop | 1.0% slice, 1.5% top | not run | |
| cells | 23,000 slice, 16,000 top | 50,177 slice, 34,610 top at synthesis | runs 5 and 6 |
| SRAMs | 64 | 64 (8 per slice) | |
| mutants caught | 85% / 70% | slice 86.7% / 100%; top 80% / 80% | `signoff --only mutants` |

## What is closed and what is open

Closed at this stage: the specification, interface and review documents; two
Murphi models (`make model`); the full RTL of both levels; the self-checking bench
with its twelve runs, passing on both levels; constraints for the `func` and
`shift` modes; the slice placed on its floorplan with its five scan chains; the
top floorplanned with eight placed slice abstracts; CI.

Open: clock trees, routing and GDS of both levels; hold; IR drop; coverage;
gate-level simulation; equivalence; the top's own placement and its scan
stitching through the slices; rev B. The top misses the general mutant bar (24 of
30). Both levels synthesise to about twice the planned cell counts (see
[runs/trial_synthesis.rst](runs/trial_synthesis.rst)). The known limitations
of the design are listed in the specification.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers and record formats.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.

## Building and testing

The project needs OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, Debian's `rumur` for the
models, and the sign-off command `signoff`, which is the project's sign-off.

The test command, which `.ci/run` calls, is:

    make ci

It runs the bench and the mutants of both levels through `signoff`, the slice
flow through placement with its CI checks, the early sign-off of the placed
slice and of the top's synthesised netlist, and the floorplan check on a
deliberately broken copy. Other targets: `make sim-all`, `make model`,
`make flow-place LEVEL=rob_slice`, `make flow-floorplan LEVEL=rob_top` and
`make signoff`.

A clean run of `.ci/run` took 32 minutes on this machine, most of it in the
top's mutants, against an aim of 20.

`build/` holds every generated file and is not committed.
