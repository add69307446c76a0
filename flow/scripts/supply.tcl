# Cells added by scan, repair and the tree take their supply pins from the
# rules that pdn.tcl stored in the database.
global_connect
