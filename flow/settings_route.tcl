# ============================================================================
# settings_route.tcl     Solan-RPB settings from scan to GDS
# ============================================================================

# ============================================================================
# Corners
# ============================================================================

set corner(names)            {slow fast}
set corner(slow)             _SS_
set corner(fast)             _FF_

# ============================================================================
# Clock tree
# ============================================================================

set cts(mux)                 AO22x2_ASAP7_75t_SL
set cts(entry_buffer)        BUFx16f_ASAP7_75t_SL
set cts(entry_stages)        2
set cts(trunk_span)          70
set cts(gate)                ICGx5_ASAP7_75t_SL

# On run R7's placement wires the 8 gate copies that run R8's ECO stage
# enlarged read 48.1 to 55.7 ps of clock slew at SS at their farthest
# register, against 60.3 to 73.6 ps once extracted. The bound sits below
# the lowest of them, and 120 of the 782 gates read over it.
set cts(gate_slew)           47
set cts(gate_strong)         ICGx8DC_ASAP7_75t_SL
set cts(gate_cluster)        30
set cts(free_buffer)         BUFx4f_ASAP7_75t_L
set cts(free_cluster)        30
set cts(cluster_span)        40
set cts(fanouts)             {8 4}
set cts(level_buffers)       {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts(buffer)              BUFx12_ASAP7_75t_SL
set cts(displacement)        {60 20}
set cts(launch_driver)       BUFx24_ASAP7_75t_L
set cts(launch_flop)         SDFHx4_ASAP7_75t_L
set cts(port_buffer)         BUFx2_ASAP7_75t_L
set cts(launch_rows)         8

# Forward delay of each lane, chosen on run R5's routed layout. With a
# BUFx2 on every lane, the lanes' data windows at SS were centred 10.1, 7.7,
# 9.0 and 4.6 ps after tx_fclk, and an SLVT HB2xp67 moves a window about
# 7 ps earlier at SS and 4 ps at FF.
set cts(forward_delay)       {HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_L}
set cts(sram_master)         fakeram7_256x256
set cts(sram_clock)          clk
set cts(sram_buffer)         BUFx12_ASAP7_75t_SL
set cts(sram_level)          2

# ============================================================================
# Timing repair
# ============================================================================

# A margin of 20 ps after the tree gave 19,869 hold endpoints, nearly every
# scan hop, so most of the hold margin is left to the repair on global
# routes, whose parasitics read hold within 2 ps of the extracted layout in
# run R1. Routing took about 20 ps of setup from the rst_n paths
# at SS in run R2, so setup is repaired to 25 ps after the tree.
set repair(setup_margin)     25
set repair(hold_margin)      5
set repair(route_margin)     10
set repair(tns_percent)      100
set repair(buffer_percent)   40

# ============================================================================
# Hold repair on global routes
# ============================================================================

# A BUFx2 adds about 12 ps at FF and 23 ps at SS with its short load.
set hold(buffer)             BUFx2_ASAP7_75t_L
set hold(step_fast)          11
set hold(step_slow)          20
set hold(setup_reserve)      30

# ============================================================================
# Routing
# ============================================================================

# M6 and M7 have about 60% of the resistance of M4 and M5.
set route(tree_layers)       M6-M7
set route(adjustment)        0.25
set route(antenna_rounds)    5

# Each Vt flavour's rows take fill of their own implant.
set route(fill_cells)        {}
foreach vt {L SL} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend route(fill_cells) ${fill}_ASAP7_75t_$vt
  }
}

# The platform gives M8 and M9 no resistance, which stops the grid's own
# drop analysis. These are the extraction rules' figures.
set route(M8_resistance)     8.4e-3
set route(M9_resistance)     8.9e-3

# ============================================================================
# Routed layout ECO
# ============================================================================

# Endpoints are mended to a margin, since the new wires and their neighbours
# move hold by a few ps once extracted again. The stage times scan inputs
# against core_clk and rx_fclk, while shift times them against scan_clk's
# mean arrival, which read the same paths 5.6 ps worse at FF in run R4, so
# they get more.
set eco(hold_margin)         5
set eco(scan_margin)         12

# A BUFx2 with its short load added 9.6 to 9.8 ps at FF and 19.5 to 23 ps
# at SS in R4's sign-off.
set eco(buffer)              BUFx2_ASAP7_75t_L
set eco(step_fast)           9
set eco(step_slow)           19
set eco(setup_reserve)       25

# Loads farther than the reach from a driver over the slew limit get a
# buffer of their own next to that driver.
set eco(slew_buffer)         BUFx4f_ASAP7_75t_L
set eco(slew_reach)          20

# Rounds of repair and routing on the routed layout. A second round's
# route stopped with DRT-1231 in runs R6 and R7, and the full route that
# followed left 67 violations in R7.
set eco(rounds)              1
set eco(route_attempts)      4

# Cells in front of every scan port path, about 40 ps at FF, which
# covers the 27.5 ps that run R5 missed at those paths in shift.
set eco(scan_port_cells)     4

# A gate copy whose farthest register sees more than eco(clock_slew) at SS
# once extracted takes the strongest gate. Sign-off judges clock slew at
# TT, which read 0.85 of SS on the gate nets of run R5. Since the
# tree stage sizes the gates, this step is a backstop that should find
# nothing.
set eco(clock_slew)          60
set eco(gate_upsize)         ICGx8DC_ASAP7_75t_SL
