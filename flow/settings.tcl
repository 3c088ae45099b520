# ============================================================================
# settings.tcl           Solan-RPB flow settings by stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Libraries
# ============================================================================

set flow(threads)      8
set flow(top)          solan_rpb
set flow(tech_lef)     $platform/lef/asap7_tech_1x_201209.lef
set flow(cell_lefs)    [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                             $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set flow(macro_lef)    $platform/lef/fakeram7_256x256.lef
set flow(macro_lib)    $platform/lib/NLDM/fakeram7_256x256.lib
set flow(slow_libs)    {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend flow(slow_libs) $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

# DFFHQx4 has no scan twin. Scan flops stay usable, so that repair can size them.
set flow(dont_use)     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# ============================================================================
# Floorplan
# ============================================================================

# The die was sized at RTL freeze (commit f09845f), where cells, scan flops
# and macros filled 52% of its core, and stays fixed since, as the pin file
# and the cores beside the south edge depend on it.
set floorplan(utilization)   0.52
set floorplan(aspect)        2.0
set floorplan(die)           {358.56 179.28}
set floorplan(margin)        2.16
set floorplan(site)          asap7sc7p5t
set floorplan(macro)         fakeram7_256x256
set floorplan(pairs)         4
set floorplan(channel)       16.0
set floorplan(halo)          1.08
set floorplan(row_min_width) 2.16

# ============================================================================
# Pins
# ============================================================================

set pins(order_file)         flow/pins/solan_rpb.pins
set pins(south_layer)        M5
set pins(north_layer)        M5
set pins(west_layer)         M4
set pins(inbound_tracks)     3
set pins(outbound_span)      60.0
set pins(lane_margin)        0.96
set pins(north_tracks)       21
set pins(length)             0.48

# ============================================================================
# Taps
# ============================================================================

set taps(master)             TAPCELL_ASAP7_75t_L
set taps(distance)           25

# ============================================================================
# Power grid
# ============================================================================

# layer          width  spacing  pitch  offset
set pdn(M1)    {0.018  {}       0.54   0}
set pdn(M2)    {0.018  {}       0.54   0}
set pdn(M5)    {0.12   0.072    5.4    0.30}
set pdn(M6)    {0.288  0.096    5.4    0.513}
set pdn(M7)    {0.544  0.256    10.8   1.0}
set pdn(M8)    {1.6    0.8      21.6   2.0}
set pdn(M9)    {1.6    0.8      21.6   2.0}

# The deck wants wider via spacing than pdngen's defaults on V6 and V8.
set pdn(cut_pitch_M6_M7)     0.078
set pdn(cut_pitch_M8_M9)     0.114

# ============================================================================
# Placement
# ============================================================================

set place(density)           0.62
set place(pad)               1
set place(clock_layer)       M5
set place(slew_margin)       20
set place(cap_margin)        20

# ============================================================================
# Routing
# ============================================================================

set route(signal_layers)     M2-M7
set route(clock_layers)      M4-M7
set route(power_only)        {M8 M9}
