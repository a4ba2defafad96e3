# Parasitics of the routed database, in a session of its own that writes no database: extract_parasitics drops the
# router's patch wires from the design in memory, and the layout of a612dea, whose ECO stage extracted in the
# session that then wrote the database, lost every patch (sign-off: 29,085 M2 minimum-area and 36,337 V1 enclosure
# markers). The kit has one set of extraction rules, so both corners read the same parasitics. The extractor leaves
# a capacitance summary in the working folder, which is removed.
source flow/srf_engine/corners.tcl
read_corners 5_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route_rc.spef
file delete srf_engine.totCap
