# ECO 1: flow/common/abstract.tcl on the ECO's database, with its SPEF read by flat
# names (eco/spef_names.tcl)
source eco/spef_names.tcl
source flow/common/abstract.tcl
