# ============================================================================
# solan_rpb_shift_boundary.sdc  Scan shift port budgets, clocks at the pins
# ============================================================================

# The budgets of the block's shift SDC, with every clock edge taken at its
# port. make views writes one copy a corner, headed by the dict insertion:
# the mean arrival of each clock at the block's registers at that corner,
# in ps. Derates are left to the SoC.
if {![info exists insertion]} {
  error "solan_rpb_shift_boundary.sdc: read the copy that make views writes for a corner"
}

set lanes {0 1 2 3}

# ============================================================================
# Clocks
# ============================================================================

# Scan clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8 [get_clocks scan_clk]

# Outbound forwarded clocks
# In shift the forwarding cells pass scan_clk to the tx_fclk pins.
foreach lane $lanes {
  create_generated_clock -name tx_fclk$lane -source [get_ports scan_clk] \
    -master_clock scan_clk -divide_by 1 -combinational \
    [get_ports "tx_fclk\[$lane\]"]
}
set_clock_uncertainty -setup 30 [get_clocks tx_fclk*]
set_clock_uncertainty -hold  8 [get_clocks tx_fclk*]

# ============================================================================
# Mode
# ============================================================================

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Boundary cells
# ============================================================================

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# ============================================================================
# Ports, against scan_clk
# ============================================================================

# The block's budgets count from the mean arrival of scan_clk at its
# registers. Seen from the pin, an input delay grows by that arrival and an
# output delay shrinks by it.
set scan_insertion [dict get $insertion scan_clk]

# Inputs
set inputs [get_ports {rst_n test_mode scan_en scan_in* in*}]
set_input_delay -clock scan_clk -max [expr {500 + $scan_insertion}] $inputs
set_input_delay -clock scan_clk -min $scan_insertion $inputs

# Outputs
set outputs [get_ports {scan_out* out*}]
set_output_delay -clock scan_clk -max [expr {500 - $scan_insertion}] $outputs
set_output_delay -clock scan_clk -min [expr {-$scan_insertion}] $outputs

# ============================================================================
# Functional crossings
# ============================================================================

# As in the block's shift SDC. An SDFH flop loads SI while SE is high, so no
# functional D path carries data in shift, and no chain runs from an rx_fclk
# register into a core_clk register. The kit's SDFH keeps its hold arc on D
# whatever SE is, so the functional crossings from the rx_fclk registers into
# core_clk, whose trees differ by some 250 ps of insertion under scan_clk,
# are taken out of the hold check by name. These are the block's own cells,
# so this holds only where the routed netlist is timed.
set rx_registers [get_cells {g_lane*.u_elastic_buffer/write_pointer*
                             g_lane*.u_elastic_buffer/write_index*
                             g_lane*.u_elastic_buffer/g_entry*.entry*
                             g_lane*.u_rx_port/reset_sync/rst_n_out*}]
set core_registers [get_cells {g_lane*.u_elastic_buffer/pointer_sync/first_stage*
                               g_lane*.u_elastic_buffer/ready_sync/first_stage*
                               g_lane*.u_elastic_buffer/read_entry*}]
set_false_path -hold -from $rx_registers -to $core_registers
