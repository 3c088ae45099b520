# ============================================================================
# settings_spares.tcl    Spare cell plan
# ============================================================================

# ============================================================================
# Group contents
# ============================================================================

# function  cell                  count
set spares(group) {
  {sdfh     SDFHx1_ASAP7_75t_L    2}
  {xor2     XOR2x1_ASAP7_75t_L    1}
  {xnor2    XNOR2x1_ASAP7_75t_L   1}
  {ao22     AO22x2_ASAP7_75t_L    2}
  {oa22     OA22x2_ASAP7_75t_L    1}
  {nand2    NAND2x1_ASAP7_75t_L   2}
  {nor2     NOR2x1_ASAP7_75t_L    2}
  {buf      BUFx2_ASAP7_75t_L     2}
  {inv      INVx1_ASAP7_75t_L     3}
}

# Two tie cells share the 37 spare inputs of a group, so that each tie net
# stays short and below 20 loads.
set spares(tie)              TIELOx1_ASAP7_75t_L
set spares(ties)             2

# ============================================================================
# Placement
# ============================================================================

# Largest distance from a tile's corner to its group, in um. The channels
# hold the bank select and read data registers, so they get half the reach.
set spares(reach)            30.0
set spares(channel_reach)    15.0

# Rows searched on either side of a group's point, the distance along a
# row over which other nets' wires are collected, and how much farther from
# the point a site clear of them may lie than the nearest site, in um
set spares(window)           12.0
set spares(span)             20.0
set spares(detour)           6.0

# Space kept between a spare and another net's M1 or M2 wire or V1 or V2
# cut, one M2 pitch
set spares(clearance)        0.036

# Largest move of a setup, hold or lane figure by the spares, in ps
set spares(timing_drift)     1.0

# ============================================================================
# Spare flop clocks
# ============================================================================

# Each spare flop is clocked at the depth of every other core_clk register.
# A group whose point lies within the direct branch (3 um) of a register of
# a free-running leaf (a net that one of the tree's free buffers drives)
# joins its flops to that leaf: two SDFHx1 clock pins (0.46 fF each at SS)
# load the leaf about as much as one BUFx4f input (0.98 fF). Every other
# group gets a clock buffer of the tree's free-buffer cell, which joins a
# level net of the tree (driven by a level buffer, loading clock gates and
# free buffers) beside the load nearest the group, as one more free
# buffer, and drives the group's flops. A buffer hung on a leaf instead
# (runs E4 to E6) put the flops one buffer and the wire after their leaf's
# registers, up to 350.9 ps at SS, over the tree's insertion and skew
# targets. A net takes spares only with headroom:
# - its worst clock slew at SS on the routed parasitics at most 47 ps, the
#   bound at which the tree builder gives a clock gate its stronger cell
#   (Design Specification, section 8.1), about 33 ps at TT against the
#   60 ps limit;
# - at most 30 clock pins on a leaf, the tree's cluster size, and at most
#   11 loads on a level net, the tree's 8 and three spare buffers;
# - setup slack after the registers below it and hold slack into them at
#   least 3 ps above the worst setup and hold before the spares, so that
#   the ps by which the added load and the new route move their clock
#   leave the worst figures where they are. In run E7, with 5 ps, only 17 of 128 level nets
#   qualified and groups lay up to 157 um from their net; its new routes
#   moved 1,830 registers, all but 65 by at most 3 ps at SS and all but 16
#   at FF.
# A level net serves at most three groups, the groups farthest from a
# level net first.
set spares(clock_pin)        CLK
set spares(leaf_slew)        47.0
set spares(leaf_pins)        30
set spares(level_pins)       11
set spares(leaf_margin)      3.0
set spares(level_groups)     3
set spares(direct_branch)    3.0
set spares(clock_buffer)     BUFx4f_ASAP7_75t_L
