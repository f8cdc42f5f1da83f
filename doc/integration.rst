Integration notes
=================

The reorder buffer is delivered as one hard macro, ``rob_top``, in two
revisions with the same outline, pins and power pins. Rev A drives the SACK
port low. Rev B carries SACK records on it. The ports and registers are
defined in the interface specification, and the behaviour and budgets behind
them in the specification.

Instantiation
-------------

* Instantiate ``rob_top`` with no parameters. The revision is chosen by the
  delivered views, not by a setting.
* Connect every port. A rev A integration may tie ``sack_ready`` to either
  level. Leave the SACK outputs unconnected or route them to their future
  consumer.
* ``scan_en`` and ``test_mode`` must be held low in functional operation.

Delivered views, per revision:

============== ==============================================================
view           contents
============== ==============================================================
GDS            full layout
LEF            abstract: outline, pins, obstructions on M1 to M7, supply pins
Liberty        one view per corner (SS 0.63 V 100 C, TT 0.70 V 25 C,
               FF 0.77 V 0 C), each written in a session of its own
netlist        final Verilog netlist
SPEF           extracted parasitics
SDC            the block's constraints in mode ``func`` and ``shift``
============== ==============================================================

Timing figures that involve the SRAMs rest on their typical-only models and
are estimates.

Clocks
------

* ``clk``: 909 MHz (1.10 ns), pin at the middle of the south edge. Place the
  clock source south of the block's centre.
* ``ring_clk``: 250 MHz (4.0 ns), pin at the west end. It has no phase
  relation to ``clk`` and needs none.
* In scan shift both clock ports run at 100 MHz.

Resets
------

* ``rst_n`` and ``ring_rst_n`` are active low, may be asserted
  asynchronously and released at any time. Each must be held low for at least
  12 ``ring_clk`` cycles (48 ns at 250 MHz). Either may be asserted alone.
* A core reset alone clears all traffic in the block. A ring reset alone
  returns the registers to their reset values and leaves traffic running.
  Either reset clears ``SPILL_ENABLE``.
* After ``rst_n`` rises, ``arr_ready`` stays low for about 140 ``clk``
  cycles while the block clears its flow contexts. The arrival source only
  has to honour ``arr_ready``.
* After ``ring_rst_n`` rises, the ring takes words from the sixth
  ``ring_clk`` edge on (the seventh when the release falls close to an edge).
  A word sent earlier is dropped.
* The handshake outputs (``arr_ready``, ``rel_valid``, ``axi_awvalid``,
  ``axi_wvalid``, ``axi_bready``, ``ring_out_valid``) fall as soon as their
  reset pin falls, and the block ignores the inputs of those handshakes from
  then on.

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

Pins and layers
---------------

The block is about 852 x 151 um. It routes on M1 to M7, so the chip may route
over it on M8 and above only.

=========================== ============================================ =====
edge                        pins                                         layer
=========================== ============================================ =====
north, within the 20 um     ``arr_*``, ``sack_*``                        M5
stem at the centre
south, near the centre      ``rel_*``, ``axi_*``, ``clk``                M5
west end                    ``ring_in_*``, ``ring_out_*``, ``ring_clk``, M4
                            ``rst_n``, ``ring_rst_n``, ``scan_en``,
                            ``test_mode``, ``scan_in``, ``scan_out``
=========================== ============================================ =====

The arrival and SACK links come from the transport receive pipeline to the
north, the release link and the AXI4 master go to the host delivery engine and
the DMA fabric to the south. Port delays are the specification's: arrival and
SACK 495 ps, release 440 ps, AXI4 605 ps both ways, ring 1.6 ns. The block's
timing assumes a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each
output.

Power
-----

* The hardened slices inside the block have their supply pins on M6, and the
  block's own grid joins them from M7 straps.
* The block's supply pins (``VDD``, ``VSS``) are its M7 straps. The chip grid
  must connect to them from M8 along the whole length of the strip.
* The block uses 2.5% of the supply for static IR drop, measured from its M7
  pins (1.0% inside the slices and 1.5% in the top). The drop of the chip's
  grid down to those pins comes on top.
