# ============================================================================
# settings_spares.tcl    Spare cell plan of release 1.2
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

# Largest move of a setup, hold or lane figure from release 1.1, in ps
set spares(timing_drift)     1.0
