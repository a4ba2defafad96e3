# Edges at the loads of two branch nets of the top's register tree on the routed top, with the flow's extracted
# parasitics, at SS and FF. The tree stage's log had given 226.6 and 150.4 ps at SS on these nets, with estimated
# wires (run record of the make signoff of 243ea58, Seen and not judged). Not part of the flow or of CI; it runs on
# a build of the top after its final stage:
#   SRF_ENGINE_BUILD=build/srf_engine SRF_ENGINE_TILE_LEF=build/force_tile/force_tile.lef \
#   SRF_ENGINE_TILE_LIB=build/force_tile/force_tile_ss.lib SRF_ENGINE_TILE_LIB_FAST=build/force_tile/force_tile_ff.lib \
#   openroad -exit -no_splash -threads 2 runs/scripts/branch_slew_243ea58.tcl
# report_slews prints each load's rising and falling edge as FF:SS in ps.
source flow/srf_engine/corners.tcl
read_corners 6_final
set_propagated_clock [all_clocks]
foreach corner {ss ff} { read_spef -corner $corner $build/6_final.spef }
read_sdc $sdc_file
foreach name {clknet_4_10__leaf_clock_top_registers_clock clknet_4_2__leaf_clock_top_registers_clock} {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "branch_slew: no net $name in the final database"
    }
    foreach pin [get_pins -of_objects $net] {
        puts [format "branch_slew: %s %s %s %s" $name [get_full_name $pin] [get_property $pin direction] \
            [get_property [get_cells -of_objects $pin] ref_name]]
        report_slews -digits 1 $pin
    }
    report_net -digits 1 $name
}
