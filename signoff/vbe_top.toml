include = "signoff/vbe_top.limits.toml"
design = "design.json"

[files]
synth = "build/vbe_top/synth.v"
odb = "build/vbe_top/signoff/final.odb"
gds = "build/vbe_top/signoff/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/vbe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vbe_top_shift.sdc"]

# partitions, hardened
[[macro]]
name = "vbe_part"
lef = "build/vbe_part/views/vbe_part.lef"
gds = "build/vbe_part/signoff/final.gds"
lib = { slow = "build/vbe_part/views/vbe_part_slow.lib", typical = "build/vbe_part/views/vbe_part_typical.lib", fast = "build/vbe_part/views/vbe_part_fast.lib" }

# memories
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
