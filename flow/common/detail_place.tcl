# Legal placement
source flow/common/util.tcl
read_stage 6_repair_design

# conb_1 beside some cells breaks npc.2 on sky130.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

save_stage
