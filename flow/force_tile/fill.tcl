source $::env(PROJECT_ROOT)/flow/common/open_stage.tcl
read_libraries
read_db $::env(BUILD_DIR)/5_3_hold_swap.odb

# Decap cells are left out because they carry M1 shapes that could break spacing to the routed pin access.
# Plain fillers carry only the rails.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/6_final.odb
