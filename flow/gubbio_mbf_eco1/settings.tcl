# ECO 1 (release 1.2) on the routed top: the top's own settings. Its stages
# run as the level gubbio_mbf_eco1 in build/gubbio_mbf_eco1, and read
# constraints/gubbio_mbf_eco1_flow.sdc after the functional SDC.
source flow/gubbio_mbf/settings.tcl

# repair passes on the extracted level before the ECO stops
set eco1_repair_passes 6
