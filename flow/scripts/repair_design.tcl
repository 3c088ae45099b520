# ============================================================================
# repair_design.tcl      Slew, capacitance and fanout repair after placement
# ============================================================================

source flow/scripts/load.tcl
load_stage 3_1_global_place.odb

# rst_n reaches about a thousand registers with 500 ps left inside the
# block. Buffered for slew alone, its last nets drove 98 loads across a
# lane and took 170 ps to the farthest one after routing, so every net is
# split to at most 20 loads here. The SDC sets no fanout limit of its own.
set_max_fanout 20 [current_design]

estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
global_connect

report_floating_nets
write_db $results/3_2_repair_design.odb
