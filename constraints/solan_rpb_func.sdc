# ============================================================================
# solan_rpb_func.sdc     Functional mode constraints of Solan-RPB
# ============================================================================

source /opt/signoff/sdc.tcl

set lanes {0 1 2 3}

# ============================================================================
# Clocks
# ============================================================================

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8 [get_clocks core_clk]

# Inbound forwarded clocks
foreach lane $lanes {
    create_clock -name rx_fclk$lane -period 1000 [get_ports "rx_fclk\[$lane\]"]
}
set_clock_uncertainty -setup 30 [get_clocks rx_fclk*]
set_clock_uncertainty -hold  8 [get_clocks rx_fclk*]

# Outbound forwarded clocks
foreach lane $lanes {
    create_generated_clock -name tx_fclk$lane -source [get_ports core_clk] \
        -master_clock core_clk -divide_by 1 -combinational \
        [get_ports "tx_fclk\[$lane\]"]
}

# A forwarded clock leaves on the same core_clk edge as its data, so jitter
# is common to both and the +/-45 ps window at the pins is the whole budget.
set_clock_uncertainty -setup 1 [get_clocks tx_fclk*]
set_clock_uncertainty -hold  1 [get_clocks tx_fclk*]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Ideal clocks leave out the forwarding cell, which is matched to a launch
    # flop's clock to QN and the inverter behind it (about 95 ps at SS in the
    # kit's Liberty). The tree's own arrival replaces this once it is built.
    set_clock_latency 95 [get_clocks tx_fclk*]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode: every clock mux passes its functional clock, and every
# clock gate and scan flop follows its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Inbound lanes, against rx_fclk at its pin
# ============================================================================

foreach lane $lanes {
    set inputs [get_ports "in${lane}_*"]
    set_input_delay -clock rx_fclk$lane -max 450 $inputs
    set_input_delay -clock rx_fclk$lane -min  50 $inputs
}

# ============================================================================
# Outbound lanes, against tx_fclk at its pin
# ============================================================================

# Every bit switches within 45 ps of the forwarded clock's edge at the pins.
# Data and clock leave on one core_clk edge, so setup is checked on that same
# edge (multicycle 0) and hold on it too (multicycle -1). The bench asserts
# in every run that each out<i>_* bit changes only just after a rising edge
# of tx_fclk[i].
foreach lane $lanes {
    set outputs [get_ports "out${lane}_*"]
    set_output_delay -clock tx_fclk$lane -max -45 $outputs
    set_output_delay -clock tx_fclk$lane -min  45 $outputs
    set_multicycle_path -setup  0 -to $outputs
    set_multicycle_path -hold  -1 -to $outputs
}

# ============================================================================
# Reset and test pins, against core_clk
# ============================================================================

set core_outside [at_mean_arrival core_clk]
set inputs [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$core_outside -max 500 $inputs
set_input_delay {*}$core_outside -min   0 $inputs

# Scan ports
# Chains 0 to 3 hold the rx_fclk flops of lanes 0 to 3 and the other chains
# the core_clk flops, so each port is timed against its own chain's clock.
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 4} {
        set outside [at_mean_arrival rx_fclk$chain]
    } else {
        set outside $core_outside
    }
    set_input_delay  {*}$outside -max 500 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min   0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min   0 [get_ports "scan_out\[$chain\]"]
}

# ============================================================================
# Crossings between core_clk and rx_fclk
# ============================================================================

# The Gray write pointer, the write-side ready flag and the elastic-buffer
# words cross from rx_fclk to core_clk. The bound keeps the bits of one
# pointer within 800 ps of each other, under one rx_fclk period, so the
# synchronizer never takes two steps at once. The words, which the pointer
# qualifies, settle under the same bound. Hold has no meaning between
# asynchronous clocks.
foreach lane $lanes {
    set_max_delay 800 -ignore_clock_latency \
        -from [get_clocks rx_fclk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_fclk$lane] -to [get_clocks core_clk]
}

# rst_n enters each lane's rx_fclk domain only through the lane's two-stage
# reset synchronizer, so hold has no meaning there. Bounding it to one
# core_clk period, its 500 ps outside included, brings each edge of the
# level to the synchronizer within the cycle that the reset lengths of the
# specification allow for it. The input delay counts from the tree's mean
# arrival, so the bound adds that arrival (the latest corner's, where the
# flow loads several).
lassign [::clock_arrival::measure core_clk] core_name core_pins core_means
set core_mean 0.0
dict for {analysis_corner seconds} $core_means {
    set core_mean [expr {max($core_mean, [sta::time_sta_ui $seconds])}]
}
foreach lane $lanes {
    set_max_delay [expr {1000 + $core_mean}] -ignore_clock_latency \
        -from [get_ports rst_n] -to [get_clocks rx_fclk$lane]
    set_false_path -hold -from [get_ports rst_n] -to [get_clocks rx_fclk$lane]
}
