# Extracted parasitics of a stage's database (STAGE) at the slow and fast
# corners, into BUILD/STAGE_ss.spef and BUILD/STAGE_ff.spef
source flow/common/util.tcl
source flow/common/rc.tcl
read_db $build/$stage.odb
write_corner_spefs [list ss $build/${stage}_ss.spef ff $build/${stage}_ff.spef]
