Integration notes
=================

The reorder buffer is delivered as one hard macro, ``rob_top``, in two
revisions with the same outline, pins and power pins. It holds eight
instances of the hardened slice ``rob_slice`` in a row along its north edge,
with the top's own logic on a spine along the south edge. Rev A drives the
SACK port low. Rev B carries SACK records on it. The ports and registers are
defined in the interface specification, and the behaviour and budgets behind
them in the specification.

Figures in these notes are rev A's, from slice run 20 and top run 35, unless
they name another run, and belong to the RTL before the throughput mend and
the gated ring input. Rev A's top signed off from run 46, the routed ECO of
run 35 with its route repaired (SIGNOFF PASS: setup +10.0 ps at SS, hold
+6.6 ps), and its flat timing with slice run 20 passed in both modes at SS
and FF. The current RTL changes the top and the slice of both revisions. Its
slices sign off (runs 51 and 52), but its tops have no routed database yet,
so these notes give no figure of the current RTL's tops, and ``make
handoff`` has no current top to write from. Pin positions, the outline and
the power pins are unchanged, since both revisions take rev A's pins. Timing figures that
involve the SRAMs rest on their typical-only models and are estimates.

Instantiation
-------------

* Instantiate ``rob_top`` with no parameters. The revision is chosen by the
  delivered views, not by a setting.
* Connect every port. A rev A integration may tie ``sack_ready`` to either
  level (see Revisions).
* ``scan_en`` and ``test_mode`` must be held low in functional operation.

Pins and layers
---------------

The block is 1068.93 x 188.73 um. It routes on M1 to M7, so the chip may route
over it on M8 and above only. Pin positions, from the LEF of top run 35:

============================= ============================================ ===== =====
edge                          pins                                         count layer
============================= ============================================ ===== =====
north, within the 20 um stem  ``arr_*``, ``sack_*``                        124   M5
at the centre
south, near the centre        ``rel_*``, ``axi_*``, ``clk``, ``rst_n``     442   M5
west end, in the spine band   ``ring_in_*``, ``ring_out_*``, ``ring_clk``, 108   M4
                              ``ring_rst_n``, ``scan_en``, ``test_mode``,
                              ``scan_in``, ``scan_out``
============================= ============================================ ===== =====

The arrival and SACK links come from the transport receive pipeline to the
north, the release link and the AXI4 master go to the host delivery engine and
the DMA fabric to the south. ``clk`` and ``rst_n`` sit side by side at the
middle of the south edge.

Ports and budgets
-----------------

The port delays are the specification's, as the ``func`` SDC of ``rob_top``
sets them. Minimum delays are 0, each input is driven by a
``BUFx2_ASAP7_75t_R`` and each output carries 4 fF. The share inside the top
includes the clock uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 44 14 20 22

   * - ports
     - clock
     - outside, in and out
     - inside the top
   * - ``arr_*``, ``sack_*`` (north)
     - ``clk``
     - 495 ps
     - 605 ps
   * - ``rel_*`` (south)
     - ``clk``
     - 440 ps
     - 660 ps
   * - ``axi_*`` (south)
     - ``clk``
     - 605 ps
     - 495 ps
   * - ``ring_in_*``, ``ring_out_*`` (west)
     - ``ring_clk``
     - 1.6 ns
     - 2.4 ns
   * - ``scan_in[3:0]``, ``scan_out[3:0]`` (west)
     - ``clk``
     - 550 ps
     - 550 ps
   * - ``scan_in[4]``, ``scan_out[4]`` (west)
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns

Every budget counts from the mean clock arrival at the block's registers, not
from the clock pin (see Clocks). The scan ports only move data in shift, and in
``func`` they keep half the period on each side so that the chain ends keep a
hold check. ``scan_en`` and ``test_mode`` are held by case analysis, 0 in
``func`` and 1 in ``shift``.

The reset pins have no fixed relation to either clock. The assertion of
``rst_n`` keeps a bound of 1.1 ns from the pin to every synchroniser flop, and
that of ``ring_rst_n`` 4.0 ns, both without a hold check, so that every flop
of a synchroniser sees the assertion in the same cycle.

In mode ``shift`` both clocks run at 10 ns, every clocked port has 5 ns
outside in each direction, and both resets keep a bound of 10 ns.

Slice ports
~~~~~~~~~~~

Inside the block each slice registers every port and keeps 35% of the period,
and the top takes the rest for the strip's wires. These are the budgets of the
slice's own SDC, which the slice's Liberty views were written against:

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - slice ports
     - clock
     - outside the slice
     - inside the slice
   * - ``arr_*``, ``rel_*``, ``spill_*``, ``sack_*``, the credits,
       ``rst_n``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - 715 ps
     - 385 ps
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, ``scan_in[4]``,
       ``scan_out[4]``
     - ``ring_clk``
     - 2.6 ns
     - 1.4 ns

Clocks
------

============ ======= ============= ===============================================
clock        period  pin           notes
============ ======= ============= ===============================================
``clk``      1.10 ns south centre  909 MHz, uncertainty 33 ps setup and 8 ps hold
``ring_clk`` 4.0 ns  west end      250 MHz, no phase relation to ``clk``, same
                                   uncertainty
shift        10 ns   both          both clock ports at 100 MHz in mode ``shift``
============ ======= ============= ===============================================

Setup is timed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C) and TT, with
5% derates early and late on cells and nets, and 10% on the SRAM instances.

The block builds its own trees from its two clock pins, so the chip delivers
each clock to one pin. Place the ``clk`` source south of the block's centre.

Slice clock trunk
~~~~~~~~~~~~~~~~~

On ``clk`` the eight slices hang on a binary trunk along the spine: its root
stands at the foot of the stem, one branch runs to the middle of each half and
one to the middle of each pair of slices, and a tap sits under each slice's
clock pin. All eight slices therefore see the same buffers and nearly the same
wire. The top's own registers and clock gates are split by position into a
west, a centre and an east group, each with a root buffer and a tree of its
own. The west and east roots hang on the trunk's half branches and the centre
root on the trunk's root, so a path between a slice and the top logic below it
shares the trunk down to its half. Delay stages ahead of each group root and
each slice tap bring every group and every slice's registers to the latest of
them, balanced on the mean of SS and FF. On ``ring_clk`` one driver in the
middle of the spine feeds a tap under each channel, one for each slice.

The mean clock arrival at the registers, from the clock pin, is the point that
the port budgets count from. The top's figures count its own registers, not
those inside the slices. From ``make handoff`` on rev A (slice run 20, top
run 35), mode ``func``:

=============== ====== =========== ============
level           corner ``clk``     ``ring_clk``
=============== ====== =========== ============
``rob_top``     SS     652.2 ps    878.9 ps
``rob_top``     TT     487.0 ps    646.2 ps
``rob_top``     FF     393.0 ps    513.5 ps
``rob_slice``   SS     280.3 ps    170.8 ps
``rob_slice``   TT     202.3 ps    121.1 ps
``rob_slice``   FF     158.9 ps    93.3 ps
=============== ====== =========== ============

The budgets hold as given when the chip's clock reaches the registers on the
far side of a port at the same time as the block's registers, which is about
650 ps after ``clk`` reaches its pin at SS.

Resets
------

* ``rst_n`` and ``ring_rst_n`` are active low, may be asserted
  asynchronously and released at any time. Each must be held low for at least
  12 ``ring_clk`` cycles (48 ns at 250 MHz). Either may be asserted alone.
* A core reset alone clears all traffic in the block. A ring reset alone
  returns the registers to their reset values and leaves traffic running.
  Either reset clears ``SPILL_ENABLE``.
* After ``rst_n`` rises, every slice sweeps its flow contexts for 128 cycles
  and then returns its credits. ``arr_ready`` rises on the 138th ``clk`` edge
  after the release (the 139th when the synchroniser's first stage resolves
  late), and an arrival offered in the first cycle that ``arr_ready`` is high
  is taken. The configuration is reloaded well inside the sweep, so the first
  arrival already sees the programmed values.
* After ``ring_rst_n`` rises, the ring takes its first word on the sixth
  ``ring_clk`` edge after the release (the seventh when the synchroniser's
  first stage resolves late). A word captured on the fifth edge or earlier is
  dropped. Commands written while a node's ``STATUS[2]`` reads 1 are dropped,
  so software waits for it to read 0 after either reset, and then writes
  ``SPILL_ENABLE`` again.
* The handshake outputs (``arr_ready``, ``rel_valid``, ``axi_awvalid``,
  ``axi_wvalid``, ``axi_bready``, ``ring_out_valid``, and ``sack_valid`` in
  rev B) fall as soon as their reset pin falls, and the block ignores the
  inputs of those handshakes from then on.

AXI4 reset sharing
~~~~~~~~~~~~~~~~~~

The AXI4 spill master is reset by ``rst_n``. The fabric port that it connects
to must use the same reset, as AXI4 requires of both ends of an interface.
The master drops ``AWVALID``, ``WVALID`` and ``BREADY`` as soon as ``rst_n``
falls, ignores ``AWREADY``, ``WREADY`` and ``BVALID`` from then on, forgets
every burst in flight, and starts again with no response owed. A fabric port
that stayed out of reset would be left with an open burst and would deliver
late responses to a master that no longer expects them.

The master may present the W beats of a burst before its AW handshake, in AW
order, as AXI4 allows. Its bursts are at most 8 beats, never cross a 256-byte
boundary, and start at least 2 cycles apart. ``BREADY`` is high whenever the
master is out of reset.

Ring usage
----------

The ring controller sends one word per ``ring_clk`` cycle at most, with no
flow control, and matches the words that come back.

* ``hop`` selects the node: 0 the top, 1 to 8 slices 0 to 7. ``addr``
  selects the register, ``write`` the direction, and ``ack`` is sent as 0.
* A word returns 11 ``ring_clk`` cycles after it enters, with ``hop``
  decreased by 9 (modulo 16). ``ack`` is 1 when a node recognised the
  address. ``data`` holds the read value, or the value after a write.
* Counters are read in two steps: write ``SNAPSHOT``, wait until
  ``STATUS[1]`` reads 0, then read the copies. A snapshot that meets a reset
  is dropped, with ``STATUS[1]`` returning to 0 and the copies unchanged.
* Write a slice's command register (``CLEAR_FLOW``, ``ECC_INJECT``) only
  when its ``STATUS[0]`` and ``STATUS[2]`` read 0. A command written earlier
  replaces the one not yet sent, and one written while ``STATUS[2]`` reads 1
  is dropped. Write ``CLEAR_PSN`` before ``CLEAR_FLOW``, which takes the value
  that ``CLEAR_PSN`` holds at that moment. A slice that stalls on its release
  or spill credits queues up to 4 clears and drops a fifth.
* After a core reset the block reloads the programmed configuration by itself.
  A command in flight at a core reset is lost, and one in flight at a ring
  reset may or may not execute.

Host spill ring usage
---------------------

1. Allocate ``2^SPILL_SIZE_LOG2`` records of 16 bytes, 256-byte aligned, with
   ``SPILL_SIZE_LOG2`` between 4 and 20.
2. Set bit 127 of every record to 1. The first pass over the ring writes
   records with phase 0, so the host can tell new records from old memory
   only if the memory starts with phase 1.
3. Write ``SPILL_BASE_LO``, ``SPILL_BASE_HI`` and ``SPILL_SIZE_LOG2``, then
   ``SPILL_ENABLE`` = 1. Enabling loads base and size and sets the producer
   and consumer indexes to 0. A later change of base or size takes effect
   only with another write of 1. The returned word carries the value after
   the write, so a write of 1 that returns 0 was ignored because the block was
   in or just leaving a reset, and must be repeated.
4. Read records in order. A record is new when its phase bit equals bit
   ``SPILL_SIZE_LOG2`` of the host's consumer index. After reading records,
   write the consumer index to ``SPILL_CONSUMER``, so the block can reuse
   their space.
5. After either reset, ``SPILL_ENABLE`` reads 0. Set the ring's phase bits to
   1 again and repeat step 3. While the ring is disabled or full, spills wait
   in the block, and once its buffers fill, arrivals are held back.

A response other than OKAY is counted in ``WRITE_ERRORS`` and not retried.

Scan
----

There are five chains. Chains 0 to 3 shift on ``clk`` and chain 4 on
``ring_clk``, so each chain stays in one clock domain and needs no lockup
latch. Every chain starts at ``scan_in`` and ends at ``scan_out`` on the west
edge. Every stage inverts, since the kit's scan flop has only an inverted
output.

* Shift with ``scan_en`` = 1 and ``test_mode`` = 1, at up to 100 MHz.
* ``test_mode`` = 1 passes the reset pins straight to the logic, so the tester
  controls reset. Hold ``rst_n`` and ``ring_rst_n`` high while shifting.
* ``scan_en`` opens every clock gate.

Power and IR drop
-----------------

* The block's supply pins (``VDD``, ``VSS``) are its M7 straps. The chip grid
  must connect to them from M8 along the whole length of the strip.
* The slices inside the block have their supply pins on M6, and the block's
  own grid joins them from its M7 straps.
* The static IR drop limit of the specification, 2.5% per rail, is shared out
  between the levels because their drops add: 1.0% inside a slice, measured
  from its M6 pins, and 1.5% in the top, measured from the block's M7 pins.
  At TT (0.70 V) that is 7.0 mV and 10.5 mV. The drop of the chip's grid down
  to the block's pins comes on top.

Static IR drop from the sign-off runs, with 4 mW for each ``fakeram_256x64``
and 3 mW for each ``fakeregfile_128x64``:

============= ======= ================ ==============================================
level         share   rev A            notes
============= ======= ================ ==============================================
``rob_slice`` 1.0%    0.95% (6.65 mV)  run 20, 68.2 mW a slice at TT
``rob_top``   1.5%    0.75% (5.28 mV)  run 35, on ``VDD``; 1.17% (8.22 mV) on ``VSS``;
                                       each slice at its run 20 figure (68.21 mW)
============= ======= ================ ==============================================

Revisions
---------

Rev A ships with the SACK port tied off. In top run 35 each of the 53 SACK
outputs is driven by a ``TIELOx1_ASAP7_75t_L`` cell of its own, and
``sack_ready`` connects to nothing inside the block. The slices' own SACK
outputs are tied low in the same way and the top reads none of them. A rev A
integration may therefore tie ``sack_ready`` to either level, and leave the
SACK outputs unconnected or route them to their future consumer. The SDCs
still carry the SACK port budgets, which time nothing in rev A.

Rev B, the final RTL drop, adds the SACK source in each slice and the SACK
merge in the top. It keeps rev A's die outline, pins, power pins, slice
outlines and macro placement, so the same floorplan serves both.

================================ =============================== ====================================
item                             rev A                           rev B
================================ =============================== ====================================
SACK port                        outputs low, ``sack_ready``     records as the interface
                                 not used                        specification gives them under
                                                                 "SACK records"
``sack_ready``                   either level                    driven by the consumer; low never
                                                                 holds back arrivals, releases or
                                                                 spills
``ID``, slice and top node       ``0x52420100``, ``0x52420200``  ``0x52420101``, ``0x52420201``
SACK counters                    none: slice 0x1D and 0x1E and   ``SACK_DROPPED``, ``SACK_MERGED``,
                                 top 0x15 return ``ack`` low     ``SACK_RECORDS``
``TICK_CYCLES``                  any value                       at least 6,144 (16 x 8 x 48
                                                                 segments); reset value 8,192
outline, pins, macro placement   as built in rev A               the same
hand-off views                   slice run 20, top run 46        not made yet
================================ =============================== ====================================

Hand-off views
--------------

``make handoff`` writes both levels of each revision into
``build/handoff/REV/LEVEL`` (``REVISIONS=a`` for rev A alone) from their
final databases:

============== ========================================= =========================================
view           ``rob_top``                               ``rob_slice``
============== ========================================= =========================================
GDS            full layout, the slices' layout merged    full layout; the SRAM cells are empty,
                                                         since the kit has no layout for them
netlist        final Verilog, slices as instances of     final Verilog
               ``rob_slice``
LEF            written by ``write_abstract_lef`` from    the slice's abstract, as the top was built
               the final database: outline, 674 signal   on it: pins, obstructions on M1 to M6,
               pins, ``VDD`` and ``VSS`` on M7,          supply pins on M6
               obstructions on M1 to M7
Liberty        none                                      SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V
                                                         0 C, each written in a session of its own
SPEF           one, serving SS, TT and FF                one, serving SS, TT and FF
SDC            ``func`` and ``shift``, one file a mode   the same
               and corner (SS, TT, FF)
============== ========================================= =========================================

Each revision's folder also holds ``MANIFEST.rst``: the SHA-256 of every file,
the key of each level's final flow stage, whether the stage keys match the
checkout's inputs, and the commit of the checkout and whether its tree was
clean.

ASAP7 has one extraction rule set (the platform's ``rcx_patterns.rules``,
with one density model), and the flow estimates wires before routing from
``flow/scripts/set_rc.tcl``. Each level's SPEF is therefore written once and
serves SS, TT and FF. The target fails if the rules carry more than one model.

The SDCs are written by OpenROAD's ``write_sdc`` in a session that reads the
level's final database, the corner's Liberty, the SPEF and the mode SDC with
the clock tree built and propagated clocks, as sign-off reads them. They
source no file, and their port delays are plain numbers. Each delay counts
from the clock at a reference register (``-reference_pin``), the register
nearest the mean clock arrival at that corner, so each corner has a file of
its own, and a mode's files differ only in those pins. Use these files rather
than the project's mode SDCs in a timer: the mode SDCs source the sign-off
tool's helper, which in OpenSTA alone counts the macros' clock pins as
registers and picks other reference registers. On top run 23 at SS, one
OpenSTA session with the ``func`` mode SDC read +4.82 ps of hold, where
OpenROAD's reading of it and the hand-off SDC give +5.26 ps.

``make handoff`` reads every written SDC back in OpenSTA on the delivered
netlist, Liberty and SPEF, and fails unless the worst setup and hold equal
those of the mode SDC in the writing session to 0.01 ps. It also fails when a
written SDC has a ``source`` line or calls ``at_mean_arrival``, and when a
level's final results, final stamp or the slice's views are missing or older
than the results they rest on, naming what is missing. In every run it shows
each check failing once on a bad input: the text check on the project's
``func`` SDC of the slice, the input check on a checkout without flow results,
and the read-back on copies of the slice's ``func`` SS SDC with ``clk`` at
1000 ps and without its propagated clocks.

Worst slack with the hand-off SDCs, read back in OpenSTA on the flow's SPEF
(``make handoff REVISIONS=a``, slice run 20 and top run 35). Both figures
equal those of the mode SDCs at every mode and corner. The sign-off command,
which extracts its own parasitics, read +31.7 and +2.6 ps on the slice and
+17.9 and -14.7 ps on the top.

============= ======= ====== =========== ===========
level         mode    corner setup       hold
============= ======= ====== =========== ===========
``rob_slice`` func    SS     +31.66 ps   +3.81 ps
``rob_slice`` func    TT     +129.41 ps  +5.44 ps
``rob_slice`` func    FF     +179.60 ps  +2.63 ps
``rob_slice`` shift   SS     +4096.70 ps +22.64 ps
``rob_slice`` shift   TT     +4349.49 ps +17.24 ps
``rob_slice`` shift   FF     +4468.69 ps +10.37 ps
``rob_top``   func    SS     +17.88 ps   +16.64 ps
``rob_top``   func    TT     +100.58 ps  +9.80 ps
``rob_top``   func    FF     +138.59 ps  -14.72 ps
``rob_top``   shift   SS     +3849.61 ps +17.12 ps
``rob_top``   shift   TT     +4155.46 ps +10.71 ps
``rob_top``   shift   FF     +4326.77 ps +2.48 ps
============= ======= ====== =========== ===========

Rev B has no hand-off views yet. Its runs are not made, and the target fails
for rev B, naming the level that is missing, until both of its levels are
built.
