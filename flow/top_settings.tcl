# Top implementation settings

# Floorplan: two rows of four partitions about the strip
set edge_channel 12.0
set bank_channel 10.0
set strip_height 50.0
set row_margin 5.0
set core_margin 1.08
set bank_halo 2.0
set tap_distance 25
set north_orientation R0
set south_orientation MX

# Pins
set stream_pin_layer M4
set clock_pin_layer M5
set bank_scan_pin_layer M7

# Unit regions in the strip
set front_units {u_config u_tokenizer u_hash u_issue}
set back_units {u_reorder u_sequencer u_axis_out}
set region_density 0.45

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set top_supply_layer M9

# Scan
set scan_chain_count 24
set scan_chain_limit 310
set bank_scan_chains 28

# Placement
set place_density 0.55

# Clock tree
set trunk_buffer BUFx16f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set pin_buffer BUFx8_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set trunk_repeater_distance 150.0
set trunk_layers {M6 M7}
