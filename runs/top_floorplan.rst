Top floorplan
=============

The first cut of the die was 852 x 146 um. With the slice at its synthesised
size, the floorplan stopped::

    [ERROR IFP-0002] u_slice0 (125.928um, 164.970um) does not fit in the core
    area: (0.540um, 0.540um) - (851.472um, 145.530um)

The die is now derived from the slice abstract: eight slices, six plain 10 um
channels, the 20 um stem and the halos across, and the slice, its halo and the
spine up. The spine is 25 um, from the count of rev B's nets at the busiest cut
(627 nets against 637 tracks at 70% of M4 and M6, specification, floorplan).
The run gives 1068.9 x 188.7 um, 5.7 times longer than tall, with the eight
slice abstracts placed in one row on the north side and the top grid on M7.

The slice abstracts come from the placed slice with estimated wires, so timing
across the boundary is not judged yet. The top's own logic was not placed.
