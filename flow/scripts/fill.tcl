# ============================================================================
# fill.tcl               Filler and decap cells in every gap
# ============================================================================

source flow/scripts/load_corners.tcl
load_corners 5_2_detail_route.odb 1

filler_placement $route(fill_cells)
connect_supplies
check_placement -verbose

write_db $results/5_3_fill.odb
