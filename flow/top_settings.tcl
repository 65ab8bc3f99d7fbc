# Top implementation settings

# Floorplan: two rows of four partitions about the strip
set edge_channel 12.0
set bank_channel 10.0
# The strip carries every horizontal wire of the top, since only M7 crosses
# a partition. The old reorder window's wiring had held it at 120 um. With
# the results stored beside their banks the strip is 64 um and the outline
# 574 x 401 um (1.43:1).
set strip_height 64.0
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

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set top_supply_layer M9

# Scan
set scan_chain_count 40
set scan_chain_limit 300
set bank_scan_chains 28

# Placement. The units are left where their wires pull them: held in
# regions beside the centre as planned, they overflowed the global route
# 3.6 times as much. At a density of 0.55 the reorder window's wiring used
# up to 1.3 times the capacity over it, at 0.40 up to 1.17 times. On the
# current partition views, 0.30 left 16,300 overflowing gcell edges in the
# strip after two congestion iterations and 0.20 left 5,900 (with channel
# rows cut, no crossbar columns), for 51 ps of WNS after placement. With
# the 64 um strip, 0.20 asked for more room than the strip has, and the
# placer spread 6,800 cells into the margin rows north and south of the
# partitions (-1,312 ps after placement). At 0.35 they stay in the strip.
set place_density 0.35

# Result stores: each bank's entry flops are held beside its response pins,
# in one column per posting bit, over this width and depth of rows from the
# partition's edge. Held at 80 x 6 um they filled their band to 37%, above
# the placement density, and global placement stopped at 15% overflow.
set store_width 100.0
set store_depth 8.0

# Crossbar columns: one buffer for each request bit and column of two
# partitions, kept this far from the port edges, and a buffer on each
# partition output whose loads lie further away than this
set crossbar_buffer_cell BUFx4f_ASAP7_75t_R
set crossbar_edge_clearance 12.0
set crossbar_far_output 40.0

# M7 supply straps over the partitions, in pairs: the partitions' scan
# wires cross the partitions on M7 and must run between them
set m7_strap_width 0.544
set m7_strap_spacing 0.48
set m7_strap_pitch 10.8
set m7_strap_offset 2.0

# Mesh on M8 and M9, at the kit's widest strap of 2 um on both. Sign-off's
# solver puts each partition's whole current on the centre column of its
# M6 pins, and the mesh carries it sideways from the bump columns: at
# 1.6 um on a 25 um pitch it dropped 1.53% of the top's 1.6% (run
# top-ir-1). M9 keeps its strap centres, which the bumps sit on. pdngen
# trims each M7 strap to its last via, so the M8 pairs end inside the M7
# straps' span (4.0 to 446.7 um) to leave M7, which carries signals, as
# it was.
set m8_strap_width 2.0
set m8_strap_spacing 1.2
set m8_strap_pitch 6.4
set m8_strap_offset 6.0
set m8_strap_count 69
set m9_strap_width 2.0
set m9_strap_spacing 1.2
set m9_strap_pitch 12.5
set m9_strap_offset 6.0

# Bumps: one column each 50 um for each rail, VSS offset by half a pitch
# in y, and a 16 um pad each, centred on an M9 strap of its net
set bump_pitch 50.0
set bump_pad_size 16.0
set bump_columns {VDD 10.28 VSS 32.08}
set bump_rows {VDD 25.0 VSS 50.0}

# Detailed routing passes at most
set droute_end_iter 30

# Congestion iterations of the global route. Past the tenth, each one took
# five minutes and more on the full top without converging.
set grt_congestion_iterations 10

# The buffer at the top of each channel on a partition's scan wire, which
# drives the 170 um up or down the channel
set crossbar_buffer_strong_cell BUFx12f_ASAP7_75t_R

# Strip reset fan-out, hung again by location after global placement: one
# buffer per bin of this width along the strip. Without bins, repair
# buffered the whole net from the register and reached a partition's reset
# pin through six BUFx16f (-26.8 ps at SS at placement, trial s16a); with
# 40 um bins the reset's worst path was +2.3 ps there (trial s16b).
set reset_fanout_buffer_cell BUFx6f_ASAP7_75t_R
set reset_fanout_inverter_cell INVx5_ASAP7_75t_R
set reset_fanout_bin_width 40.0
