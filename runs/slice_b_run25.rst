Rev B slice, run 25
===================

Run 24, the first rev B slice, was routed on the same outline, macro
placement and pin scripts as rev A, but the pin placer put the pins where
the netlist pulled them. In rev A the SACK outputs are tied low and
``sack_credit`` is unread, so both revisions gave the placer different
netlists, and the floorplan comparison of run 20 against run 24 failed on
106 pins (``sack_credit`` 45.7 um away, 103 SACK and spill pins one track
over, two spill pins 12.4 and 2.7 um over; see `Floorplan comparison`_).

Variant b now places every signal pin from a list written from rev A's final
database (``make flow-rev-a-pins``, ``flow/rob_slice/pins_rev_a.tcl``), fixed,
in its floorplan and placement, so the pin placer has nothing left to place.
Variant a's stage keys do not change. Run 25 repeated the whole slice flow
in variant b with eight threads (detailed route 1 h 36, no marker left).

``make check-floorplan-revisions`` on run 20 against run 25::

    PASS floorplan A = B: die, 369 pins, 8 macros identical

The sign-off run (``signoff run signoff/rob_slice.toml -D variant=b
--record``) reads SIGNOFF PASS, 28 checks passed:

=============================== ============ ============
figure                          run 20 (A)   run 25 (B)
=============================== ============ ============
setup, func SS                  +31.7 ps     +14.3 ps
hold, worst corner              +2.6 ps      +6.3 ps
clock-pin slew at TT            54.7 ps      42.3 ps
port-register skew              20.8 ps      12.7 ps
static IR drop                  0.95%        0.95%
power                           68.2 mW      68.9 mW
cells at synthesis              50,151       57,155
utilisation, project script     52.62%       61.55%
=============================== ============ ============

The utilisation stays over the specification's aim near 55%, since rev B's
SACK source synthesised to 7,004 cells against the 4,400 planned (see
`Cells by unit`_). It routed clean at that density, and is listed as open.
The views of run 25 were written one corner a session (``make flow-abstract
ROB_VARIANT=b``) for the rev B top, which has not been built yet.

.. _Floorplan comparison: floorplan_compare.rst
.. _Cells by unit: unit_cells.rst
