Slice feed points
=================

A slice is fed where the top's M7 straps cross its M6 supply pins, which
run from 0.54 um to 122.688 um across the slice. The strip has a strap of
each net every 10.8 um and two more a net over each slice's middle. The
slices step by 133.056 um (143.424 um across the stem), so each slice sees
the straps at its own offset. The slice's drop analysis used to be fed as
slice 0 only, from a feed-point file written before the centre straps
existed, although other slices have the end of a net's pins much farther
from a strap.

We read the top floorplan of rev A (``2_floorplan.odb`` on the current
RTL, built from the placed slice's views) with a scratch script that lists
each slice's M7 straps, and then with ``power_sources.tcl``, which now
reports for each slice and net the largest distance along a pin to its
nearest feed (at a pin's end, or halfway between two straps):

========== ==================== ====================
slice      VDD, before / after  VSS, before / after
========== ==================== ====================
u_slice0   5.40 / 5.40 um       5.40 / 5.40 um
u_slice1   8.29 / 5.40 um       7.62 / 5.40 um
u_slice2   9.32 / 5.40 um       9.99 / 5.40 um
u_slice3   5.40 / 5.40 um       5.40 / 5.40 um
u_slice4   9.15 / 5.40 um       8.48 / 5.40 um
u_slice5   8.45 / 5.40 um       9.12 / 5.40 um
u_slice6   5.40 / 5.40 um       5.40 / 5.40 um
u_slice7   9.58 / 5.40 um       8.91 / 5.40 um
========== ==================== ====================

"After" is with the edge straps that the floorplan now draws
(``top_pdn_centre.tcl``): where a pin's end lies more than 5.4 um from the
nearest strap of its net, one more M7 strap of that net about a micron
inside the end, with a via onto each of its 30 pins. The floorplan drew 14,
on slices 1, 2, 4, 5 and 7 (the log's FLW-0967 lines), for example::

    [INFO FLW-0967] VDD west edge strap over u_slice7, 9.58 um from the pins' end, with 30 vias.
    [INFO FLW-0967] VSS east edge strap over u_slice2, 9.99 um from the pins' end, with 30 vias.

Every slice is then within 5.4 um of a feed, set by the spans between
straps, and the feed-point file takes, for each net, the slice with the
fewest feed points among those (slice 0, 420 a net). On the floorplan
without the edge straps the same script picks slice 7 for VDD and slice 2 for
VSS, as it must.

The drop analysis on routed slice run 51 (the sign-off command's power and
ir checks, with a scratch copy of the slice's configuration that reads the
feed points written from the floorplan without edge straps) shows why the
straps are needed:

============================= =================== ===================
feed points                   VDD                 VSS
============================= =================== ===================
worst slice, no edge straps   1.41% (9.89 mV),    1.74% (12.2 mV),
                              slice 7's           slice 2's
worst slice, edge straps      0.95% (6.64 mV)     0.95% (6.64 mV)
============================= =================== ===================

Both misses sit under the context table at the slice's far corner (x 5.8 um
and 118.5 um, y 144 um), against the 1.0% (7.0 mV) of the specification; the
second row is run 51's sign-off run. The worst position is chosen by
distance to a feed, not by an analysis of each of the eight positions.
