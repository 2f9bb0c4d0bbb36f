include = "signoff/vbe_part.limits.toml"
design = "designs/vbe_part.json"

[files]
synth = "build/r2/vbe_part/synth.v"
odb = "build/r2/vbe_part/signoff/final.odb"
gds = "build/r2/vbe_part/signoff/final.gds"

# release 2.0's outline (specification, section Release 2.0, Outlines)
[[goal]]
figure = "die_area_um2"
max = 28394

# virus power under release 1.1's (run R2, 59.53 mW), in the same window
# and with the same SRAM figures
[[goal]]
figure = "power_mw"
max = 59.53

# modes
[[mode]]
name = "func"
sdc = ["constraints/vbe_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vbe_part_shift.sdc"]

# link ports: the top's launching flop and about 150 um of buffered wire on
# one side, the partition's pin flop on the other (see the specification,
# section Timing budgets)
[[timing.port]]
name = ["pix_*", "busy", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# memories
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]
lib = "build/sram_views/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = "build/sram_views/fakeregfile_128x64.lib"

# the top's staging SRAMs, in the bench that tests the partition in place
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]
lib = "build/sram_views/fakeram7_256x256.lib"

# scan
[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches on scan links whose clock paths part two or more levels up the tree; each passes the shifted bit half a cycle after the launch edge, and in functional mode it feeds only a scan input, which scan_en 0 deselects"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[power]
# The power virus: the bench's workload run streams all four partitions at
# full rate on random pixels, with the radius stepping by one every pixel so
# that the correction operand is used every cycle. Power is taken over the
# window in which it measures that rate, not over the start and drain.
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# SRAM power at the specification's figures. The views from make sram-views
# carry no power tables, so each SRAM counts with exactly this figure. Only
# macros placed at this level may be listed.
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.0

# unread inputs
[[allow]]
what = "unread_input"
names = ["pix_in_data[23]"]
reason = "the top clamps the horizontal radius to the frame-edge limit, at most 7, before the link, so its top bit is always 0 and the partition reads three bits"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or other test bypass, so test_mode is only passed through the port list to keep the partition's test ports the same as the top's"
