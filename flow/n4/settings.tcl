# Layout settings of bfw_n4 that differ from the block's

# Inputs
set top bfw_n4

# Floorplan
#
# One macro row, BT0 and the eight half-0 bank macros, flush with the north
# and east edges. The die is derived in the plan, Four-column derivative.
set die_width  214.272
set die_height 142.56
set macro_rows 1
set beam_tables_expected 1
set banks_expected 8
# Pins by edge: y or x ranges in um, ports in their order
set pin_sides {
    west  M4 {sec_*}  {70.0 138.0}
    west  M4 {iq_*}   {16.0 56.0}
    east  M4 {ant_*}  {2.0 40.0}
    south M3 {rst_* clk_fh clk_reg reg_* scan_*} {2.0 70.0}
}

# Placement
set pair_units {^u_bfw\.u_banks\.g_row\[(\d)\]\.u_row\.g_pair\[(\d)\]\.}
set row_units  {^u_bfw\.u_banks\.g_row\[(\d)\]\.u_row\.}
set column_units {^u_bfw\.g_column\[(\d)\]\.u_column\.ant_}
# W2 stands under the east end of the row, in a fence of row_end_length
# by row_end_depth below the row.
set row_end_length 44.0
set row_end_depth  16.0
# The strip of the band under the row, where the write bus and the W1 buses
# turn, is held to crossing_density percent of cells.
set crossing_depth 4.0

# Spare cells
set spare_domain_flops {
    clk_fh  {7.7 60.0 142.56}
    clk_reg {7.7 0.0 40.0}
}

# Clock tree
#
# With no macro over the core clock's pin, the root stands in the band below
# the row, the row quadrants' trunks at the band's top and the band
# quadrants' lower in the band.
set clock_root_y        50.0
set clock_trunk_y_north 55.0
set clock_trunk_y_south 25.0
# Buffers in front of the register tree's root, to give the SRAM clock
# pins their lead (plan, Four-column derivative, Clocks)
set register_tree_delay_buffer BUFx4_ASAP7_75t_L
set register_tree_delay_stages 2
