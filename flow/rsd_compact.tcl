# Layout settings of rsd_compact, the block with the late change and one solver lane on a smaller outline
# (specification, section Compact derivative rsd_compact). flow/setup.tcl reads this file over rsd's settings, and
# flow/floorplan_compact.tcl and the floorplan check read it; every setting not named here is rsd's.

# Outline, fixed before the first placement (specification, section Compact derivative rsd_compact, Outline). The
# syndrome columns stand 4 x 33.6 = 134.4 um, so the core is 498 rows (134.46 um) and the die 136.62 um high. Each
# rail's bumps stand on a 50 um lattice, the two rails 25 um apart; across the die's width one rail then has three
# columns 100 um apart, and its bands to the west and east edges stay within rsd's 31.3 um only while the die is at
# most 100 + 2 x 31.3 = 162.6 um wide. 2,952 sites (159.408 um) make the die 161.568 um wide: 22,073 um2, 64.2% of
# rsd's die, width to height 1.183.
set frozen_die {161.568 136.62}
set aspect_ratio_range {1.0 1.2}
# The first synthesis at one lane: 30,424 cells, 4,343.5 um2, 364.6 um2 more for the scan swap; with the taps and
# the memories' 7,537 um2 the floorplan holds this share of the core, as sign-off counts it (57.78% on the first
# floorplan, run compact-fp-1).
set target_utilization 57.8
# No rooms are kept for a later change.
set eco_reserve_pct 0

# The solver lane's region: the strip between the syndrome columns and the reconstruction block, under the context
# memory, and a band of this width east of the context memory, north of the reconstruction block. It holds the lane
# at about 60% at global placement (design review C2).
set lane_north_width 16.0
# The record queue's region: the north-east corner beside the record pins, this wide
set records_width 24.0

# Hold is mended to 12 ps on sign-off's extraction (specification, section Compact derivative rsd_compact: 11 ps at
# FF on sign-off's extraction; the memories' write pins read up to 0.75 ps lower in sign-off than in the flow).
set eco_hold_margin 12

# The buffer that clocks the context memory drove its two clock pins at 64.1 ps at SS after the first layout, above
# the 60 ps clock-path limit of the derivative's constraints (run compact-own-1), as in the grade (design review
# G4). A BUFx24 drives them, as there.
set macro_clock_buffer BUFx24_ASAP7_75t_L

# With the page output pins north of the reconstruction block, the global route after repair left one track of
# overflow on M2 at (95.8, 66.1) um, in the lane's root search, the hot spot of the congestion map at global
# placement (run compact-3), and with two sites of padding on the right of its cells, as in the grade, one on M3 at
# (100.3, 66.1) um (run compact-4). Its cells get three sites (rsd: one), and the lane's band north of the
# reconstruction block is 4 um wider (lane_north_width above), so that the region stays at about 60%.
set search_padding 3
