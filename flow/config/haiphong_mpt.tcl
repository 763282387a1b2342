# Release 1.x outline

# Fixed at RTL freeze from 53% starting utilization at 2:1 (specification,
# Floorplan)
set die_width 304.56
set die_height 153.36

# Spare cells of release 1.2 on (specification, section "Spare cells"),
# inserted after global placement by flow/spares.tcl. Each cluster holds the
# gates below in RVT, two scan flops of the design's own type outside the
# channels, and a tie-high and a tie-low cell that hold every spare input.
set spare_prefix spare_
set spare_flavor R
set spare_gates {
  INVx2 3 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 2 AO22x1 1 AOI22x1 1
  OAI22x1 1 AO21x1 1 OA21x2 1 OA332x1 1 XOR2x1 1
}
set spare_flops {SDFHx1 2}
# Gates that take the flops' place in the channels, where no register goes
set spare_channel_gates {NAND2x1 1 NOR2x1 1}
set spare_tie_high TIEHIx1
set spare_tie_low TIELOx1

# Cluster centres in the south band, in um: three rows, the middle one
# staggered by half a pitch and closed at both core edges, where the first
# layout of r17 left sites 41.7 um from a cluster. The bottom row sits below the congestion hot
# spots of r16's map (10 to 22 um up, under each level-one memory's queue
# logic), and the top row in the rows just below the SRAM row.
set spare_band_rows {
  5.0  {21.0 58.5 96.0 133.5 171.0 208.5 246.0 283.5}
  30.0 {8.0 40.0 77.5 115.0 152.5 190.0 227.5 265.0 296.5}
  57.0 {21.0 58.5 96.0 133.5 171.0 208.5 246.0 283.5}
}
# Clusters in each channel beside the SRAM pairs, found from the SRAMs, at
# these fractions of the channel's height
set spare_channel_fractions {0.25 0.75}

# Time the BIST repair with this configuration's constraints, and repair
# wherever BIST's worst setup slack lies under the margin. With the kit's
# SRAM figures the checkerboard fan-out into the SRAM data pins kept 20.1 ps
# by the router's timer on the first layout of r17, and sign-off's
# extraction read 14 ps less than the router's on release 1.1.
set bist_sdc constraints/default/bist.sdc
set bist_setup_margin 40
set bist_repair_below 40

# Repair BIST mode's hold too. With the kit's SRAM figures the first layout
# of r17 kept 1.9 ps of hold at FF from the BIST chip-enable register into
# an SRAM's ce_in in bist and shift, a path that the functional repair
# never sees. Sign-off read that hold 4.8 ps below the router's timer. At
# the placement stages' 15 ps the repair took 1,014 buffers, most on paths
# that sign-off already passes, and cost the functional setup 75 ps; 8 ps
# covers the difference.
set bist_hold_repair 1
set bist_hold_margin 8

# Every standard-cell site lies within this Manhattan distance, in um, of
# the centre of a cluster that holds its whole mix (scripts/spare_check.py,
# site by site over the DEF's rows). On r17 the farthest site is 29.38 um
# from one, at the top of the westmost channel. Before the middle row was
# closed at both core edges, sites on those edges were 41.7 um from one.
set spare_reach 30
