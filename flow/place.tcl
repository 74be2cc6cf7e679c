# Timing repair and detailed placement
source flow/setup.tcl
load_stage $build/3_1_global.odb
read_constraints
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_place -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 3_place

# Named paths of the timing budget
set paths $reports/3_place_paths.txt
file delete $paths
report_named_path $paths "merge, row SRAM read data to the write-back register" \
  -through [get_pins u_scoreboard.g_bank*.u_bank.u_row_ram.*u_macro/rd_out*] \
  -to [registers_matching {g_bank\[\d\]\.u_bank\.wb_bitmap_q}]
set bank_count [llength [get_cells u_scoreboard.g_bank*.u_bank.u_row_ram.*u_macro]]
set far_banks {}
for {set bank [expr {($bank_count + 1) / 2}]} {$bank < $bank_count} {incr bank} {
  lappend far_banks $bank
}
report_named_path $paths "crossbar far leg, ingress register to a far bank queue" \
  -from [registers_matching {u_scoreboard\.g_ingress\[\d\]\.}] \
  -to [registers_matching "u_crossbar\\.g_bank\\\[([join $far_banks |])\\\]\\."]
report_named_path $paths "row full to the tile SRAM" \
  -from [registers_matching {u_scoreboard\.g_bank\[\d\]\.}] \
  -to [get_pins u_scoreboard.u_tile.u_count_ram*.*u_macro/*_in*]

write_db $build/3_place.odb
write_def $build/3_place.def
