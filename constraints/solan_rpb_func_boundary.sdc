# ============================================================================
# solan_rpb_func_boundary.sdc  Functional port budgets, clocks at the pins
# ============================================================================

# The budgets of the block's functional SDC, with every clock edge taken at
# its port, for timing the block from outside (Liberty model or netlist).
# make views writes one copy a corner, headed by the dict insertion: the
# mean arrival of each clock at the block's registers at that corner, in ps.
# Derates are left to the SoC, since the model's arcs carry none.
if {![info exists insertion]} {
  error "solan_rpb_func_boundary.sdc: read the copy that make views writes for a corner"
}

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
# A forwarded clock leaves on the same core_clk edge as its data, so jitter
# is common to both and the +/-45 ps window at the pins is the whole budget.
foreach lane $lanes {
  create_generated_clock -name tx_fclk$lane -source [get_ports core_clk] \
    -master_clock core_clk -divide_by 1 -combinational \
    [get_ports "tx_fclk\[$lane\]"]
}
set_clock_uncertainty -setup 1 [get_clocks tx_fclk*]
set_clock_uncertainty -hold  1 [get_clocks tx_fclk*]

# ============================================================================
# Mode
# ============================================================================

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Boundary cells
# ============================================================================

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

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

# Every bit switches within 45 ps of the forwarded clock's edge at the pins,
# both leaving on one core_clk edge (multicycle 0 for setup, -1 for hold).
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

# The block's budgets count from the mean arrival of the clock at its
# registers. Seen from the pin, an input delay grows by that arrival and an
# output delay shrinks by it.
set core_insertion [dict get $insertion core_clk]
set inputs [get_ports {rst_n test_mode scan_en}]
set_input_delay -clock core_clk -max [expr {500 + $core_insertion}] $inputs
set_input_delay -clock core_clk -min $core_insertion $inputs

# Scan ports
# Chains 0 to 3 hold the rx_fclk flops of lanes 0 to 3 and the other chains
# the core_clk flops.
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 4 ? "rx_fclk$chain" : "core_clk"}]
  set chain_insertion [dict get $insertion $clock]
  set_input_delay  -clock $clock -max [expr {500 + $chain_insertion}] [get_ports "scan_in\[$chain\]"]
  set_input_delay  -clock $clock -min $chain_insertion [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock $clock -max [expr {500 - $chain_insertion}] [get_ports "scan_out\[$chain\]"]
  set_output_delay -clock $clock -min [expr {-$chain_insertion}] [get_ports "scan_out\[$chain\]"]
}

# ============================================================================
# Crossings between core_clk and rx_fclk
# ============================================================================

# As in the block's functional SDC. The Gray write pointer, the write-side
# ready flag and the elastic-buffer words cross from rx_fclk to core_clk.
# The bound keeps the bits of one pointer within 800 ps of each other, under
# one rx_fclk period, so the synchronizer never takes two steps at once, and
# the words that the pointer qualifies settle under it too. Hold has no
# meaning between asynchronous clocks.
foreach lane $lanes {
  set_max_delay 800 -ignore_clock_latency \
    -from [get_clocks rx_fclk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_fclk$lane] -to [get_clocks core_clk]
}

# ============================================================================
# Reset into the rx_fclk domains
# ============================================================================

# rst_n enters each lane's rx_fclk domain only through the lane's two-stage
# reset synchronizer, so hold has no meaning there, and the bound of one
# core_clk period counts from the same mean arrival as its input delay.
foreach lane $lanes {
  set_max_delay [expr {1000 + $core_insertion}] -ignore_clock_latency \
    -from [get_ports rst_n] -to [get_clocks rx_fclk$lane]
  set_false_path -hold -from [get_ports rst_n] -to [get_clocks rx_fclk$lane]
}
