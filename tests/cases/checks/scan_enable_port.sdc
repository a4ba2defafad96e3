# scan_en held at the port, which also holds every clock gate's test enable at 1
set_case_analysis 1 [get_ports scan_en]
