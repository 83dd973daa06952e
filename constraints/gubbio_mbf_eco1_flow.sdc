# gubbio_mbf with ECO 1 (release 1.2), read by the ECO's stages after the
# functional SDC: the top's flow constraints and the new crossing's bound
source constraints/gubbio_mbf_flow.sdc
source eco/gubbio_mbf_eco1_func.sdc
