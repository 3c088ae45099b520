# ============================================================================
# solan_rpb_shift.sdc    Scan shift mode constraints of Solan-RPB
# ============================================================================

source /opt/signoff/sdc.tcl

set lanes {0 1 2 3}

# ============================================================================
# Clocks
# ============================================================================

# Scan clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8 [get_clocks scan_clk]

# Outbound forwarded clocks
# In shift the forwarding cells pass scan_clk to the tx_fclk pins. Declaring
# them as clocks keeps the pins from being taken as unconstrained outputs.
foreach lane $lanes {
    create_generated_clock -name tx_fclk$lane -source [get_ports scan_clk] \
        -master_clock scan_clk -divide_by 1 -combinational \
        [get_ports "tx_fclk\[$lane\]"]
}
set_clock_uncertainty -setup 30 [get_clocks tx_fclk*]
set_clock_uncertainty -hold  8 [get_clocks tx_fclk*]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode: every clock mux passes scan_clk, every clock gate is open, and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Boundary cells and derates
# ============================================================================

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ============================================================================
# Ports, against scan_clk
# ============================================================================

set outside [at_mean_arrival scan_clk]

# Inputs
set inputs [get_ports {rst_n test_mode scan_en scan_in* in*}]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min   0 $inputs

# Outputs
set outputs [get_ports {scan_out* out*}]
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min   0 $outputs

# ============================================================================
# Functional crossings
# ============================================================================

# An SDFH flop loads SI while SE is high, and scan_en holds SE high here, so
# no functional D path carries data in shift, and no chain runs from an
# rx_fclk register into a core_clk register. The functional crossings from
# the rx_fclk registers into core_clk, whose trees differ by some 250 ps of
# insertion under scan_clk, are therefore not held to hold.
set rx_registers [get_cells {g_lane*.u_elastic_buffer/write_pointer*
                             g_lane*.u_elastic_buffer/write_index*
                             g_lane*.u_elastic_buffer/g_entry*.entry*
                             g_lane*.u_rx_port/reset_sync/rst_n_out*}]
set core_registers [get_cells {g_lane*.u_elastic_buffer/pointer_sync/first_stage*
                               g_lane*.u_elastic_buffer/ready_sync/first_stage*
                               g_lane*.u_elastic_buffer/read_entry*}]
set_false_path -hold -from $rx_registers -to $core_registers
