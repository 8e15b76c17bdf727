# The ECO's last session (see eco.tcl): fillers back into the routed database, supplies
# connected and the placement checked.
source flow/nel/setup.tcl
set ::clock_tree_built 1
load_design [file rootname [file tail $::env(NEL_ECO_IN)]]

remove_fillers
finish_fill
write_db $::env(NEL_ECO_OUT)
