# Flow settings with signals routed up to M8, which check_floorplan.py must refuse

# Design
set design_name agr
set clock_ports {eng_clk hclk}

# Libraries
# The first flavour gives the flip-flops, clock buffers and tie cells.
set vt_flavours {L R SL}
set slvt_share_limit 0.35

# Synthesis
# DFFHQx4 has no scan twin, so it is kept out to let every flop take an SDFH.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set synth_abc_script speed
set synth_adder_map none
set planned_cells 48000

# Floorplan
# Die height of the outline frozen at RTL freeze (die 272.16 x 136.08 um)
set frozen_die_height 136.08
set target_utilization 0.52
set outline_aspect 2.0
set core_margin 2.16
set scan_growth_measured 1
set repair_growth 0.12
set macro_halo 2.0
set macro_spacing_min 10.0
set bank_share 0.667
set bank_channel 12.0
set bank_gap 12.0
set eco_bank_room_um2 30.0
set eco_bank_room_width 5.0
set eco_register_room_um2 120.0
set eco_register_room_width 10.0

# Pins
set pin_order_file doc/pin_order.rst
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set m7_track_share_limit 0.10

# Scan
set scan_chain_count 16

# Placement
set place_density 0.62
set setup_margin_place 0.0

# Slew margin of the electrical repair at placement (percent). After
# routing, pins that the placement estimate put at 250 to 307 ps read
# 7 to 29% more, and 5 nets ended over the 320 ps limit. A fanout limit
# would mend the estimate of large nets but split the merge path's nets
# into chains of small buffers, which took the path to 8 ps of slack.
set slew_margin_place 30

# Clock tree
set clock_buffer_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_wire_layer M5
set hold_margin_cts 8.0

# Global route
# On endpoints that the repair had left alone, the routed extraction read
# hold up to 15.4 ps below the global-route estimate (11.4 ps at the worst
# thousandth), and the slew of pins over 250 ps a median 13% above it.
set hold_margin_route 15.0
set slew_margin_route 20

# Routing
set signal_layers {M2 M8}
set clock_layers {M4 M7}
set power_layers {M1 M2 M5 M6 M7 M8 M9}
