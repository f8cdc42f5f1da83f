Rev A's routed ECO and rev B's route, runs 61 and 62
====================================================

Run 61 is rev A's top from run 58's routed database on: the routed ECO
stage, the route repair stage, the final stage and a sign-off run. Run 62 is
rev B's route stage again on run 59's global routes (with run 60's VT
swaps), at eight threads beside run 61's seven.

Rev A: routed ECO
-----------------

The stage resumed at its route, with the round's analysis of run 58 kept by
its key (``5_reco_1.tcl``: setup +7.6 ps at SS, hold -4.0 ps at FF and
+6.4 ps at TT on the flow's extraction). The round gave 67 nets over 280 ps
at SS a repeater and put 112 hold buffers on 93 endpoints under +10 ps, 179
new cells in all. Most of the hold endpoints are scan inputs (``SI``) of
entry registers of the release and spill merge buffers and of the ring
node's crossing registers. The whole top was then routed again from its
guides: 20 passes, 4 h 12 min at seven threads, to no marker (707,407 um of
wire, 611,998 vias).

======= ======= ======= ======= ======= ======= ======= ======= ======= =======
pass    0       1       2       3       4       5       10      13      16      19
======= ======= ======= ======= ======= ======= ======= ======= ======= =======
markers 37,915  8,684   6,297   786     281     181     61      19      1       0
======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The stage's report on the new wires (flow extraction): setup +8.9 ps at SS,
hold -5.9 ps at FF and +16.2 ps at TT, two clock nets over 52 ps at TT and
four nets over 290 ps at SS. The route repair stage found no marker, and the
final stage wrote the GDS.

Rev A: sign-off run
-------------------

``signoff run signoff/rob_top.toml -D variant=a -j 7`` on run 61's final
database, not recorded (the figures of ``runs/signoff.csv`` are still run
46's):

The run ended ``SIGNOFF FAIL rob_top-a (not signed off): 26 passed; failed:
slack, electrical, levels, record`` after 1 h 4 min. The 26 groups that
passed include drc (3 of 3), lvs, routing, ir, power, clocks, crossings,
equiv, gatesim, bench, coverage and mutants. Its figures: setup +8.9 ps at
SS, hold -5.9 ps, 560.75 mW, 707,410 um of wire, 44,494 timed endpoints.
The failures::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst place10854/A 0.3287 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst place10854/A 0.3287 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.005869 ns (at least 0), u_ring_node.ring_out_ack$_SDFF_PN0_/QN to u_slice0/ring_in_ack; 1 of 21866 endpoints miss
            fail hold/shift/FF: -0.005869 ns (at least 0), u_ring_node.ring_out_ack$_SDFF_PN0_/QN to u_slice0/ring_in_ack; 1 of 21864 endpoints miss
    FAIL  levels       0 of 1 items passed
            fail rob_slice: build/signoff/rob_slice-a/report.json says PASS, but changed since: rtl/top/rob_top_merge_half.v, rtl/top/rob_top_release_port.v
    FAIL  record       16 of 18 items passed
            fail excepted_endpoints: 1906, recorded as 1644 (within 0.02)
            fail wire_length_um: 7.0741e+05, recorded as 6.9e+05 (within 1.38e+04)

The levels item asks for the slice's sign-off run again, since the release
merge's bound changed two top files after slice run 51's sign-off run (the
slice's layout is unchanged); the record items compare with run 46's
recorded figures, which a recorded passing run replaces.

The hold endpoint was among the round's 93 and got one buffer, a step of
about 10 ps; on the new wires it reads -5.9 ps at FF by both the flow and
sign-off. The round reads each endpoint once and routes the whole top
again once, so an endpoint that the new route moves by more than the
round's margin is left. Both misses are small edits on single nets (one
more delay on the ring acknowledge into ``u_slice0``, a repeater or a
stronger driver ahead of ``place10854``) for an ECO on the routed database
that routes only the nets it touches; that stage is not written yet.

Setup from the global routes to the extracted wires
---------------------------------------------------
Run 58's setup at SS fell from +25.1 ps on the global routes to +7.6 ps on
the extracted wires of its detailed route. One OpenROAD session at one thread
read the routed database (before the routed ECO), timed it on the flow's
extraction (the routed ECO's ``5_reco_1.spef``), and then on the estimate
from the same database's global-route guides (``estimate_parasitics
-global_routing``), so both readings share one netlist and one tree.

* Of the 60 worst endpoints on the extracted wires, 29 are output registers
  of the spill merge's west half (``u_spill_west``), 5 of the release
  merge's west half (``u_release_west``) and 26 of the write port. The write
  port's read within 7 ps of the estimate, where they are the worst
  endpoints (+25.1 ps). The merge halves' read 21 to 33 ps (spill) and 52
  to 89 ps (release) lower on the extracted wires than on the estimate.
* The worst extracted endpoint, ``u_release_west.out_data[6]``, reads
  +7.6 ps extracted and +95.6 ps on the estimate. Its launch and capture
  clocks both arrive about 26 ps earlier on the extracted wires, which
  nearly cancels; its data path, from the clock pin to D, grows from 907 to
  992 ps.
* Most of the 85 ps lies on the pick logic's high-fanout nets: the wire
  delay from ``place11329`` (51 loads) to ``_35635_/A`` is 49.3 ps against
  28.4 ps, the slew at ``_36214_/A`` 232 ps against 197 ps and at
  ``_38760_/A2`` 190 ps against 136 ps. The wire capacitance of the two
  large nets is within 1.2 fF of the estimate (18.7 and 17.4 fF), while their
  routed trees hold 244 and 243 vias over about 99 um of M2 to M6. The
  extra delay therefore lies in the wires' resistance, vias and the
  lower-layer segments that reach 51 to 54 pins, which the estimate does not
  see; it does not lie in their length.

Rev B: route stage again
------------------------

Run 62 kept run 59's three ECO rounds and run 60's VT swaps by their keys
(``FLW-0916``: -12.6 ps, 6 endpoints under +25 ps; ``FLW-0917``: +25.2 ps
at SS, hold +10.0 ps at FF, on the global routes) and ran the detailed route
again at eight threads: 22 passes, 5 h 2 min, to no marker (866,782 um of
wire, 778,120 vias). The names stage followed.

======= ======= ======= ======= ======= ======= ======= ======= ======= =======
pass    0       1       2       3       5       6       10      12      14      21
======= ======= ======= ======= ======= ======= ======= ======= ======= =======
markers 51,807  12,765  10,272  2,348   1,098   865     180     39      2       0
======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The routed ECO's analysis of the routed database (flow extraction) read
setup -49.7 ps at SS (total -947 ps), hold -17.1 ps at FF and +5.0 ps at TT,
75 nets over 280 ps at SS and 69 hold endpoints under +10 ps. The routed ECO
mends hold and slew only, so its route of the whole top was stopped in its
first pass: its result would still miss setup.

The 53 endpoints under zero are 38 output and 13 spare registers of the
write port (``u_axi_master.u_write_port``) and 2 of the SACK merge's west
half. The worst path (-49.7 ps, to ``out_data[199]``) runs from a control
register through the write port's select logic into a buffer tree of the
select (``place10676``, ``place10675`` with 30 loads, ``place10673`` with
21), whose two long wires take 70.2 and 44.6 ps with slews of 216 and
155 ps at their far pins. Rev A's write port reads +27 to +33 ps on its
extracted wires (run 58). On the global routes these paths met the ECO
rounds' +25 ps target, so they took a step like the one traced above for
rev A's merges; it was not traced on rev B.

Not run: rev B's routed ECO to its end, final stage and sign-off run; flat
timing, the port-register clock check, the channel and Vt checks and the
hand-off of either top.
