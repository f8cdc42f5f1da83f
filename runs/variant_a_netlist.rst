Variant a netlist against rev A
===============================

Rev B's RTL adds the SACK source and merge behind ``SACK_EXPORT`` on
``rob_slice`` and ``rob_top``. Variant a (``SACK_EXPORT`` 0) must synthesise
to the netlist that rev A closed on. ``make check-variant-a`` synthesises
variant a of each level with the flow's own synth stage (``mk/flow.mk
flow-synth``) into ``build/variant_a``, builds the netlists of commit
``949e81e`` (``BASELINE_COMMIT``, the last commit before rev B's RTL) the same
way from a ``git archive`` of that commit, and compares each ``1_2_yosys.v``
byte for byte with ``cmp``.

The flow's netlist carries a source attribute on most wires and cells, with
the checkout's path and the line and column of the RTL. Both runs therefore
set the flow's own ``SYNTH_REPEATABLE_BUILD=1``, which leaves those
attributes out. Both top runs read one copy of the slice's views, taken from
``build/flow/rob_slice/views`` before either run starts.

Commands
--------

::

    make check-variant-a
    make check-variant-a-broken

Result
------

Yosys 0.69+post, one thread per synthesis, about 5 minutes for the four runs:

=========== ============= ============= ========= ================================
level       cells         chip area     lines     netlist MD5, rev A and variant a
=========== ============= ============= ========= ================================
rob_slice   50,159        10,613 um2    320,590   f32849bb0f069d03dec419e1f67cd8b6
rob_top     34,733        97,254 um2    225,791   4a176aee39829ceebcb87309b2d5058d
=========== ============= ============= ========= ================================

::

    rob_slice (current): identical to 949e81e, 320590 lines
    rob_top (current): identical to 949e81e, 225791 lines

The broken twin synthesises a copy of the RTL whose rev A tie-off drives
``sack_bitmap[0]`` high, and then compares a copy of rev A's slice netlist
with one flop turned from ``DFFHQNx1`` into ``DFFHQNx2``. Both must fail the
comparison, and did::

    FAIL rob_slice (broken_rtl): differs from 949e81e
    FAIL rob_slice (broken_cell): differs from 949e81e
    check-variant-a rejected both broken copies, as it must

What moved the netlist
----------------------

Yosys is sensitive to more than the logic that variant a elaborates. While the
RTL was written, each of these changed variant a's netlist, and was replaced:

* A new module in the file list, even one that variant a never instantiates,
  reordered the modules of the canonicalised RTLIL and renumbered the
  netlist. Rev B's logic therefore stands inline in the generate blocks of
  ``rob_slice`` and ``rob_top`` and instantiates only existing modules.
* ``integer`` loop variables in an unelaborated generate branch used up
  Yosys's internal numbering. The loops there use genvars.
* A new input on the top's ring node, tied to 0 in variant a, gave 34,780
  cells against 34,733. The node's release counter input is widened by
  ``32 * SACK_EXPORT`` bits instead, and carries the SACK record count in
  rev B.
* Feeding the top node's ring stage through rev B's read multiplexer, with a
  plain alias in variant a, gave 34,780 cells as well. The ring stage stands
  in both branches of a generate block, rev A's as it was.

New inputs on the slice's pool, wheel and ring node, and the parameter on both
ring node instances, left the netlists identical, as the check shows.

Not covered
-----------

Without ``SYNTH_REPEATABLE_BUILD`` the flow's own slice netlist differs from
rev A's in 13,393 of its 320,590 lines, every one a source attribute: the RTL
lines have moved. With those lines taken out the two are identical. The
floorplan stage hashes the netlist as written, so as the flow stands rev A's
databases are rebuilt from the floorplan on. The check covers synthesis only,
not the floorplan or later stages.
