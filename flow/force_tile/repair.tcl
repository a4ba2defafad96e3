source $::env(PROJECT_ROOT)/flow/common/open_stage.tcl
open_stage $::env(BUILD_DIR)/3_2_stitch.odb $::env(SDC_FILE)
estimate_parasitics -placement

# one buffer at each switching port, so that the neighbour sees a known load and driver
buffer_ports
repair_design

# The top launches rst_n and test_mode on the falling edge, so they can arrive up to 100 ps before the falling
# edge that captures them in the tile's falling-edge registers and need delay inside the tile. The margin is the
# one that the top's flat timing needs.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $::env(BUILD_DIR)/3_3_repair.odb
