# ECO 1: flow/common/final.tcl on the ECO's database, with its SPEF read by flat
# names (eco/spef_names.tcl)
source eco/spef_names.tcl
source flow/common/final.tcl
