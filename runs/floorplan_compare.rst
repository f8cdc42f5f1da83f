Floorplan comparison of rev A and rev B
=======================================

Rev B must close in rev A's die outline, pins, slice outlines and macro
placement (specification, section "Revisions"). ``scripts/compare_floorplan.tcl``
reads two databases in one OpenROAD session, each into a database object of
its own, and compares them item by item:

========== ==================================================================
item       compared
========== ==================================================================
die        the die rectangle in database units
pins       every block pin by name, with the layer and rectangle of each of
           its shapes (placement status is not compared)
macros     every instance of a block master (the four ``fakeram_256x64`` and
           four ``fakeregfile_128x64`` of a slice, the eight ``rob_slice``
           instances of the top): master, origin, orientation and bounding box
========== ==================================================================

The script also fails on a missing or unreadable database, a block without a
die area, pins or macros, a pin without a shape and an unplaced macro. It
prints one ``FAIL`` line for each difference, at most 50 and then a count of
the rest, and passes only with ``PASS floorplan A = B`` and a zero exit.

::

    make check-floorplan-revisions
    make check-floorplan-revisions-broken

The first compares each level's ``6_final.odb`` in ``build/flow/LEVEL``
against the one in ``build/flow/LEVEL-b``, for ``rob_slice`` and ``rob_top``,
and fails if either is missing. ``FLOORPLAN_B_rob_slice`` and
``FLOORPLAN_B_rob_top`` name another rev B database. Both targets run
OpenROAD on one thread, and a comparison takes about 5 s at either level.

Run 20 against run 24
---------------------

Slice run 20 (rev A) was compared with slice run 24 (rev B), on a copy of run
24's ``6_final.odb``. As a control, run 20 against itself and top run 23
against itself both pass (369 pins and 8 macros at the slice, 676 pins and 8
macros at the top).

======== ==================== ==================== ===========
item     run 20               run 24               differences
======== ==================== ==================== ===========
die      123.228 x 161.46 um  123.228 x 161.46 um  0
pins     369                  369                  106
macros   8                    8                    0
======== ==================== ==================== ===========

Every one of the 106 pins is a SACK or spill pin on the south edge (M5):
``sack_credit``, ``sack_flow`` (9), ``sack_head_psn`` (24), ``sack_valid``,
``spill_credit``, ``spill_error``, ``spill_flow`` (9), ``spill_handle`` (20),
``spill_length`` (12), ``spill_psn`` (24), ``spill_reason`` (3) and
``spill_valid``. ``sack_credit`` moved 45.7 um east into the group, 103
pins moved one track (48 nm) along the edge, 46 east and 57 west, and
``spill_handle[10]`` and ``spill_handle[11]`` moved 12.4 um west and 2.7 um
east::

    FAIL pin sack_credit: A M5 (20736 0 20760 84), B M5 (66480 0 66504 84), dx +45.744 um, dy +0.000 um
    FAIL pin sack_flow[0]: A M5 (66480 0 66504 84), B M5 (66528 0 66552 84), dx +0.048 um, dy +0.000 um
    FAIL pin spill_handle[10]: A M5 (68688 0 68712 84), B M5 (56304 0 56328 84), dx -12.384 um, dy +0.000 um
    FAIL ... and 56 more
    FAIL floorplan A != B: 106 differences (die, 369 pins, 8 macros compared)

Run 24 therefore keeps rev A's die and macro placement but not its pins, so
it does not meet the rule. A rev B slice with rev A's pins has not been
compared yet. The top of rev B has not been built, so the target fails on it
as well::

    == rob_top
    FAIL floorplan B: /work/main/build/flow/rob_top-b/results/asap7/rob_top/base/6_final.odb does not exist
    check-floorplan-revisions failed: rob_slice rob_top

Rev B slice on rev A's pins
---------------------------

Run 25 places every signal pin from the list written from run 20's final
database (``make flow-rev-a-pins``). ``make check-floorplan-revisions`` on
run 20 against run 25 passes at the slice and still fails at the top, whose
rev B run has not been made::

    PASS floorplan A = B: die, 369 pins, 8 macros identical
    FAIL floorplan B: .../build/flow/rob_top-b/results/asap7/rob_top/base/6_final.odb does not exist

Tops, run 58 against run 59
---------------------------

Neither top of the current RTL has a final database yet, so the comparison
was run by hand on the databases that exist, with the script and the
settings of the target (``FLOORPLAN_A`` and ``FLOORPLAN_B``, one thread):
run 58's routed database (rev A, ``5_route_routed.odb``) against run 59's
database after the tree (rev B, ``4_cts.odb``). Die, signal pins and slice
placement are fixed from the floorplan stage on, so this reading stands for
them; it is not the target's reading on the final databases. It fails on one
difference::

    note: A .../rob_top/.../5_route_routed.odb: block rob_top, 676 pins, 8 macros, die (0 0 1068930 188730) at 1000 per um
    note: B .../rob_top-b/.../4_cts.odb: block rob_top, 676 pins, 8 macros, die (0 0 1068930 188730) at 1000 per um
    FAIL pin VSS: A M7 (395840 22509 396384 188199), B
    FAIL floorplan A != B: 1 differences (die, 676 pins, 8 macros compared)

The same comparison of the two tops' databases after the tap cells
(``2_3_floorplan_tapcell.odb``) passes, and after the power grid
(``2_floorplan.odb``) it fails on the same shape, so the power grid step
makes the difference. Rev A's grid holds a VSS strap on M7 at x 395.84 to
396.384 um, from y 22.509 um to the top edge, in the channel between
``u_slice2`` and ``u_slice3``, joined to VSS stubs on M6 that run from
x 394.98 um to it on each of the 30 M6 rows of the slices' height. Rev B's
grid has neither the strap nor the stubs, and so lacks one of the shapes of
rev A's VSS pin. The two grid scripts differ only in their M5 straps (each
net every 10.8 um in rev B, a pair every 5.4 um in rev A); the likely cause
is that the grid generator leaves out a strap that joins nothing, which was
not traced further. All 676 signal and supply pins otherwise agree,
as do the die and the eight slices.

The top of rev B therefore does not yet keep rev A's supply pins. The mend
lies in rev B's strip grid (draw rev A's M7 straps and their stubs), which
changes rev B's floorplan stage and with it every later stage of rev B's
top; it is not made at this commit.

Broken copy
-----------

``check-floorplan-revisions-broken`` writes a copy of run 20's slice with
its first ``fakeram_256x64`` bank moved 3 um east and its first signal pin
moved one track (``BREAK=revisions`` of ``scripts/break_database.tcl``). The
comparison against run 20 must fail and name both, and did::

    moved macro u_back.u_banks.g_bank\[0\].u_bank.g_one_macro.u_sram.u_macro from (1592 576) to (4592 576)
    shifted pin arr_credit on M5 by one track (48 0) to (59184 0 59208 84)
    FAIL pin arr_credit: A M5 (59136 0 59160 84), B M5 (59184 0 59208 84), dx +0.048 um, dy +0.000 um
    FAIL macro u_back.u_banks.g_bank\[0\].u_bank.g_one_macro.u_sram.u_macro location A (1592 576), B (4592 576), dx +3.000 um, dy +0.000 um
    FAIL macro u_back.u_banks.g_bank\[0\].u_bank.g_one_macro.u_sram.u_macro outline A (1592 576 18312 42576), B (4592 576 21312 42576)
    FAIL floorplan A != B: 3 differences (die, 369 pins, 8 macros compared)
    compare_floorplan rejected the slice with u_back.u_banks.g_bank\[0\].u_bank.g_one_macro.u_sram.u_macro moved and arr_credit shifted, as it must

Not compared
------------

The power grid, routing blockages, macro halos and the placement status of
pins and macros are not compared, nor is anything inside a slice instance at
the top, which is held by the slice's own comparison.

Rev B's channel strap
---------------------

Rev B's grid now draws the VSS strap on M7 that rev A's grid has in the
channel between ``u_slice2`` and ``u_slice3``, as a shape of its VSS pin,
dropped by the grid's M6 to M7 via onto the strip's top VSS strap on M6
(``top_pdn_b_channel.tcl``, a hook after rev B's grid). Rev B's floorplan
stage was run on its own in a scratch folder, on rev B's last synthesised
netlist and the flow's rev B settings, and the comparison target's script
then read it against rev A's floorplan database (run 58's ``2_floorplan.odb``,
``make -f mk/checks.mk check-floorplan-revisions REVISION_LEVELS=rob_top``
with both databases named)::

    PASS floorplan A = B: die, 676 pins, 8 macros identical

The comparison of the final databases waits for rev B's top to be laid out
again from its floorplan with this grid.
