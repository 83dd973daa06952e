# CI only: the stitched global placement legalized as it stands, without the
# repair stage, for the early sign-off check and the floorplan check
source flow/common/util.tcl
read_stage 5_scan_stitch

# conb_1 beside some cells breaks npc.2 on sky130.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

detailed_placement
check_placement -verbose

save_stage
