source flow/common/setup.tcl
source flow/common/extraction.tcl
load_stage 5_2_route.odb
extract_corners $build/5_3_eco.spef {ss tt ff}
