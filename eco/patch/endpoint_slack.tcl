# Setup slack at SS and hold slack at FF of every endpoint in functional
# mode, for the comparison of the ECO with its base
# (AGR_SLACK_DB, AGR_SLACK_SPEF, AGR_SLACK_OUT; AGR_SLACK_ECO=1 adds the
# ECO's constraints)
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(AGR_SLACK_DB)
read_spef -corner slow $::env(AGR_SLACK_SPEF)
read_spef -corner fast $::env(AGR_SLACK_SPEF)
read_constraints 0
if {[info exists ::env(AGR_SLACK_ECO)] && $::env(AGR_SLACK_ECO)} {
  read_sdc eco/agr_eco_func.sdc
}
set handle [open $::env(AGR_SLACK_OUT) w]
foreach {corner kind} {slow max fast min} {
  foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 100000 -endpoint_path_count 1] {
    puts $handle [format "%s %s %s %.2f" $corner $kind [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  }
}
close $handle
