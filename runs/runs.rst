Runs
====

All runs are rev A (variant ``a``) on this machine's OpenROAD 26Q2 and Yosys 0.69,
six or eight threads. Timing is at SS with 5% OCV (10% on the SRAMs), 33 ps setup
uncertainty and ideal clocks, since no clock tree is built yet. Hold, global-route
overflow and DRC were not run in any of them.

==== ============== ============ ========= ======== ==== ======== ===== ===================== =========================
run  level          stage        WNS (ps)  TNS (ps) hold overflow DRC   area                  record
==== ============== ============ ========= ======== ==== ======== ===== ===================== =========================
1    rob_slice      synthesis    n/a       n/a      --   --       --    69,657 cells          `Trial synthesis`_
2    rob_slice      synthesis    n/a       n/a      --   --       --    53,243 cells, 64 seg  `Trial synthesis`_
3    rob_slice      synthesis    n/a       n/a      --   --       --    50,093 cells, 48 seg  `Trial synthesis`_
4    rob_slice      placement    -1.5      -1.5     --   --       --    125.9 x 165.0 um      `Slice placement`_
5    rob_slice      placement    0.0       0.0      --   --       --    123.2 x 161.5 um      `Slice placement`_
6    rob_top        floorplan    n/a       n/a      --   --       --    1068.9 x 188.7 um     `Top floorplan`_
==== ============== ============ ========= ======== ==== ======== ===== ===================== =========================

Run 5 is the current slice (commit of this file). Its utilisation is 50.8%
(7,417 um2 of cells over 14,594 um2 of core less macros and halos), the worst
register path has 95 ps of slack, and the five scan chains hold 2,335, 2,336,
2,336, 2,336 and 626 flops.

.. _Trial synthesis: trial_synthesis.rst
.. _Slice placement: slice_placement.rst
.. _Top floorplan: top_floorplan.rst
