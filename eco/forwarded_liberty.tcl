# ECO 1: scripts/handoff/forwarded_liberty.tcl on the ECO's database, with its
# SPEF read by flat names (eco/spef_names.tcl)
source eco/spef_names.tcl
source scripts/handoff/forwarded_liberty.tcl
