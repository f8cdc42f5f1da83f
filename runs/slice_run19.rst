Slice run 19
============

Run 19 rebuilds ``rob_slice`` from synthesis with three fixes for the misses
of run 12's sign-off run (``rtl``, ``electrical``) and of the project's
utilisation check. It was built in a separate build folder, so the top's runs
15 to 18 still read the views of run 12.

RTL comparison
--------------

Run 12 failed ``rtl`` with 5,383 of 9,847 registers' next states differing
from the RTL. Yosys had recoded one state register, ``u_classify.job_kind``,
from the RTL's 2-bit binary code to one-hot (a repeat of the flow's coarse
synthesis on the run's own RTLIL printed ``Recoding FSM ... mapping auto
encoding to one-hot``) and kept the RTL name for the four new bits. The check
then paired bits of different meaning by name. The job kind decodes into the
push enables of the release, spill and detach queues and of the write
buffers, so every register behind those clock gates failed.

Synthesis of the slice now runs with ``-nofsm``. Three unreset flops
(``u_timer.evict_reason[2]``, ``u_context.s2_reason[2]``,
``u_context.s3_reason[2]``) are always 1, since every reason code that
reaches them has bit 2 set, and synthesis replaces them with a constant. They
are listed under ``[[retimed]]`` with that reason. The check now passes, with
204 of 31,022 compare points resting on the random runs.

Slew
----

Run 12's worst slew was 341.5 ps at FF on a BUFx10 net of 69 loads, against
320 ps, where placement had estimated 90 ps. 4.7 of the net's 7.7 kOhm lay in
the 272 vias to its pins. Every net over 250 ps had 60 to 101 loads, and none
of 48 loads or fewer went over 235 ps. The flow SDC now sets a maximum fanout
of 48, so repair splits those nets (11 um2 at placement). The worst slew is
now 263.3 ps at SS and 248.5 ps at FF.

Utilisation
-----------

* The SRAMs' pins are on their east and west edges, so their north and south
  halos went from 2 to 1 um (85 um2 more core), and the SRAM power grid's
  halo follows the macro halo.
* Each SRAM's own clock leaf is fed one tree level above the register leaf
  that it copies. In run 12 the SRAMs were clocked after their registers and
  their 50 ps hold time took chains of hold buffers on the write data. Hold
  buffers at the tree step fell from 3,029 to 1,698.
* The tree builder's dummy loads are left out (361 cells, 60 um2). With and
  without them, from the same tree step: 1,698 and 1,713 hold buffers, and
  register clock arrivals of 120 to 203 ps and 119 to 203 ps at the 5th and
  95th percentiles (FF, estimated wires).

Results
-------

======================================= =========== ===========
figure                                  run 12      run 19
======================================= =========== ===========
setup, func, SS                         +50.5 ps    +25.3 ps
hold, FF                                +9.6 ps     +9.4 ps
worst slew, FF                          341.5 ps    248.5 ps
clock-pin slew, TT (limit 60 ps)        50.5 ps     56.7 ps
port-register skew, clk, SS             14.0 ps     24.5 ps
hold buffers                            3,270       1,763
utilisation (placed)                    54.16%      52.78%
                                        (51.04%)    (50.82%)
SLVT share                              5.50%       5.34%
DRC and router markers                  0 / 0       0 / 0
static IR drop                          0.95%       0.95%
======================================= =========== ===========

Detailed routing took 1 h 06 at six threads and ended with no violation.
Setup slack halved; the worst path (``credits[0]`` to
``detached.spill_done[0]``) does not touch an SRAM, and its cause was not
traced. The clock-pin slew at TT is now 3.3 ps under its limit, on a
``ring_clk`` pin, and whether the dummy loads' removal caused it was not
established. ``check-scan`` and ``check-xstate-netlist`` were not run on this
slice.
