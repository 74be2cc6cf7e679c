# Constraint checks on the stitched database, in a fresh session so that the
# constraints see the scan chains
source flow/setup.tcl
load_stage $build/3_1_global.odb
read_constraints 0

check_setup -verbose > $reports/3_check_setup.txt
if {[file size $reports/3_check_setup.txt] > 0} {
  error "check_setup found unconstrained or unclocked logic, see $reports/3_check_setup.txt"
}
