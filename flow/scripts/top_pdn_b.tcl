# REV B STRIP GRID
# Rev B's top carries the SACK merge in the same strip as rev A's logic. In
# its run 27 the global route overflowed on M4 and M6 in a few gcell columns,
# most in the column of one pair of the strip's M5 straps. Every M5 strap
# drops to every rail of its net through a via stack whose M4 pad takes an M4
# track, so a VDD and VSS pair 0.19 um apart blocks the track at every rail
# in one column. Here the M5 straps of the two nets alternate 5.4 um apart,
# each net every 10.8 um, so a column loses the tracks of one net's rails
# only, and the strip has half the stacks. Rev A's top logic drew about 9 mW
# (run 23's 555 mW less eight slices of 68.2 mW), so the rails between stacks
# carry little current. Rev A's grid (top_pdn.tcl) is kept as its databases
# were built; everything else is the same as there.

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails and M5 and M6 straps serve the spine and channels. M7 straps run over
# the whole strip and are the supply pins of the top.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6 to M7 via array breaks the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SLICE GRID
# The M7 straps of the strip run on across each slice and drop onto its M6
# supply pins. Straps of a grid of the slice's own would start from the slice
# origin and miss the strip's straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rob_slice \
  -halo {1 1 1 1} -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
