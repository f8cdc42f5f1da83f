Slice run 20
============

Run 20 rebuilds ``rob_slice`` from the floorplan with one change: every stage
now estimates clock wires on M5 (19 ohm/um), where run 19 kept the platform's
51 ohm/um. The flow reads its estimate from ``LAYER_PARASITICS_FILE`` only,
and until this run the slice named the M5 script only as ``SET_RC_TCL``,
which no stage reads. The synthesised netlist is byte for byte the one of
run 19 (compared with ``cmp``), so the change is the wire estimate alone.
Its views (LEF, Liberty at SS, TT and FF, each corner written in a session
of its own with the port drivers taken off) are the views that the top of
run 23 is built on, and they are frozen for rev A.

Results
-------

Both columns are the sign-off command's figures on extracted parasitics.

======================================= =========== ===========
figure                                  run 19      run 20
======================================= =========== ===========
setup, func, SS                         +25.3 ps    +31.7 ps
hold, FF                                +9.4 ps     +2.6 ps
worst slew                              263.3 ps    270.5 ps
clock-pin slew, TT (limit 60 ps)        56.7 ps     54.7 ps
port-register skew, clk, SS             24.5 ps     20.8 ps
hold buffers                            1,763       1,459
utilisation (project's script)          52.78%      52.62%
static IR drop                          0.95%       0.95% (6.65 mV)
power (TT, sign-off workload)           --          68.2 mW
DRC and router markers                  0 / 0       0 / 0
detailed route                          66 min, 6   55 min, 8
                                        threads     threads
======================================= =========== ===========

The sign-off run reads SIGNOFF PASS (28 passed; ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable) and wrote
its figures to ``runs/signoff.csv`` with ``--record``.

The tree step now sees the tree's wires at about 40% of their old
resistance, so it placed fewer buffers and repaired less hold: 1,372 hold
buffers there and 87 after global routing. The hold slack at FF fell from
+9.4 to +2.6 ps, on the worst of 41,352 endpoints. Flat timing reads hold
inside a block a few ps worse than the block alone, so this margin is thin,
and flat timing decides it (see the pending list).
