include = ["signoff/force_tile.limits.toml", "signoff/force_tile.ports.toml"]
design = "designs/force_tile.json"

# The corner of the power and drop checks: TT for sign-off; make power-corners runs those two checks again at SS
# and at FF with -D power_corner=SS or FF, each in a folder of its own.
[vars]
power_corner = "TT"

[power]
corner = "$power_corner"

[files]
synth = "build/force_tile/1_synth.v"
odb = "build/force_tile/6_final.odb"
gds = "build/force_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/force_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/force_tile.shift.sdc"]

# Scan flops and chains go in after synthesis, so both netlists are compared with scan_en low, and the chain
# ports, which the RTL ties low, are left out of the comparison.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The tile keeps test_mode so that every tile port of the top's list is present, but no logic of the tile reads
# it: scan uses scan_en alone, and the clock gates take scan_en on their test enable.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared for the uniform tile port list; no logic in the tile reads it"
