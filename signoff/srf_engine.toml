include = "signoff/srf_engine.limits.toml"
design = "designs/srf_engine.json"
patience = 4

# The tile's views, which a run on a layout made with a copy of them replaces by -D tile_views=FOLDER. The corner of
# the power and drop checks, TT for sign-off, and the tile run that levels reads and whose power each tile instance
# adds; make release points tile_report at the tile's release run, and make power-corners sets both to a corner.
[vars]
tile_views = "build/force_tile"
power_corner = "TT"
tile_report = "build/signoff/force_tile/report.json"

[files]
synth = "build/srf_engine/1_synth.v"
odb = "build/srf_engine/6_final.odb"
gds = "build/srf_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srf_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srf_engine.shift.sdc"]

# Scan flops and chains go in after synthesis, so both netlists are compared with scan_en low, and the chain
# ports, which the RTL ties low, are left out of the comparison.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Bits 127 to 66 of a result word are reserved and driven as zero (Interface, Result words).
[[allow]]
what = "constant_output"
names = ["result_data[66]", "result_data[67]", "result_data[68]", "result_data[69]", "result_data[70]", "result_data[71]", "result_data[72]", "result_data[73]", "result_data[74]", "result_data[75]", "result_data[76]", "result_data[77]", "result_data[78]", "result_data[79]", "result_data[80]", "result_data[81]", "result_data[82]", "result_data[83]", "result_data[84]", "result_data[85]", "result_data[86]", "result_data[87]", "result_data[88]", "result_data[89]", "result_data[90]", "result_data[91]", "result_data[92]", "result_data[93]", "result_data[94]", "result_data[95]", "result_data[96]", "result_data[97]", "result_data[98]", "result_data[99]", "result_data[100]", "result_data[101]", "result_data[102]", "result_data[103]", "result_data[104]", "result_data[105]", "result_data[106]", "result_data[107]", "result_data[108]", "result_data[109]", "result_data[110]", "result_data[111]", "result_data[112]", "result_data[113]", "result_data[114]", "result_data[115]", "result_data[116]", "result_data[117]", "result_data[118]", "result_data[119]", "result_data[120]", "result_data[121]", "result_data[122]", "result_data[123]", "result_data[124]", "result_data[125]", "result_data[126]", "result_data[127]"]
reason = "reserved bits of the result word, driven as zero by the specification"

# Crossings between core_clk and fab_clk, and the asynchronous resets (Top, Clock domains and crossings; Resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_fifo.read_binary[3]", "u_fabric_fifo.read_gray", "u_fabric_fifo.u_read_handshake.acknowledge", "u_fabric_fifo.u_read_handshake.request", "u_fabric_fifo.u_write_handshake.acknowledge", "u_fabric_fifo.u_write_handshake.request", "u_fabric_fifo.write_gray", "u_result_fifo.read_binary[3]", "u_result_fifo.read_gray", "u_result_fifo.u_read_handshake.acknowledge", "u_result_fifo.u_read_handshake.request", "u_result_fifo.u_write_handshake.acknowledge", "u_result_fifo.u_write_handshake.request", "u_result_fifo.write_gray"]
reason = "Gray pointers and the clear handshakes of both crossing FIFOs, each into a two-flop srf_sync; read_binary[3] is the read pointer's top bit, which synthesis merged with the equal top bit of the Gray pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_core.u_sync.first_stage", "u_reset_fabric.u_sync_compute.first_stage"]
reason = "the asynchronous compute reset, synchronized to core_clk and, to close the ports, to fab_clk"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_reset_fabric.u_sync.first_stage"]
reason = "the asynchronous fabric reset, synchronized to fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_fifo.g_entry[*].value"]
to = ["u_fabric_fifo.g_head_slots.g_slot[*].value"]
reason = "fabric FIFO entries, written on fab_clk and copied into the head slots only once the synchronized write pointer shows the entry"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.g_entry[*].value"]
to = ["u_result_fifo.read_data"]
reason = "result FIFO entries, written on core_clk and taken into the output register only once the synchronized write pointer shows the entry"

# The scan inputs have a false setup path in functional mode, which makes them asynchronous there. They reach
# the tiles' chain heads, which take them only with scan_en high; scan_en is held low in that mode, and shift mode
# times them against their own clock.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_column[*].u_tile_north.scan_in", "g_column[*].u_tile_south.scan_in"]
modes = ["func"]
reason = "scan chain heads in the tiles, read only in shift mode"

# shift mode keeps the functional port budgets
[[timing.port]]
name = ["fabric_*", "result_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

# The scan ports carry no data in functional mode, where their setup is not timed and their hold is. They keep
# the 200 ps either side that the functional constraints give them, so that a change there is seen.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan_en is held at the scan flops only in shift mode, and reaches the clock gates' test enable with the
# scan inputs' budget
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "force_tile"
lef = "$tile_views/force_tile.lef"
gds = "build/force_tile/6_final.gds"
report = "$tile_report"
lib = { slow = "$tile_views/force_tile_ss.lib", typical = "$tile_views/force_tile_tt.lib", fast = "$tile_views/force_tile_ff.lib" }

# Bump points of the die, a 16 um pad for each rail every 50 um, where each pad lands on the M9 straps under it.
# Generated by flow/srf_engine/power_sources.tcl, and compared with its output by make srf_engine-final.
[power]
corner = "$power_corner"
sources.VDD = [["M9", 30.080, 19.000], ["M9", 30.080, 25.000], ["M9", 30.080, 31.000], ["M9", 22.080, 19.000], ["M9", 22.080, 25.000], ["M9", 22.080, 31.000], ["M9", 30.080, 69.000], ["M9", 30.080, 75.000], ["M9", 30.080, 81.000], ["M9", 22.080, 69.000], ["M9", 22.080, 75.000], ["M9", 22.080, 81.000], ["M9", 30.080, 119.000], ["M9", 30.080, 125.000], ["M9", 30.080, 131.000], ["M9", 22.080, 119.000], ["M9", 22.080, 125.000], ["M9", 22.080, 131.000], ["M9", 30.080, 169.000], ["M9", 30.080, 175.000], ["M9", 30.080, 181.000], ["M9", 22.080, 169.000], ["M9", 22.080, 175.000], ["M9", 22.080, 181.000], ["M9", 30.080, 219.000], ["M9", 30.080, 225.000], ["M9", 30.080, 231.000], ["M9", 22.080, 219.000], ["M9", 22.080, 225.000], ["M9", 22.080, 231.000], ["M9", 78.080, 19.000], ["M9", 78.080, 25.000], ["M9", 78.080, 31.000], ["M9", 70.080, 19.000], ["M9", 70.080, 25.000], ["M9", 70.080, 31.000], ["M9", 78.080, 69.000], ["M9", 78.080, 75.000], ["M9", 78.080, 81.000], ["M9", 70.080, 69.000], ["M9", 70.080, 75.000], ["M9", 70.080, 81.000], ["M9", 78.080, 119.000], ["M9", 78.080, 125.000], ["M9", 78.080, 131.000], ["M9", 70.080, 119.000], ["M9", 70.080, 125.000], ["M9", 70.080, 131.000], ["M9", 78.080, 169.000], ["M9", 78.080, 175.000], ["M9", 78.080, 181.000], ["M9", 70.080, 169.000], ["M9", 70.080, 175.000], ["M9", 70.080, 181.000], ["M9", 78.080, 219.000], ["M9", 78.080, 225.000], ["M9", 78.080, 231.000], ["M9", 70.080, 219.000], ["M9", 70.080, 225.000], ["M9", 70.080, 231.000], ["M9", 126.080, 19.000], ["M9", 126.080, 25.000], ["M9", 126.080, 31.000], ["M9", 118.080, 19.000], ["M9", 118.080, 25.000], ["M9", 118.080, 31.000], ["M9", 126.080, 69.000], ["M9", 126.080, 75.000], ["M9", 126.080, 81.000], ["M9", 118.080, 69.000], ["M9", 118.080, 75.000], ["M9", 118.080, 81.000], ["M9", 126.080, 119.000], ["M9", 126.080, 125.000], ["M9", 126.080, 131.000], ["M9", 118.080, 119.000], ["M9", 118.080, 125.000], ["M9", 118.080, 131.000], ["M9", 126.080, 169.000], ["M9", 126.080, 175.000], ["M9", 126.080, 181.000], ["M9", 118.080, 169.000], ["M9", 118.080, 175.000], ["M9", 118.080, 181.000], ["M9", 126.080, 219.000], ["M9", 126.080, 225.000], ["M9", 126.080, 231.000], ["M9", 118.080, 219.000], ["M9", 118.080, 225.000], ["M9", 118.080, 231.000], ["M9", 182.080, 19.000], ["M9", 182.080, 25.000], ["M9", 182.080, 31.000], ["M9", 174.080, 19.000], ["M9", 174.080, 25.000], ["M9", 174.080, 31.000], ["M9", 182.080, 69.000], ["M9", 182.080, 75.000], ["M9", 182.080, 81.000], ["M9", 174.080, 69.000], ["M9", 174.080, 75.000], ["M9", 174.080, 81.000], ["M9", 182.080, 119.000], ["M9", 182.080, 125.000], ["M9", 182.080, 131.000], ["M9", 174.080, 119.000], ["M9", 174.080, 125.000], ["M9", 174.080, 131.000], ["M9", 182.080, 169.000], ["M9", 182.080, 175.000], ["M9", 182.080, 181.000], ["M9", 174.080, 169.000], ["M9", 174.080, 175.000], ["M9", 174.080, 181.000], ["M9", 182.080, 219.000], ["M9", 182.080, 225.000], ["M9", 182.080, 231.000], ["M9", 174.080, 219.000], ["M9", 174.080, 225.000], ["M9", 174.080, 231.000], ["M9", 230.080, 19.000], ["M9", 230.080, 25.000], ["M9", 230.080, 31.000], ["M9", 222.080, 19.000], ["M9", 222.080, 25.000], ["M9", 222.080, 31.000], ["M9", 230.080, 69.000], ["M9", 230.080, 75.000], ["M9", 230.080, 81.000], ["M9", 222.080, 69.000], ["M9", 222.080, 75.000], ["M9", 222.080, 81.000], ["M9", 230.080, 119.000], ["M9", 230.080, 125.000], ["M9", 230.080, 131.000], ["M9", 222.080, 119.000], ["M9", 222.080, 125.000], ["M9", 222.080, 131.000], ["M9", 230.080, 169.000], ["M9", 230.080, 175.000], ["M9", 230.080, 181.000], ["M9", 222.080, 169.000], ["M9", 222.080, 175.000], ["M9", 222.080, 181.000], ["M9", 230.080, 219.000], ["M9", 230.080, 225.000], ["M9", 230.080, 231.000], ["M9", 222.080, 219.000], ["M9", 222.080, 225.000], ["M9", 222.080, 231.000], ["M9", 278.080, 19.000], ["M9", 278.080, 25.000], ["M9", 278.080, 31.000], ["M9", 270.080, 19.000], ["M9", 270.080, 25.000], ["M9", 270.080, 31.000], ["M9", 278.080, 69.000], ["M9", 278.080, 75.000], ["M9", 278.080, 81.000], ["M9", 270.080, 69.000], ["M9", 270.080, 75.000], ["M9", 270.080, 81.000], ["M9", 278.080, 119.000], ["M9", 278.080, 125.000], ["M9", 278.080, 131.000], ["M9", 270.080, 119.000], ["M9", 270.080, 125.000], ["M9", 270.080, 131.000], ["M9", 278.080, 169.000], ["M9", 278.080, 175.000], ["M9", 278.080, 181.000], ["M9", 270.080, 169.000], ["M9", 270.080, 175.000], ["M9", 270.080, 181.000], ["M9", 278.080, 219.000], ["M9", 278.080, 225.000], ["M9", 278.080, 231.000], ["M9", 270.080, 219.000], ["M9", 270.080, 225.000], ["M9", 270.080, 231.000], ["M9", 326.080, 19.000], ["M9", 326.080, 25.000], ["M9", 326.080, 31.000], ["M9", 318.080, 19.000], ["M9", 318.080, 25.000], ["M9", 318.080, 31.000], ["M9", 326.080, 69.000], ["M9", 326.080, 75.000], ["M9", 326.080, 81.000], ["M9", 318.080, 69.000], ["M9", 318.080, 75.000], ["M9", 318.080, 81.000], ["M9", 326.080, 119.000], ["M9", 326.080, 125.000], ["M9", 326.080, 131.000], ["M9", 318.080, 119.000], ["M9", 318.080, 125.000], ["M9", 318.080, 131.000], ["M9", 326.080, 169.000], ["M9", 326.080, 175.000], ["M9", 326.080, 181.000], ["M9", 318.080, 169.000], ["M9", 318.080, 175.000], ["M9", 318.080, 181.000], ["M9", 326.080, 219.000], ["M9", 326.080, 225.000], ["M9", 326.080, 231.000], ["M9", 318.080, 219.000], ["M9", 318.080, 225.000], ["M9", 318.080, 231.000], ["M9", 382.080, 19.000], ["M9", 382.080, 25.000], ["M9", 382.080, 31.000], ["M9", 374.080, 19.000], ["M9", 374.080, 25.000], ["M9", 374.080, 31.000], ["M9", 382.080, 69.000], ["M9", 382.080, 75.000], ["M9", 382.080, 81.000], ["M9", 374.080, 69.000], ["M9", 374.080, 75.000], ["M9", 374.080, 81.000], ["M9", 382.080, 119.000], ["M9", 382.080, 125.000], ["M9", 382.080, 131.000], ["M9", 374.080, 119.000], ["M9", 374.080, 125.000], ["M9", 374.080, 131.000], ["M9", 382.080, 169.000], ["M9", 382.080, 175.000], ["M9", 382.080, 181.000], ["M9", 374.080, 169.000], ["M9", 374.080, 175.000], ["M9", 374.080, 181.000], ["M9", 382.080, 219.000], ["M9", 382.080, 225.000], ["M9", 382.080, 231.000], ["M9", 374.080, 219.000], ["M9", 374.080, 225.000], ["M9", 374.080, 231.000], ["M9", 430.080, 19.000], ["M9", 430.080, 25.000], ["M9", 430.080, 31.000], ["M9", 422.080, 19.000], ["M9", 422.080, 25.000], ["M9", 422.080, 31.000], ["M9", 430.080, 69.000], ["M9", 430.080, 75.000], ["M9", 430.080, 81.000], ["M9", 422.080, 69.000], ["M9", 422.080, 75.000], ["M9", 422.080, 81.000], ["M9", 430.080, 119.000], ["M9", 430.080, 125.000], ["M9", 430.080, 131.000], ["M9", 422.080, 119.000], ["M9", 422.080, 125.000], ["M9", 422.080, 131.000], ["M9", 430.080, 169.000], ["M9", 430.080, 175.000], ["M9", 430.080, 181.000], ["M9", 422.080, 169.000], ["M9", 422.080, 175.000], ["M9", 422.080, 181.000], ["M9", 430.080, 219.000], ["M9", 430.080, 225.000], ["M9", 430.080, 231.000], ["M9", 422.080, 219.000], ["M9", 422.080, 225.000], ["M9", 422.080, 231.000], ["M9", 478.080, 19.000], ["M9", 478.080, 25.000], ["M9", 478.080, 31.000], ["M9", 470.080, 19.000], ["M9", 470.080, 25.000], ["M9", 470.080, 31.000], ["M9", 478.080, 69.000], ["M9", 478.080, 75.000], ["M9", 478.080, 81.000], ["M9", 470.080, 69.000], ["M9", 470.080, 75.000], ["M9", 470.080, 81.000], ["M9", 478.080, 119.000], ["M9", 478.080, 125.000], ["M9", 478.080, 131.000], ["M9", 470.080, 119.000], ["M9", 470.080, 125.000], ["M9", 470.080, 131.000], ["M9", 478.080, 169.000], ["M9", 478.080, 175.000], ["M9", 478.080, 181.000], ["M9", 470.080, 169.000], ["M9", 470.080, 175.000], ["M9", 470.080, 181.000], ["M9", 478.080, 219.000], ["M9", 478.080, 225.000], ["M9", 478.080, 231.000], ["M9", 470.080, 219.000], ["M9", 470.080, 225.000], ["M9", 470.080, 231.000], ["M9", 526.080, 19.000], ["M9", 526.080, 25.000], ["M9", 526.080, 31.000], ["M9", 518.080, 19.000], ["M9", 518.080, 25.000], ["M9", 518.080, 31.000], ["M9", 526.080, 69.000], ["M9", 526.080, 75.000], ["M9", 526.080, 81.000], ["M9", 518.080, 69.000], ["M9", 518.080, 75.000], ["M9", 518.080, 81.000], ["M9", 526.080, 119.000], ["M9", 526.080, 125.000], ["M9", 526.080, 131.000], ["M9", 518.080, 119.000], ["M9", 518.080, 125.000], ["M9", 518.080, 131.000], ["M9", 526.080, 169.000], ["M9", 526.080, 175.000], ["M9", 526.080, 181.000], ["M9", 518.080, 169.000], ["M9", 518.080, 175.000], ["M9", 518.080, 181.000], ["M9", 526.080, 219.000], ["M9", 526.080, 225.000], ["M9", 526.080, 231.000], ["M9", 518.080, 219.000], ["M9", 518.080, 225.000], ["M9", 518.080, 231.000], ["M9", 582.080, 19.000], ["M9", 582.080, 25.000], ["M9", 582.080, 31.000], ["M9", 574.080, 19.000], ["M9", 574.080, 25.000], ["M9", 574.080, 31.000], ["M9", 582.080, 69.000], ["M9", 582.080, 75.000], ["M9", 582.080, 81.000], ["M9", 574.080, 69.000], ["M9", 574.080, 75.000], ["M9", 574.080, 81.000], ["M9", 582.080, 119.000], ["M9", 582.080, 125.000], ["M9", 582.080, 131.000], ["M9", 574.080, 119.000], ["M9", 574.080, 125.000], ["M9", 574.080, 131.000], ["M9", 582.080, 169.000], ["M9", 582.080, 175.000], ["M9", 582.080, 181.000], ["M9", 574.080, 169.000], ["M9", 574.080, 175.000], ["M9", 574.080, 181.000], ["M9", 582.080, 219.000], ["M9", 582.080, 225.000], ["M9", 582.080, 231.000], ["M9", 574.080, 219.000], ["M9", 574.080, 225.000], ["M9", 574.080, 231.000], ["M9", 630.080, 19.000], ["M9", 630.080, 25.000], ["M9", 630.080, 31.000], ["M9", 622.080, 19.000], ["M9", 622.080, 25.000], ["M9", 622.080, 31.000], ["M9", 630.080, 69.000], ["M9", 630.080, 75.000], ["M9", 630.080, 81.000], ["M9", 622.080, 69.000], ["M9", 622.080, 75.000], ["M9", 622.080, 81.000], ["M9", 630.080, 119.000], ["M9", 630.080, 125.000], ["M9", 630.080, 131.000], ["M9", 622.080, 119.000], ["M9", 622.080, 125.000], ["M9", 622.080, 131.000], ["M9", 630.080, 169.000], ["M9", 630.080, 175.000], ["M9", 630.080, 181.000], ["M9", 622.080, 169.000], ["M9", 622.080, 175.000], ["M9", 622.080, 181.000], ["M9", 630.080, 219.000], ["M9", 630.080, 225.000], ["M9", 630.080, 231.000], ["M9", 622.080, 219.000], ["M9", 622.080, 225.000], ["M9", 622.080, 231.000], ["M9", 678.080, 19.000], ["M9", 678.080, 25.000], ["M9", 678.080, 31.000], ["M9", 670.080, 19.000], ["M9", 670.080, 25.000], ["M9", 670.080, 31.000], ["M9", 678.080, 69.000], ["M9", 678.080, 75.000], ["M9", 678.080, 81.000], ["M9", 670.080, 69.000], ["M9", 670.080, 75.000], ["M9", 670.080, 81.000], ["M9", 678.080, 119.000], ["M9", 678.080, 125.000], ["M9", 678.080, 131.000], ["M9", 670.080, 119.000], ["M9", 670.080, 125.000], ["M9", 670.080, 131.000], ["M9", 678.080, 169.000], ["M9", 678.080, 175.000], ["M9", 678.080, 181.000], ["M9", 670.080, 169.000], ["M9", 670.080, 175.000], ["M9", 670.080, 181.000], ["M9", 678.080, 219.000], ["M9", 678.080, 225.000], ["M9", 678.080, 231.000], ["M9", 670.080, 219.000], ["M9", 670.080, 225.000], ["M9", 670.080, 231.000], ["M9", 726.080, 19.000], ["M9", 726.080, 25.000], ["M9", 726.080, 31.000], ["M9", 718.080, 19.000], ["M9", 718.080, 25.000], ["M9", 718.080, 31.000], ["M9", 726.080, 69.000], ["M9", 726.080, 75.000], ["M9", 726.080, 81.000], ["M9", 718.080, 69.000], ["M9", 718.080, 75.000], ["M9", 718.080, 81.000], ["M9", 726.080, 119.000], ["M9", 726.080, 125.000], ["M9", 726.080, 131.000], ["M9", 718.080, 119.000], ["M9", 718.080, 125.000], ["M9", 718.080, 131.000], ["M9", 726.080, 169.000], ["M9", 726.080, 175.000], ["M9", 726.080, 181.000], ["M9", 718.080, 169.000], ["M9", 718.080, 175.000], ["M9", 718.080, 181.000], ["M9", 726.080, 219.000], ["M9", 726.080, 225.000], ["M9", 726.080, 231.000], ["M9", 718.080, 219.000], ["M9", 718.080, 225.000], ["M9", 718.080, 231.000], ["M9", 782.080, 19.000], ["M9", 782.080, 25.000], ["M9", 782.080, 31.000], ["M9", 774.080, 19.000], ["M9", 774.080, 25.000], ["M9", 774.080, 31.000], ["M9", 782.080, 69.000], ["M9", 782.080, 75.000], ["M9", 782.080, 81.000], ["M9", 774.080, 69.000], ["M9", 774.080, 75.000], ["M9", 774.080, 81.000], ["M9", 782.080, 119.000], ["M9", 782.080, 125.000], ["M9", 782.080, 131.000], ["M9", 774.080, 119.000], ["M9", 774.080, 125.000], ["M9", 774.080, 131.000], ["M9", 782.080, 169.000], ["M9", 782.080, 175.000], ["M9", 782.080, 181.000], ["M9", 774.080, 169.000], ["M9", 774.080, 175.000], ["M9", 774.080, 181.000], ["M9", 782.080, 219.000], ["M9", 782.080, 225.000], ["M9", 782.080, 231.000], ["M9", 774.080, 219.000], ["M9", 774.080, 225.000], ["M9", 774.080, 231.000], ["M9", 830.080, 19.000], ["M9", 830.080, 25.000], ["M9", 830.080, 31.000], ["M9", 822.080, 19.000], ["M9", 822.080, 25.000], ["M9", 822.080, 31.000], ["M9", 830.080, 69.000], ["M9", 830.080, 75.000], ["M9", 830.080, 81.000], ["M9", 822.080, 69.000], ["M9", 822.080, 75.000], ["M9", 822.080, 81.000], ["M9", 830.080, 119.000], ["M9", 830.080, 125.000], ["M9", 830.080, 131.000], ["M9", 822.080, 119.000], ["M9", 822.080, 125.000], ["M9", 822.080, 131.000], ["M9", 830.080, 169.000], ["M9", 830.080, 175.000], ["M9", 830.080, 181.000], ["M9", 822.080, 169.000], ["M9", 822.080, 175.000], ["M9", 822.080, 181.000], ["M9", 830.080, 219.000], ["M9", 830.080, 225.000], ["M9", 830.080, 231.000], ["M9", 822.080, 219.000], ["M9", 822.080, 225.000], ["M9", 822.080, 231.000], ["M9", 878.080, 19.000], ["M9", 878.080, 25.000], ["M9", 878.080, 31.000], ["M9", 870.080, 19.000], ["M9", 870.080, 25.000], ["M9", 870.080, 31.000], ["M9", 878.080, 69.000], ["M9", 878.080, 75.000], ["M9", 878.080, 81.000], ["M9", 870.080, 69.000], ["M9", 870.080, 75.000], ["M9", 870.080, 81.000], ["M9", 878.080, 119.000], ["M9", 878.080, 125.000], ["M9", 878.080, 131.000], ["M9", 870.080, 119.000], ["M9", 870.080, 125.000], ["M9", 870.080, 131.000], ["M9", 878.080, 169.000], ["M9", 878.080, 175.000], ["M9", 878.080, 181.000], ["M9", 870.080, 169.000], ["M9", 870.080, 175.000], ["M9", 870.080, 181.000], ["M9", 878.080, 219.000], ["M9", 878.080, 225.000], ["M9", 878.080, 231.000], ["M9", 870.080, 219.000], ["M9", 870.080, 225.000], ["M9", 870.080, 231.000], ["M9", 926.080, 19.000], ["M9", 926.080, 25.000], ["M9", 926.080, 31.000], ["M9", 918.080, 19.000], ["M9", 918.080, 25.000], ["M9", 918.080, 31.000], ["M9", 926.080, 69.000], ["M9", 926.080, 75.000], ["M9", 926.080, 81.000], ["M9", 918.080, 69.000], ["M9", 918.080, 75.000], ["M9", 918.080, 81.000], ["M9", 926.080, 119.000], ["M9", 926.080, 125.000], ["M9", 926.080, 131.000], ["M9", 918.080, 119.000], ["M9", 918.080, 125.000], ["M9", 918.080, 131.000], ["M9", 926.080, 169.000], ["M9", 926.080, 175.000], ["M9", 926.080, 181.000], ["M9", 918.080, 169.000], ["M9", 918.080, 175.000], ["M9", 918.080, 181.000], ["M9", 926.080, 219.000], ["M9", 926.080, 225.000], ["M9", 926.080, 231.000], ["M9", 918.080, 219.000], ["M9", 918.080, 225.000], ["M9", 918.080, 231.000]]
sources.VSS = [["M9", 50.080, 44.000], ["M9", 50.080, 50.000], ["M9", 50.080, 56.000], ["M9", 42.080, 44.000], ["M9", 42.080, 50.000], ["M9", 42.080, 56.000], ["M9", 50.080, 94.000], ["M9", 50.080, 100.000], ["M9", 50.080, 106.000], ["M9", 42.080, 94.000], ["M9", 42.080, 100.000], ["M9", 42.080, 106.000], ["M9", 50.080, 144.000], ["M9", 50.080, 150.000], ["M9", 50.080, 156.000], ["M9", 42.080, 144.000], ["M9", 42.080, 150.000], ["M9", 42.080, 156.000], ["M9", 50.080, 194.000], ["M9", 50.080, 200.000], ["M9", 50.080, 206.000], ["M9", 42.080, 194.000], ["M9", 42.080, 200.000], ["M9", 42.080, 206.000], ["M9", 106.080, 44.000], ["M9", 106.080, 50.000], ["M9", 106.080, 56.000], ["M9", 98.080, 44.000], ["M9", 98.080, 50.000], ["M9", 98.080, 56.000], ["M9", 106.080, 94.000], ["M9", 106.080, 100.000], ["M9", 106.080, 106.000], ["M9", 98.080, 94.000], ["M9", 98.080, 100.000], ["M9", 98.080, 106.000], ["M9", 106.080, 144.000], ["M9", 106.080, 150.000], ["M9", 106.080, 156.000], ["M9", 98.080, 144.000], ["M9", 98.080, 150.000], ["M9", 98.080, 156.000], ["M9", 106.080, 194.000], ["M9", 106.080, 200.000], ["M9", 106.080, 206.000], ["M9", 98.080, 194.000], ["M9", 98.080, 200.000], ["M9", 98.080, 206.000], ["M9", 154.080, 44.000], ["M9", 154.080, 50.000], ["M9", 154.080, 56.000], ["M9", 146.080, 44.000], ["M9", 146.080, 50.000], ["M9", 146.080, 56.000], ["M9", 154.080, 94.000], ["M9", 154.080, 100.000], ["M9", 154.080, 106.000], ["M9", 146.080, 94.000], ["M9", 146.080, 100.000], ["M9", 146.080, 106.000], ["M9", 154.080, 144.000], ["M9", 154.080, 150.000], ["M9", 154.080, 156.000], ["M9", 146.080, 144.000], ["M9", 146.080, 150.000], ["M9", 146.080, 156.000], ["M9", 154.080, 194.000], ["M9", 154.080, 200.000], ["M9", 154.080, 206.000], ["M9", 146.080, 194.000], ["M9", 146.080, 200.000], ["M9", 146.080, 206.000], ["M9", 202.080, 44.000], ["M9", 202.080, 50.000], ["M9", 202.080, 56.000], ["M9", 194.080, 44.000], ["M9", 194.080, 50.000], ["M9", 194.080, 56.000], ["M9", 202.080, 94.000], ["M9", 202.080, 100.000], ["M9", 202.080, 106.000], ["M9", 194.080, 94.000], ["M9", 194.080, 100.000], ["M9", 194.080, 106.000], ["M9", 202.080, 144.000], ["M9", 202.080, 150.000], ["M9", 202.080, 156.000], ["M9", 194.080, 144.000], ["M9", 194.080, 150.000], ["M9", 194.080, 156.000], ["M9", 202.080, 194.000], ["M9", 202.080, 200.000], ["M9", 202.080, 206.000], ["M9", 194.080, 194.000], ["M9", 194.080, 200.000], ["M9", 194.080, 206.000], ["M9", 250.080, 44.000], ["M9", 250.080, 50.000], ["M9", 250.080, 56.000], ["M9", 242.080, 44.000], ["M9", 242.080, 50.000], ["M9", 242.080, 56.000], ["M9", 250.080, 94.000], ["M9", 250.080, 100.000], ["M9", 250.080, 106.000], ["M9", 242.080, 94.000], ["M9", 242.080, 100.000], ["M9", 242.080, 106.000], ["M9", 250.080, 144.000], ["M9", 250.080, 150.000], ["M9", 250.080, 156.000], ["M9", 242.080, 144.000], ["M9", 242.080, 150.000], ["M9", 242.080, 156.000], ["M9", 250.080, 194.000], ["M9", 250.080, 200.000], ["M9", 250.080, 206.000], ["M9", 242.080, 194.000], ["M9", 242.080, 200.000], ["M9", 242.080, 206.000], ["M9", 306.080, 44.000], ["M9", 306.080, 50.000], ["M9", 306.080, 56.000], ["M9", 298.080, 44.000], ["M9", 298.080, 50.000], ["M9", 298.080, 56.000], ["M9", 306.080, 94.000], ["M9", 306.080, 100.000], ["M9", 306.080, 106.000], ["M9", 298.080, 94.000], ["M9", 298.080, 100.000], ["M9", 298.080, 106.000], ["M9", 306.080, 144.000], ["M9", 306.080, 150.000], ["M9", 306.080, 156.000], ["M9", 298.080, 144.000], ["M9", 298.080, 150.000], ["M9", 298.080, 156.000], ["M9", 306.080, 194.000], ["M9", 306.080, 200.000], ["M9", 306.080, 206.000], ["M9", 298.080, 194.000], ["M9", 298.080, 200.000], ["M9", 298.080, 206.000], ["M9", 354.080, 44.000], ["M9", 354.080, 50.000], ["M9", 354.080, 56.000], ["M9", 346.080, 44.000], ["M9", 346.080, 50.000], ["M9", 346.080, 56.000], ["M9", 354.080, 94.000], ["M9", 354.080, 100.000], ["M9", 354.080, 106.000], ["M9", 346.080, 94.000], ["M9", 346.080, 100.000], ["M9", 346.080, 106.000], ["M9", 354.080, 144.000], ["M9", 354.080, 150.000], ["M9", 354.080, 156.000], ["M9", 346.080, 144.000], ["M9", 346.080, 150.000], ["M9", 346.080, 156.000], ["M9", 354.080, 194.000], ["M9", 354.080, 200.000], ["M9", 354.080, 206.000], ["M9", 346.080, 194.000], ["M9", 346.080, 200.000], ["M9", 346.080, 206.000], ["M9", 402.080, 44.000], ["M9", 402.080, 50.000], ["M9", 402.080, 56.000], ["M9", 394.080, 44.000], ["M9", 394.080, 50.000], ["M9", 394.080, 56.000], ["M9", 402.080, 94.000], ["M9", 402.080, 100.000], ["M9", 402.080, 106.000], ["M9", 394.080, 94.000], ["M9", 394.080, 100.000], ["M9", 394.080, 106.000], ["M9", 402.080, 144.000], ["M9", 402.080, 150.000], ["M9", 402.080, 156.000], ["M9", 394.080, 144.000], ["M9", 394.080, 150.000], ["M9", 394.080, 156.000], ["M9", 402.080, 194.000], ["M9", 402.080, 200.000], ["M9", 402.080, 206.000], ["M9", 394.080, 194.000], ["M9", 394.080, 200.000], ["M9", 394.080, 206.000], ["M9", 450.080, 44.000], ["M9", 450.080, 50.000], ["M9", 450.080, 56.000], ["M9", 442.080, 44.000], ["M9", 442.080, 50.000], ["M9", 442.080, 56.000], ["M9", 450.080, 94.000], ["M9", 450.080, 100.000], ["M9", 450.080, 106.000], ["M9", 442.080, 94.000], ["M9", 442.080, 100.000], ["M9", 442.080, 106.000], ["M9", 450.080, 144.000], ["M9", 450.080, 150.000], ["M9", 450.080, 156.000], ["M9", 442.080, 144.000], ["M9", 442.080, 150.000], ["M9", 442.080, 156.000], ["M9", 450.080, 194.000], ["M9", 450.080, 200.000], ["M9", 450.080, 206.000], ["M9", 442.080, 194.000], ["M9", 442.080, 200.000], ["M9", 442.080, 206.000], ["M9", 506.080, 44.000], ["M9", 506.080, 50.000], ["M9", 506.080, 56.000], ["M9", 498.080, 44.000], ["M9", 498.080, 50.000], ["M9", 498.080, 56.000], ["M9", 506.080, 94.000], ["M9", 506.080, 100.000], ["M9", 506.080, 106.000], ["M9", 498.080, 94.000], ["M9", 498.080, 100.000], ["M9", 498.080, 106.000], ["M9", 506.080, 144.000], ["M9", 506.080, 150.000], ["M9", 506.080, 156.000], ["M9", 498.080, 144.000], ["M9", 498.080, 150.000], ["M9", 498.080, 156.000], ["M9", 506.080, 194.000], ["M9", 506.080, 200.000], ["M9", 506.080, 206.000], ["M9", 498.080, 194.000], ["M9", 498.080, 200.000], ["M9", 498.080, 206.000], ["M9", 554.080, 44.000], ["M9", 554.080, 50.000], ["M9", 554.080, 56.000], ["M9", 546.080, 44.000], ["M9", 546.080, 50.000], ["M9", 546.080, 56.000], ["M9", 554.080, 94.000], ["M9", 554.080, 100.000], ["M9", 554.080, 106.000], ["M9", 546.080, 94.000], ["M9", 546.080, 100.000], ["M9", 546.080, 106.000], ["M9", 554.080, 144.000], ["M9", 554.080, 150.000], ["M9", 554.080, 156.000], ["M9", 546.080, 144.000], ["M9", 546.080, 150.000], ["M9", 546.080, 156.000], ["M9", 554.080, 194.000], ["M9", 554.080, 200.000], ["M9", 554.080, 206.000], ["M9", 546.080, 194.000], ["M9", 546.080, 200.000], ["M9", 546.080, 206.000], ["M9", 602.080, 44.000], ["M9", 602.080, 50.000], ["M9", 602.080, 56.000], ["M9", 594.080, 44.000], ["M9", 594.080, 50.000], ["M9", 594.080, 56.000], ["M9", 602.080, 94.000], ["M9", 602.080, 100.000], ["M9", 602.080, 106.000], ["M9", 594.080, 94.000], ["M9", 594.080, 100.000], ["M9", 594.080, 106.000], ["M9", 602.080, 144.000], ["M9", 602.080, 150.000], ["M9", 602.080, 156.000], ["M9", 594.080, 144.000], ["M9", 594.080, 150.000], ["M9", 594.080, 156.000], ["M9", 602.080, 194.000], ["M9", 602.080, 200.000], ["M9", 602.080, 206.000], ["M9", 594.080, 194.000], ["M9", 594.080, 200.000], ["M9", 594.080, 206.000], ["M9", 650.080, 44.000], ["M9", 650.080, 50.000], ["M9", 650.080, 56.000], ["M9", 642.080, 44.000], ["M9", 642.080, 50.000], ["M9", 642.080, 56.000], ["M9", 650.080, 94.000], ["M9", 650.080, 100.000], ["M9", 650.080, 106.000], ["M9", 642.080, 94.000], ["M9", 642.080, 100.000], ["M9", 642.080, 106.000], ["M9", 650.080, 144.000], ["M9", 650.080, 150.000], ["M9", 650.080, 156.000], ["M9", 642.080, 144.000], ["M9", 642.080, 150.000], ["M9", 642.080, 156.000], ["M9", 650.080, 194.000], ["M9", 650.080, 200.000], ["M9", 650.080, 206.000], ["M9", 642.080, 194.000], ["M9", 642.080, 200.000], ["M9", 642.080, 206.000], ["M9", 706.080, 44.000], ["M9", 706.080, 50.000], ["M9", 706.080, 56.000], ["M9", 698.080, 44.000], ["M9", 698.080, 50.000], ["M9", 698.080, 56.000], ["M9", 706.080, 94.000], ["M9", 706.080, 100.000], ["M9", 706.080, 106.000], ["M9", 698.080, 94.000], ["M9", 698.080, 100.000], ["M9", 698.080, 106.000], ["M9", 706.080, 144.000], ["M9", 706.080, 150.000], ["M9", 706.080, 156.000], ["M9", 698.080, 144.000], ["M9", 698.080, 150.000], ["M9", 698.080, 156.000], ["M9", 706.080, 194.000], ["M9", 706.080, 200.000], ["M9", 706.080, 206.000], ["M9", 698.080, 194.000], ["M9", 698.080, 200.000], ["M9", 698.080, 206.000], ["M9", 754.080, 44.000], ["M9", 754.080, 50.000], ["M9", 754.080, 56.000], ["M9", 746.080, 44.000], ["M9", 746.080, 50.000], ["M9", 746.080, 56.000], ["M9", 754.080, 94.000], ["M9", 754.080, 100.000], ["M9", 754.080, 106.000], ["M9", 746.080, 94.000], ["M9", 746.080, 100.000], ["M9", 746.080, 106.000], ["M9", 754.080, 144.000], ["M9", 754.080, 150.000], ["M9", 754.080, 156.000], ["M9", 746.080, 144.000], ["M9", 746.080, 150.000], ["M9", 746.080, 156.000], ["M9", 754.080, 194.000], ["M9", 754.080, 200.000], ["M9", 754.080, 206.000], ["M9", 746.080, 194.000], ["M9", 746.080, 200.000], ["M9", 746.080, 206.000], ["M9", 802.080, 44.000], ["M9", 802.080, 50.000], ["M9", 802.080, 56.000], ["M9", 794.080, 44.000], ["M9", 794.080, 50.000], ["M9", 794.080, 56.000], ["M9", 802.080, 94.000], ["M9", 802.080, 100.000], ["M9", 802.080, 106.000], ["M9", 794.080, 94.000], ["M9", 794.080, 100.000], ["M9", 794.080, 106.000], ["M9", 802.080, 144.000], ["M9", 802.080, 150.000], ["M9", 802.080, 156.000], ["M9", 794.080, 144.000], ["M9", 794.080, 150.000], ["M9", 794.080, 156.000], ["M9", 802.080, 194.000], ["M9", 802.080, 200.000], ["M9", 802.080, 206.000], ["M9", 794.080, 194.000], ["M9", 794.080, 200.000], ["M9", 794.080, 206.000], ["M9", 850.080, 44.000], ["M9", 850.080, 50.000], ["M9", 850.080, 56.000], ["M9", 842.080, 44.000], ["M9", 842.080, 50.000], ["M9", 842.080, 56.000], ["M9", 850.080, 94.000], ["M9", 850.080, 100.000], ["M9", 850.080, 106.000], ["M9", 842.080, 94.000], ["M9", 842.080, 100.000], ["M9", 842.080, 106.000], ["M9", 850.080, 144.000], ["M9", 850.080, 150.000], ["M9", 850.080, 156.000], ["M9", 842.080, 144.000], ["M9", 842.080, 150.000], ["M9", 842.080, 156.000], ["M9", 850.080, 194.000], ["M9", 850.080, 200.000], ["M9", 850.080, 206.000], ["M9", 842.080, 194.000], ["M9", 842.080, 200.000], ["M9", 842.080, 206.000], ["M9", 906.080, 44.000], ["M9", 906.080, 50.000], ["M9", 906.080, 56.000], ["M9", 898.080, 44.000], ["M9", 898.080, 50.000], ["M9", 898.080, 56.000], ["M9", 906.080, 94.000], ["M9", 906.080, 100.000], ["M9", 906.080, 106.000], ["M9", 898.080, 94.000], ["M9", 898.080, 100.000], ["M9", 898.080, 106.000], ["M9", 906.080, 144.000], ["M9", 906.080, 150.000], ["M9", 906.080, 156.000], ["M9", 898.080, 144.000], ["M9", 898.080, 150.000], ["M9", 898.080, 156.000], ["M9", 906.080, 194.000], ["M9", 906.080, 200.000], ["M9", 906.080, 206.000], ["M9", 898.080, 194.000], ["M9", 898.080, 200.000], ["M9", 898.080, 206.000]]
