# agr functional mode, failed-peer mask ECO, read after agr_func.sdc

# Failed-peer mask into the banks
# The mask reaches the far banks' full detect in two cycles. The register
# block holds every bank's reads off for the cycle before a mask load, so no
# merge ends on the edge after the load, and every bank endpoint behind the
# mask OR (row-full queue, valid clear, restamp, expired register) loads only
# with a merge or through a clock gate enabled by one. The read-back of the
# mask flops is not covered and stays a single-cycle path.
set mask_flops [get_cells u_regs.g_mask*.mask_q*]
set bank_inputs [get_pins u_scoreboard.g_bank*/D]
set_multicycle_path -setup 2 -from $mask_flops -to $bank_inputs
# Hold is checked at the launch edge, as for a single-cycle path
set_multicycle_path -hold 1 -from $mask_flops -to $bank_inputs
