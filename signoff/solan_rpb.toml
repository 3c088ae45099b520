# ============================================================================
# solan_rpb.toml         Sign-off configuration of Solan-RPB
# ============================================================================

include = ["signoff/solan_rpb.limits.toml", "signoff/solan_rpb.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/solan_rpb/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/solan_rpb/spares/6_final.odb"
gds   = "build/flow/results/asap7/solan_rpb/spares/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/solan_rpb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/solan_rpb_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]
# ============================================================================
# Crossings
# ============================================================================

# Each lane's Gray write pointer enters core_clk through a two-stage
# synchronizer. Synthesis merges the pointer's top bit with the write index's
# top bit, since a reflected Gray code and its count share that bit, so the
# index's top bit is listed as the pointer's.
[[crossing]]
scheme = "synchroniser"
from   = ["g_lane*.u_elastic_buffer.write_pointer*", "g_lane*.u_elastic_buffer.write_index[4]"]
to     = ["g_lane*.u_elastic_buffer.pointer_sync.first_stage*"]
reason = "Gray write pointer of the elastic buffer, one bit changes a step, two-stage synchronizer into core_clk"

# The read side ignores the buffer until the write side has left reset. The
# flag is the second stage of the lane's rx reset synchronizer, which
# synthesis names after its output, taken into core_clk by a two-stage
# synchronizer of its own.
[[crossing]]
scheme = "synchroniser"
from   = ["g_lane*.u_rx_port.reset_sync.rst_n_out"]
to     = ["g_lane*.u_elastic_buffer.ready_sync.first_stage*"]
reason = "write side out of reset flag, a level, two-stage synchronizer into core_clk"

# The entries are written in rx_fclk and read in core_clk only once the
# synchronized write pointer shows them written, which also enables the
# clock gate of the read register.
[[crossing]]
scheme = "qualified"
from   = ["g_lane*.u_elastic_buffer.g_entry*.entry*"]
to     = ["g_lane*.u_elastic_buffer.read_entry*"]
reason = "elastic-buffer words, read only behind the synchronized Gray write pointer"

# rst_n is synchronous to core_clk and reaches each lane's rx_fclk domain
# only through that lane's two-stage reset synchronizer. In shift mode every
# flop runs on scan_clk, so there is no crossing to list, and the check does
# not search a mode that only shifts.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["g_lane*.u_rx_port.reset_sync.first_stage*"]
modes  = ["func"]
reason = "rst_n into each rx_fclk domain through the lane's two-stage reset synchronizer"

# ============================================================================
# Unread inputs
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["in*_ctrl[5]", "in*_ctrl[6]", "in*_ctrl[7]"]
reason = "bits 7:5 of each lane's beat control are reserved, sent as 0 and ignored"

# ============================================================================
# Inserted logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the 16 chains are inserted after synthesis, and functional mode holds scan_en and test_mode low"

# ============================================================================
# Port registers clocked apart
# ============================================================================

# The launch flops of each outbound lane share one clock driver with the
# lane's forwarding cell, and their ports are timed against tx_fclk at the
# pins. Their arrival therefore follows the forwarded clock rather than the
# core_clk mean.
[[timing.offset]]
name   = ["*u_lane_out*out_*"]
reason = "outbound launch flops, timed against their forwarded clock at the pins and clocked with the forwarding cell"

# ============================================================================
# Spare cells
# ============================================================================

# The spare stage adds 38 spare groups to the routed layout, each of 16
# spares and 2 tie cells, on sites that fill and decap cells held, and 36
# group clock buffers. The check leaves fill out of the comparison. It
# accepts the unconnected spare gates in logic and clock_tree, but counts
# each spare flop there as an added register and an added sink of the
# core_clk tree, and each group clock buffer as an added tree cell, so
# both are listed.
[frozen]
start  = "build/flow/results/asap7/solan_rpb/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_g*_sdfh_*", "spare_g*_clkbuf_*"]
reason = "the spare stage adds spare cells with tied inputs and open outputs to the routed layout; the spare flops (spare_g*_sdfh_*) are registers of no function on the core_clk tree, with D, SI and SE tied low, on a free-running leaf or behind their group's clock buffer (spare_g*_clkbuf_*), which hangs on a level net of the tree as one more free buffer, until a metal-only change uses them"

# The edit's own bounds, from the stage's plan report in run R18: 720 cells
# added (38 groups of 16 spares and 2 ties, and 36 group clock buffers),
# none of the routed layout removed, moved or resized, and at most 308 nets
# rerouted: the 76 new tie nets, the 36 new group clock nets, the 36
# core_clk leaves and level nets that take a spare clock pin and lose their
# wires, and the 160 routed nets with a wire or cut within one M2 pitch of
# a spare's cells, which the router may move.
[[goal]]
figure = "cells_added"
max    = 720

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 308

# ============================================================================
# Hand-off views
# ============================================================================

# The committed abstract, timing models and pin file are the ones that
# make views writes from the routed database (flow/views.mk), and change
# only through make views-update.
[[rebuilt]]
committed = "views/solan_rpb.lef"
built     = "build/views/solan_rpb.lef"

[[rebuilt]]
committed = "views/solan_rpb_*.lib"
built     = "build/views/solan_rpb_*.lib"

[[rebuilt]]
committed = "views/solan_rpb.pins"
built     = "build/views/solan_rpb.pins"

[[rebuilt]]
committed = "views/solan_rpb_spares.txt"
built     = "build/views/solan_rpb_spares.txt"
