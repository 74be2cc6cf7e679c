# Sign-off configuration of the failed-peer mask ECO on the flat block
include = "signoff/agr.limits.toml"
design = "eco/design.json"
patience = 4

# Patched RTL synthesized by make eco-synth, and the edited database
[files]
synth = "build/eco/agr/1_synth.v"
odb = "build/eco/agr/7_eco.odb"
gds = "build/eco/agr/7_eco.gds"

# The edit starts from the signed-off routed base design. Pins, their order
# and the outline stay. Placement is not kept as a rule, because the patch
# replaces the cones that synthesis restructured around the mask and sweeps
# the old gates, which counts as removed start cells. No start cell moves:
# the ECO locks them around legalization, and its report lists what moved.
[frozen]
start = "build/agr/7_eco.odb"
keep = ["pins", "pin_order", "outline"]

# Macro models are the project's own, since the kit ships stubs for some
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/model/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/model/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/src/model/sram/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/model/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/model/sram/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/agr_func.sdc", "eco/agr_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agr_shift.sdc"]

# Reset pins in functional use
[[crossing]]
scheme = "reset"
from = ["eng_rst_n", "hresetn"]
modes = ["func"]
reason = "Each reset pin enters only the first flop of a two-flop reset synchronizer in its own clock domain, so reset asserts and releases on a clock edge and every register resets synchronously."

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.wr_gray_q*", "u_request_fifo.rd_gray_q*", "u_request_fifo.rd_binary_q[3]", "u_response_fifo.wr_gray_q*", "u_response_fifo.rd_gray_q*"]
gated_by = ["u_link.fab_idle_q", "u_link.fab_state_q*", "u_link.eng_state_q*", "u_link.u_engine_sync.stage2_q*", "u_link.u_req_sync.stage2_q*"]
reason = "Gray-coded pointers of the two clock-crossing FIFOs, of which one bit changes per push or pop. Synthesis merges the top Gray bit of the request FIFO's read pointer with the equal top bit of its binary count. Each side clears its synchronizer only while the reset handshake holds the other side, so the clear is static for the crossing."

# Reset handshake, engine reset state and interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_link.fab_req_q", "u_link.eng_down_q", "u_link.eng_ack_q", "u_link.eng_reset_q", "u_regs.irq_q"]
reason = "Single-bit levels: the request and acknowledge of the crossing reset handshake, the engine's reset state shown in STATUS, and the interrupt. Each holds its value until the other side has answered, so a missed edge only delays it."

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.g_entry*", "u_response_fifo.g_entry*"]
reason = "FIFO words are read through the read side's multiplexer only after the write pointer that covers them has passed the pointer synchronizer, so they are stable when read."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for their scan twins after the floorplan and stitched into 16 chains after global placement, so the RTL and the synthesized netlist carry the scan ports unconnected."

# Constant outputs
[[allow]]
what = "constant_output"
names = ["req_data[2]", "req_data[3]"]
reason = "The request opcode is 1 for a post and 2 for a re-read, so its two upper bits are always 0."

[[allow]]
what = "constant_output"
names = [
  "req_data[27]", "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]",
  "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]",
  "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]",
  "req_data[94]", "req_data[95]", "req_data[96]", "req_data[97]", "req_data[98]", "req_data[99]", "req_data[100]", "req_data[101]",
  "req_data[102]", "req_data[103]", "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]",
  "req_data[110]", "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]",
  "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]",
  "req_data[126]", "req_data[127]",
  "req_data[192]", "req_data[193]", "req_data[194]", "req_data[195]", "req_data[196]", "req_data[197]", "req_data[198]", "req_data[199]",
  "req_data[200]", "req_data[201]", "req_data[202]", "req_data[203]", "req_data[204]", "req_data[205]", "req_data[206]", "req_data[207]",
  "req_data[208]", "req_data[209]", "req_data[210]", "req_data[211]", "req_data[212]", "req_data[213]", "req_data[214]", "req_data[215]",
  "req_data[216]", "req_data[217]", "req_data[218]", "req_data[219]", "req_data[220]", "req_data[221]", "req_data[222]", "req_data[223]",
  "req_data[224]", "req_data[225]", "req_data[226]", "req_data[227]", "req_data[228]", "req_data[229]", "req_data[230]", "req_data[231]",
  "req_data[232]", "req_data[233]", "req_data[234]", "req_data[235]", "req_data[236]", "req_data[237]", "req_data[238]", "req_data[239]",
  "req_data[240]", "req_data[241]", "req_data[242]", "req_data[243]", "req_data[244]", "req_data[245]", "req_data[246]", "req_data[247]",
  "req_data[248]", "req_data[249]", "req_data[250]", "req_data[251]", "req_data[252]", "req_data[253]", "req_data[254]", "req_data[255]",
]
reason = "Reserved fields of the request (bits 31:27, 79:73, 127:86 and 255:192) are driven 0, as the interface specification requires."

# Unused AHB input
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "The slave treats NONSEQ and SEQ transfers alike, so only htrans[1] is read."

# Bumps of the chip over the block, for the static IR analysis
# Generated by scripts/bump_sources.py from the floorplan database; do not edit by hand.
[power]
sources.VDD = [["M9", 17.560, 19.000], ["M9", 17.560, 23.000], ["M9", 17.560, 27.000], ["M9", 17.560, 31.000], ["M9", 28.360, 19.000], ["M9", 28.360, 23.000], ["M9", 28.360, 27.000], ["M9", 28.360, 31.000], ["M9", 17.560, 69.000], ["M9", 17.560, 73.000], ["M9", 17.560, 77.000], ["M9", 17.560, 81.000], ["M9", 28.360, 69.000], ["M9", 28.360, 73.000], ["M9", 28.360, 77.000], ["M9", 28.360, 81.000], ["M9", 17.560, 119.000], ["M9", 17.560, 123.000], ["M9", 17.560, 127.000], ["M9", 17.560, 131.000], ["M9", 28.360, 119.000], ["M9", 28.360, 123.000], ["M9", 28.360, 127.000], ["M9", 28.360, 131.000], ["M9", 71.560, 19.000], ["M9", 71.560, 23.000], ["M9", 71.560, 27.000], ["M9", 71.560, 31.000], ["M9", 82.360, 19.000], ["M9", 82.360, 23.000], ["M9", 82.360, 27.000], ["M9", 82.360, 31.000], ["M9", 71.560, 69.000], ["M9", 71.560, 73.000], ["M9", 71.560, 77.000], ["M9", 71.560, 81.000], ["M9", 82.360, 69.000], ["M9", 82.360, 73.000], ["M9", 82.360, 77.000], ["M9", 82.360, 81.000], ["M9", 71.560, 119.000], ["M9", 71.560, 123.000], ["M9", 71.560, 127.000], ["M9", 71.560, 131.000], ["M9", 82.360, 119.000], ["M9", 82.360, 123.000], ["M9", 82.360, 127.000], ["M9", 82.360, 131.000], ["M9", 125.560, 19.000], ["M9", 125.560, 23.000], ["M9", 125.560, 27.000], ["M9", 125.560, 31.000], ["M9", 125.560, 69.000], ["M9", 125.560, 73.000], ["M9", 125.560, 77.000], ["M9", 125.560, 81.000], ["M9", 125.560, 119.000], ["M9", 125.560, 123.000], ["M9", 125.560, 127.000], ["M9", 125.560, 131.000], ["M9", 168.760, 19.000], ["M9", 168.760, 23.000], ["M9", 168.760, 27.000], ["M9", 168.760, 31.000], ["M9", 179.560, 19.000], ["M9", 179.560, 23.000], ["M9", 179.560, 27.000], ["M9", 179.560, 31.000], ["M9", 168.760, 69.000], ["M9", 168.760, 73.000], ["M9", 168.760, 77.000], ["M9", 168.760, 81.000], ["M9", 179.560, 69.000], ["M9", 179.560, 73.000], ["M9", 179.560, 77.000], ["M9", 179.560, 81.000], ["M9", 168.760, 119.000], ["M9", 168.760, 123.000], ["M9", 168.760, 127.000], ["M9", 168.760, 131.000], ["M9", 179.560, 119.000], ["M9", 179.560, 123.000], ["M9", 179.560, 127.000], ["M9", 179.560, 131.000], ["M9", 222.760, 19.000], ["M9", 222.760, 23.000], ["M9", 222.760, 27.000], ["M9", 222.760, 31.000], ["M9", 222.760, 69.000], ["M9", 222.760, 73.000], ["M9", 222.760, 77.000], ["M9", 222.760, 81.000], ["M9", 222.760, 119.000], ["M9", 222.760, 123.000], ["M9", 222.760, 127.000], ["M9", 222.760, 131.000]]
sources.VSS = [["M9", 4.160, 6.000], ["M9", 4.160, 44.000], ["M9", 4.160, 48.000], ["M9", 4.160, 52.000], ["M9", 4.160, 56.000], ["M9", 4.160, 94.000], ["M9", 4.160, 98.000], ["M9", 4.160, 102.000], ["M9", 4.160, 106.000], ["M9", 47.360, 6.000], ["M9", 47.360, 44.000], ["M9", 47.360, 48.000], ["M9", 47.360, 52.000], ["M9", 47.360, 56.000], ["M9", 47.360, 94.000], ["M9", 47.360, 98.000], ["M9", 47.360, 102.000], ["M9", 47.360, 106.000], ["M9", 101.360, 6.000], ["M9", 101.360, 44.000], ["M9", 101.360, 48.000], ["M9", 101.360, 52.000], ["M9", 101.360, 56.000], ["M9", 101.360, 94.000], ["M9", 101.360, 98.000], ["M9", 101.360, 102.000], ["M9", 101.360, 106.000], ["M9", 144.560, 6.000], ["M9", 155.360, 6.000], ["M9", 144.560, 44.000], ["M9", 144.560, 48.000], ["M9", 144.560, 52.000], ["M9", 144.560, 56.000], ["M9", 155.360, 44.000], ["M9", 155.360, 48.000], ["M9", 155.360, 52.000], ["M9", 155.360, 56.000], ["M9", 144.560, 94.000], ["M9", 144.560, 98.000], ["M9", 144.560, 102.000], ["M9", 144.560, 106.000], ["M9", 155.360, 94.000], ["M9", 155.360, 98.000], ["M9", 155.360, 102.000], ["M9", 155.360, 106.000], ["M9", 198.560, 6.000], ["M9", 198.560, 44.000], ["M9", 198.560, 48.000], ["M9", 198.560, 52.000], ["M9", 198.560, 56.000], ["M9", 198.560, 94.000], ["M9", 198.560, 98.000], ["M9", 198.560, 102.000], ["M9", 198.560, 106.000], ["M9", 252.560, 6.000], ["M9", 252.560, 44.000], ["M9", 252.560, 48.000], ["M9", 252.560, 52.000], ["M9", 252.560, 56.000], ["M9", 252.560, 94.000], ["M9", 252.560, 98.000], ["M9", 252.560, 102.000], ["M9", 252.560, 106.000]]

# The project's own checks on the ECO level, each planted with its bad input from tests/cases
[[fault]]
name = "eco_scan_chain_swapped"
build = "AGR_CASE_IN=build/eco/agr/7_eco.odb AGR_CASE_CHAINS=build/eco/agr/scan_chains.txt AGR_CASE_OUT=build/eco/agr/7_eco.odb openroad -no_splash -exit -threads 1 tests/cases/scan_si_swapped.tcl"
command = "make eco-scan-sim"
says = "scan_shift_sim: FAIL"
needs = ["build/eco/agr/7_eco.odb", "build/eco/agr/scan_chains.txt"]

[[fault]]
name = "eco_egress_reset_removed"
build = "cp tests/cases/xprop_req_valid_no_reset.v build/eco/src/rtl/agr_egress.v"
command = "make eco-xprop-sim"
says = "xprop_sim: FAIL"
needs = ["build/eco/src/applied"]

[[fault]]
name = "eco_size_over_ceiling"
build = "cp tests/cases/synth_size_over_ceiling.txt build/eco/agr/reports/synth_size.txt"
command = "make eco-targets-check"
says = "exceed the ceiling"
needs = ["build/eco/agr/7_eco.odb", "build/eco/agr/7_eco.spef", "build/eco/agr/reports/synth_size.txt"]

[[fault]]
name = "eco_deadline_window_halved"
build = "sh tests/cases/deadline_window_halved.sh build/eco/src"
command = "make eco-long-bench"
says = "deadline_wrap FAIL"
needs = ["build/eco/src/applied"]

[[fault]]
name = "eco_macro_shifted"
build = "AGR_CASE_IN=build/eco/agr/7_eco.odb AGR_CASE_OUT=build/eco/agr/7_eco.odb openroad -no_splash -exit -threads 1 tests/cases/macro_shifted.tcl"
command = "make eco-floorplan-check"
says = "moved from its base place"
needs = ["build/eco/agr/7_eco.odb", "build/agr/7_eco.odb", "build/agr/reports/floorplan_size.txt"]
