# Partition implementation settings

# Floorplan. The outline was set at RTL freeze from the synthesized area
# with taps at 54% utilization, and is fixed since.
set die_width 130.032
set die_height 163.620
set target_utilization 54.0
set core_margin 1.08
set macro_master fakeram_256x128
set macro_count 5
# Flipped so that the clock, address and enable pins come to the south end
# of each pin edge, next to the logic, and the read data to the north end
set macro_orientation MX
set pin_channel_width 8.0
set macro_halo 2.0
set tap_distance 25

# Pins
set pin_edge south
set pin_layer M5
set pin_length 0.384
set pin_strap_clearance 0.12

# Power grid
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set supply_pin_layer M6
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set macro_signal_layers {M5 M6}

# Scan
set scan_chain_count 28
set scan_chain_limit 300

# Placement
set place_density 0.60
set utilization_growth_limit 10.0

# Clock tree and repair
set sram_clock_lead_ps 20
# Hold margin of the tree and route repairs and the ECO. At 6 ps the
# partition passed by 0.5 ps (run bank-s5), and a rebuild whose synthesis
# differed by 7 cells missed by 12.3 ps at FF on 45 scan hops (run
# bank-s6); flat timing also reads hold inside a block a few ps worse.
# At 15 ps the tree's repair stopped at its buffer cap (RSZ-0060, 4,852
# buffers, 20% of the cells) with +2.5 ps left against the margin, so the
# cap is raised and the margin set at 12 ps
set hold_margin_ps 12
set hold_buffer_percent 30
set scan_bin_ps 6

# Global route
set layer_adjustments {M2 0.45 M3 0.25 M4 0.2 M5 0.2 M6 0.2}
