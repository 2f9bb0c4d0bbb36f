include = "signoff/vbe_top.limits.toml"
# release 2.0: the top built again from release 1.2's repaired RTL and
# bench, which make r12-sources writes, with release 2.0's partition
design = "designs/vbe_top_r12.json"
# the top is timed, extracted and checked flat with four partitions inside
patience = 3

[files]
synth = "build/r2/vbe_top/synth.v"
odb = "build/r2/vbe_top/signoff/final.odb"
gds = "build/r2/vbe_top/signoff/final.gds"

# release 2.0's outline (specification, section Release 2.0, Outlines)
[[goal]]
figure = "die_area_um2"
max = 170492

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
lef = "build/r2/vbe_part/views/vbe_part.lef"
gds = "build/r2/vbe_part/signoff/final.gds"
lib = { slow = "build/r2/vbe_part/views/vbe_part_slow.lib", typical = "build/r2/vbe_part/views/vbe_part_typical.lib", fast = "build/r2/vbe_part/views/vbe_part_fast.lib" }

# memories
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]
lib = "build/sram_views/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = "build/sram_views/fakeregfile_128x64.lib"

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
reason = "the top's own chains 8 to 10 are stitched after placement; the RTL ties scan_out[10:8] low and leaves scan_in[10:8] open, while chains 0 to 7 run through the partitions as the RTL wires them"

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
# macros placed at this level may be listed, and each partition counts with the
# power of its own sign-off run.
macro_mw.fakeram7_256x256 = 3.0

# The supplies are fed at the bump pads, one point on each M9 strap under a
# pad. The two lines below are written by flow/vbe_top/write_bumps.tcl into
# build/r2/vbe_top/bumps.toml at the floorplan (make top2-floorplan) and copied
# here; the bump plan is in the specification, section Power and clock distribution.
sources.VDD = [["M9", 11.363, 3.645], ["M9", 11.363, 7.645], ["M9", 11.363, 11.645], ["M9", 11.363, 15.645], ["M9", 11.363, 103.645], ["M9", 11.363, 107.645], ["M9", 11.363, 111.645], ["M9", 11.363, 115.645], ["M9", 61.363, 53.645], ["M9", 61.363, 57.645], ["M9", 61.363, 61.645], ["M9", 61.363, 65.645], ["M9", 55.113, 53.645], ["M9", 55.113, 57.645], ["M9", 55.113, 61.645], ["M9", 55.113, 65.645], ["M9", 48.863, 53.645], ["M9", 48.863, 57.645], ["M9", 48.863, 61.645], ["M9", 48.863, 65.645], ["M9", 61.363, 153.645], ["M9", 61.363, 157.645], ["M9", 61.363, 161.645], ["M9", 61.363, 165.645], ["M9", 55.113, 153.645], ["M9", 55.113, 157.645], ["M9", 55.113, 161.645], ["M9", 55.113, 165.645], ["M9", 48.863, 153.645], ["M9", 48.863, 157.645], ["M9", 48.863, 161.645], ["M9", 48.863, 165.645], ["M9", 111.363, 3.645], ["M9", 111.363, 7.645], ["M9", 111.363, 11.645], ["M9", 111.363, 15.645], ["M9", 105.113, 3.645], ["M9", 105.113, 7.645], ["M9", 105.113, 11.645], ["M9", 105.113, 15.645], ["M9", 98.863, 3.645], ["M9", 98.863, 7.645], ["M9", 98.863, 11.645], ["M9", 98.863, 15.645], ["M9", 111.363, 103.645], ["M9", 111.363, 107.645], ["M9", 111.363, 111.645], ["M9", 111.363, 115.645], ["M9", 105.113, 103.645], ["M9", 105.113, 107.645], ["M9", 105.113, 111.645], ["M9", 105.113, 115.645], ["M9", 98.863, 103.645], ["M9", 98.863, 107.645], ["M9", 98.863, 111.645], ["M9", 98.863, 115.645], ["M9", 161.363, 53.645], ["M9", 161.363, 57.645], ["M9", 161.363, 61.645], ["M9", 161.363, 65.645], ["M9", 155.113, 53.645], ["M9", 155.113, 57.645], ["M9", 155.113, 61.645], ["M9", 155.113, 65.645], ["M9", 148.863, 53.645], ["M9", 148.863, 57.645], ["M9", 148.863, 61.645], ["M9", 148.863, 65.645], ["M9", 161.363, 153.645], ["M9", 161.363, 157.645], ["M9", 161.363, 161.645], ["M9", 161.363, 165.645], ["M9", 155.113, 153.645], ["M9", 155.113, 157.645], ["M9", 155.113, 161.645], ["M9", 155.113, 165.645], ["M9", 148.863, 153.645], ["M9", 148.863, 157.645], ["M9", 148.863, 161.645], ["M9", 148.863, 165.645], ["M9", 211.363, 3.645], ["M9", 211.363, 7.645], ["M9", 211.363, 11.645], ["M9", 211.363, 15.645], ["M9", 205.113, 3.645], ["M9", 205.113, 7.645], ["M9", 205.113, 11.645], ["M9", 205.113, 15.645], ["M9", 198.863, 3.645], ["M9", 198.863, 7.645], ["M9", 198.863, 11.645], ["M9", 198.863, 15.645], ["M9", 211.363, 103.645], ["M9", 211.363, 107.645], ["M9", 211.363, 111.645], ["M9", 211.363, 115.645], ["M9", 205.113, 103.645], ["M9", 205.113, 107.645], ["M9", 205.113, 111.645], ["M9", 205.113, 115.645], ["M9", 198.863, 103.645], ["M9", 198.863, 107.645], ["M9", 198.863, 111.645], ["M9", 198.863, 115.645], ["M9", 261.363, 53.645], ["M9", 261.363, 57.645], ["M9", 261.363, 61.645], ["M9", 261.363, 65.645], ["M9", 255.113, 53.645], ["M9", 255.113, 57.645], ["M9", 255.113, 61.645], ["M9", 255.113, 65.645], ["M9", 248.863, 53.645], ["M9", 248.863, 57.645], ["M9", 248.863, 61.645], ["M9", 248.863, 65.645], ["M9", 261.363, 153.645], ["M9", 261.363, 157.645], ["M9", 261.363, 161.645], ["M9", 261.363, 165.645], ["M9", 255.113, 153.645], ["M9", 255.113, 157.645], ["M9", 255.113, 161.645], ["M9", 255.113, 165.645], ["M9", 248.863, 153.645], ["M9", 248.863, 157.645], ["M9", 248.863, 161.645], ["M9", 248.863, 165.645], ["M9", 311.363, 3.645], ["M9", 311.363, 7.645], ["M9", 311.363, 11.645], ["M9", 311.363, 15.645], ["M9", 305.113, 3.645], ["M9", 305.113, 7.645], ["M9", 305.113, 11.645], ["M9", 305.113, 15.645], ["M9", 298.863, 3.645], ["M9", 298.863, 7.645], ["M9", 298.863, 11.645], ["M9", 298.863, 15.645], ["M9", 311.363, 103.645], ["M9", 311.363, 107.645], ["M9", 311.363, 111.645], ["M9", 311.363, 115.645], ["M9", 305.113, 103.645], ["M9", 305.113, 107.645], ["M9", 305.113, 111.645], ["M9", 305.113, 115.645], ["M9", 298.863, 103.645], ["M9", 298.863, 107.645], ["M9", 298.863, 111.645], ["M9", 298.863, 115.645], ["M9", 361.363, 53.645], ["M9", 361.363, 57.645], ["M9", 361.363, 61.645], ["M9", 361.363, 65.645], ["M9", 355.113, 53.645], ["M9", 355.113, 57.645], ["M9", 355.113, 61.645], ["M9", 355.113, 65.645], ["M9", 348.863, 53.645], ["M9", 348.863, 57.645], ["M9", 348.863, 61.645], ["M9", 348.863, 65.645], ["M9", 361.363, 153.645], ["M9", 361.363, 157.645], ["M9", 361.363, 161.645], ["M9", 361.363, 165.645], ["M9", 355.113, 153.645], ["M9", 355.113, 157.645], ["M9", 355.113, 161.645], ["M9", 355.113, 165.645], ["M9", 348.863, 153.645], ["M9", 348.863, 157.645], ["M9", 348.863, 161.645], ["M9", 348.863, 165.645], ["M9", 411.363, 3.645], ["M9", 411.363, 7.645], ["M9", 411.363, 11.645], ["M9", 411.363, 15.645], ["M9", 405.113, 3.645], ["M9", 405.113, 7.645], ["M9", 405.113, 11.645], ["M9", 405.113, 15.645], ["M9", 398.863, 3.645], ["M9", 398.863, 7.645], ["M9", 398.863, 11.645], ["M9", 398.863, 15.645], ["M9", 411.363, 103.645], ["M9", 411.363, 107.645], ["M9", 411.363, 111.645], ["M9", 411.363, 115.645], ["M9", 405.113, 103.645], ["M9", 405.113, 107.645], ["M9", 405.113, 111.645], ["M9", 405.113, 115.645], ["M9", 398.863, 103.645], ["M9", 398.863, 107.645], ["M9", 398.863, 111.645], ["M9", 398.863, 115.645], ["M9", 461.363, 53.645], ["M9", 461.363, 57.645], ["M9", 461.363, 61.645], ["M9", 461.363, 65.645], ["M9", 455.113, 53.645], ["M9", 455.113, 57.645], ["M9", 455.113, 61.645], ["M9", 455.113, 65.645], ["M9", 448.863, 53.645], ["M9", 448.863, 57.645], ["M9", 448.863, 61.645], ["M9", 448.863, 65.645], ["M9", 461.363, 153.645], ["M9", 461.363, 157.645], ["M9", 461.363, 161.645], ["M9", 461.363, 165.645], ["M9", 455.113, 153.645], ["M9", 455.113, 157.645], ["M9", 455.113, 161.645], ["M9", 455.113, 165.645], ["M9", 448.863, 153.645], ["M9", 448.863, 157.645], ["M9", 448.863, 161.645], ["M9", 448.863, 165.645], ["M9", 511.363, 3.645], ["M9", 511.363, 7.645], ["M9", 511.363, 11.645], ["M9", 511.363, 15.645], ["M9", 505.113, 3.645], ["M9", 505.113, 7.645], ["M9", 505.113, 11.645], ["M9", 505.113, 15.645], ["M9", 498.863, 3.645], ["M9", 498.863, 7.645], ["M9", 498.863, 11.645], ["M9", 498.863, 15.645], ["M9", 511.363, 103.645], ["M9", 511.363, 107.645], ["M9", 511.363, 111.645], ["M9", 511.363, 115.645], ["M9", 505.113, 103.645], ["M9", 505.113, 107.645], ["M9", 505.113, 111.645], ["M9", 505.113, 115.645], ["M9", 498.863, 103.645], ["M9", 498.863, 107.645], ["M9", 498.863, 111.645], ["M9", 498.863, 115.645], ["M9", 561.363, 53.645], ["M9", 561.363, 57.645], ["M9", 561.363, 61.645], ["M9", 561.363, 65.645], ["M9", 555.113, 53.645], ["M9", 555.113, 57.645], ["M9", 555.113, 61.645], ["M9", 555.113, 65.645], ["M9", 548.863, 53.645], ["M9", 548.863, 57.645], ["M9", 548.863, 61.645], ["M9", 548.863, 65.645], ["M9", 561.363, 153.645], ["M9", 561.363, 157.645], ["M9", 561.363, 161.645], ["M9", 561.363, 165.645], ["M9", 555.113, 153.645], ["M9", 555.113, 157.645], ["M9", 555.113, 161.645], ["M9", 555.113, 165.645], ["M9", 548.863, 153.645], ["M9", 548.863, 157.645], ["M9", 548.863, 161.645], ["M9", 548.863, 165.645], ["M9", 611.363, 3.645], ["M9", 611.363, 7.645], ["M9", 611.363, 11.645], ["M9", 611.363, 15.645], ["M9", 605.113, 3.645], ["M9", 605.113, 7.645], ["M9", 605.113, 11.645], ["M9", 605.113, 15.645], ["M9", 598.863, 3.645], ["M9", 598.863, 7.645], ["M9", 598.863, 11.645], ["M9", 598.863, 15.645], ["M9", 611.363, 103.645], ["M9", 611.363, 107.645], ["M9", 611.363, 111.645], ["M9", 611.363, 115.645], ["M9", 605.113, 103.645], ["M9", 605.113, 107.645], ["M9", 605.113, 111.645], ["M9", 605.113, 115.645], ["M9", 598.863, 103.645], ["M9", 598.863, 107.645], ["M9", 598.863, 111.645], ["M9", 598.863, 115.645], ["M9", 661.363, 53.645], ["M9", 661.363, 57.645], ["M9", 661.363, 61.645], ["M9", 661.363, 65.645], ["M9", 655.113, 53.645], ["M9", 655.113, 57.645], ["M9", 655.113, 61.645], ["M9", 655.113, 65.645], ["M9", 648.863, 53.645], ["M9", 648.863, 57.645], ["M9", 648.863, 61.645], ["M9", 648.863, 65.645], ["M9", 661.363, 153.645], ["M9", 661.363, 157.645], ["M9", 661.363, 161.645], ["M9", 661.363, 165.645], ["M9", 655.113, 153.645], ["M9", 655.113, 157.645], ["M9", 655.113, 161.645], ["M9", 655.113, 165.645], ["M9", 648.863, 153.645], ["M9", 648.863, 157.645], ["M9", 648.863, 161.645], ["M9", 648.863, 165.645], ["M9", 711.363, 3.645], ["M9", 711.363, 7.645], ["M9", 711.363, 11.645], ["M9", 711.363, 15.645], ["M9", 705.113, 3.645], ["M9", 705.113, 7.645], ["M9", 705.113, 11.645], ["M9", 705.113, 15.645], ["M9", 698.863, 3.645], ["M9", 698.863, 7.645], ["M9", 698.863, 11.645], ["M9", 698.863, 15.645], ["M9", 711.363, 103.645], ["M9", 711.363, 107.645], ["M9", 711.363, 111.645], ["M9", 711.363, 115.645], ["M9", 705.113, 103.645], ["M9", 705.113, 107.645], ["M9", 705.113, 111.645], ["M9", 705.113, 115.645], ["M9", 698.863, 103.645], ["M9", 698.863, 107.645], ["M9", 698.863, 111.645], ["M9", 698.863, 115.645], ["M9", 761.363, 53.645], ["M9", 761.363, 57.645], ["M9", 761.363, 61.645], ["M9", 761.363, 65.645], ["M9", 755.113, 53.645], ["M9", 755.113, 57.645], ["M9", 755.113, 61.645], ["M9", 755.113, 65.645], ["M9", 748.863, 53.645], ["M9", 748.863, 57.645], ["M9", 748.863, 61.645], ["M9", 748.863, 65.645], ["M9", 761.363, 153.645], ["M9", 761.363, 157.645], ["M9", 761.363, 161.645], ["M9", 761.363, 165.645], ["M9", 755.113, 153.645], ["M9", 755.113, 157.645], ["M9", 755.113, 161.645], ["M9", 755.113, 165.645], ["M9", 748.863, 153.645], ["M9", 748.863, 157.645], ["M9", 748.863, 161.645], ["M9", 748.863, 165.645], ["M9", 811.363, 3.645], ["M9", 811.363, 7.645], ["M9", 811.363, 11.645], ["M9", 811.363, 15.645], ["M9", 805.113, 3.645], ["M9", 805.113, 7.645], ["M9", 805.113, 11.645], ["M9", 805.113, 15.645], ["M9", 798.863, 3.645], ["M9", 798.863, 7.645], ["M9", 798.863, 11.645], ["M9", 798.863, 15.645], ["M9", 811.363, 103.645], ["M9", 811.363, 107.645], ["M9", 811.363, 111.645], ["M9", 811.363, 115.645], ["M9", 805.113, 103.645], ["M9", 805.113, 107.645], ["M9", 805.113, 111.645], ["M9", 805.113, 115.645], ["M9", 798.863, 103.645], ["M9", 798.863, 107.645], ["M9", 798.863, 111.645], ["M9", 798.863, 115.645], ["M9", 861.363, 53.645], ["M9", 861.363, 57.645], ["M9", 861.363, 61.645], ["M9", 861.363, 65.645], ["M9", 855.113, 53.645], ["M9", 855.113, 57.645], ["M9", 855.113, 61.645], ["M9", 855.113, 65.645], ["M9", 848.863, 53.645], ["M9", 848.863, 57.645], ["M9", 848.863, 61.645], ["M9", 848.863, 65.645], ["M9", 861.363, 153.645], ["M9", 861.363, 157.645], ["M9", 861.363, 161.645], ["M9", 861.363, 165.645], ["M9", 855.113, 153.645], ["M9", 855.113, 157.645], ["M9", 855.113, 161.645], ["M9", 855.113, 165.645], ["M9", 848.863, 153.645], ["M9", 848.863, 157.645], ["M9", 848.863, 161.645], ["M9", 848.863, 165.645], ["M9", 911.363, 3.645], ["M9", 911.363, 7.645], ["M9", 911.363, 11.645], ["M9", 911.363, 15.645], ["M9", 905.113, 3.645], ["M9", 905.113, 7.645], ["M9", 905.113, 11.645], ["M9", 905.113, 15.645], ["M9", 898.863, 3.645], ["M9", 898.863, 7.645], ["M9", 898.863, 11.645], ["M9", 898.863, 15.645], ["M9", 911.363, 103.645], ["M9", 911.363, 107.645], ["M9", 911.363, 111.645], ["M9", 911.363, 115.645], ["M9", 905.113, 103.645], ["M9", 905.113, 107.645], ["M9", 905.113, 111.645], ["M9", 905.113, 115.645], ["M9", 898.863, 103.645], ["M9", 898.863, 107.645], ["M9", 898.863, 111.645], ["M9", 898.863, 115.645], ["M9", 961.363, 53.645], ["M9", 961.363, 57.645], ["M9", 961.363, 61.645], ["M9", 961.363, 65.645], ["M9", 955.113, 53.645], ["M9", 955.113, 57.645], ["M9", 955.113, 61.645], ["M9", 955.113, 65.645], ["M9", 948.863, 53.645], ["M9", 948.863, 57.645], ["M9", 948.863, 61.645], ["M9", 948.863, 65.645], ["M9", 961.363, 153.645], ["M9", 961.363, 157.645], ["M9", 961.363, 161.645], ["M9", 961.363, 165.645], ["M9", 955.113, 153.645], ["M9", 955.113, 157.645], ["M9", 955.113, 161.645], ["M9", 955.113, 165.645], ["M9", 948.863, 153.645], ["M9", 948.863, 157.645], ["M9", 948.863, 161.645], ["M9", 948.863, 165.645], ["M9", 1005.113, 3.645], ["M9", 1005.113, 7.645], ["M9", 1005.113, 11.645], ["M9", 1005.113, 15.645], ["M9", 998.863, 3.645], ["M9", 998.863, 7.645], ["M9", 998.863, 11.645], ["M9", 998.863, 15.645], ["M9", 1005.113, 103.645], ["M9", 1005.113, 107.645], ["M9", 1005.113, 111.645], ["M9", 1005.113, 115.645], ["M9", 998.863, 103.645], ["M9", 998.863, 107.645], ["M9", 998.863, 111.645], ["M9", 998.863, 115.645]]
sources.VSS = [["M9", 8.238, 53.645], ["M9", 8.238, 57.645], ["M9", 8.238, 61.645], ["M9", 8.238, 65.645], ["M9", 8.238, 153.645], ["M9", 8.238, 157.645], ["M9", 8.238, 161.645], ["M9", 8.238, 165.645], ["M9", 58.238, 3.645], ["M9", 58.238, 7.645], ["M9", 58.238, 11.645], ["M9", 58.238, 15.645], ["M9", 51.988, 3.645], ["M9", 51.988, 7.645], ["M9", 51.988, 11.645], ["M9", 51.988, 15.645], ["M9", 45.738, 3.645], ["M9", 45.738, 7.645], ["M9", 45.738, 11.645], ["M9", 45.738, 15.645], ["M9", 58.238, 103.645], ["M9", 58.238, 107.645], ["M9", 58.238, 111.645], ["M9", 58.238, 115.645], ["M9", 51.988, 103.645], ["M9", 51.988, 107.645], ["M9", 51.988, 111.645], ["M9", 51.988, 115.645], ["M9", 45.738, 103.645], ["M9", 45.738, 107.645], ["M9", 45.738, 111.645], ["M9", 45.738, 115.645], ["M9", 108.238, 53.645], ["M9", 108.238, 57.645], ["M9", 108.238, 61.645], ["M9", 108.238, 65.645], ["M9", 101.988, 53.645], ["M9", 101.988, 57.645], ["M9", 101.988, 61.645], ["M9", 101.988, 65.645], ["M9", 95.738, 53.645], ["M9", 95.738, 57.645], ["M9", 95.738, 61.645], ["M9", 95.738, 65.645], ["M9", 108.238, 153.645], ["M9", 108.238, 157.645], ["M9", 108.238, 161.645], ["M9", 108.238, 165.645], ["M9", 101.988, 153.645], ["M9", 101.988, 157.645], ["M9", 101.988, 161.645], ["M9", 101.988, 165.645], ["M9", 95.738, 153.645], ["M9", 95.738, 157.645], ["M9", 95.738, 161.645], ["M9", 95.738, 165.645], ["M9", 158.238, 3.645], ["M9", 158.238, 7.645], ["M9", 158.238, 11.645], ["M9", 158.238, 15.645], ["M9", 151.988, 3.645], ["M9", 151.988, 7.645], ["M9", 151.988, 11.645], ["M9", 151.988, 15.645], ["M9", 145.738, 3.645], ["M9", 145.738, 7.645], ["M9", 145.738, 11.645], ["M9", 145.738, 15.645], ["M9", 158.238, 103.645], ["M9", 158.238, 107.645], ["M9", 158.238, 111.645], ["M9", 158.238, 115.645], ["M9", 151.988, 103.645], ["M9", 151.988, 107.645], ["M9", 151.988, 111.645], ["M9", 151.988, 115.645], ["M9", 145.738, 103.645], ["M9", 145.738, 107.645], ["M9", 145.738, 111.645], ["M9", 145.738, 115.645], ["M9", 208.238, 53.645], ["M9", 208.238, 57.645], ["M9", 208.238, 61.645], ["M9", 208.238, 65.645], ["M9", 201.988, 53.645], ["M9", 201.988, 57.645], ["M9", 201.988, 61.645], ["M9", 201.988, 65.645], ["M9", 195.738, 53.645], ["M9", 195.738, 57.645], ["M9", 195.738, 61.645], ["M9", 195.738, 65.645], ["M9", 208.238, 153.645], ["M9", 208.238, 157.645], ["M9", 208.238, 161.645], ["M9", 208.238, 165.645], ["M9", 201.988, 153.645], ["M9", 201.988, 157.645], ["M9", 201.988, 161.645], ["M9", 201.988, 165.645], ["M9", 195.738, 153.645], ["M9", 195.738, 157.645], ["M9", 195.738, 161.645], ["M9", 195.738, 165.645], ["M9", 258.238, 3.645], ["M9", 258.238, 7.645], ["M9", 258.238, 11.645], ["M9", 258.238, 15.645], ["M9", 251.988, 3.645], ["M9", 251.988, 7.645], ["M9", 251.988, 11.645], ["M9", 251.988, 15.645], ["M9", 245.738, 3.645], ["M9", 245.738, 7.645], ["M9", 245.738, 11.645], ["M9", 245.738, 15.645], ["M9", 258.238, 103.645], ["M9", 258.238, 107.645], ["M9", 258.238, 111.645], ["M9", 258.238, 115.645], ["M9", 251.988, 103.645], ["M9", 251.988, 107.645], ["M9", 251.988, 111.645], ["M9", 251.988, 115.645], ["M9", 245.738, 103.645], ["M9", 245.738, 107.645], ["M9", 245.738, 111.645], ["M9", 245.738, 115.645], ["M9", 308.238, 53.645], ["M9", 308.238, 57.645], ["M9", 308.238, 61.645], ["M9", 308.238, 65.645], ["M9", 301.988, 53.645], ["M9", 301.988, 57.645], ["M9", 301.988, 61.645], ["M9", 301.988, 65.645], ["M9", 295.738, 53.645], ["M9", 295.738, 57.645], ["M9", 295.738, 61.645], ["M9", 295.738, 65.645], ["M9", 308.238, 153.645], ["M9", 308.238, 157.645], ["M9", 308.238, 161.645], ["M9", 308.238, 165.645], ["M9", 301.988, 153.645], ["M9", 301.988, 157.645], ["M9", 301.988, 161.645], ["M9", 301.988, 165.645], ["M9", 295.738, 153.645], ["M9", 295.738, 157.645], ["M9", 295.738, 161.645], ["M9", 295.738, 165.645], ["M9", 358.238, 3.645], ["M9", 358.238, 7.645], ["M9", 358.238, 11.645], ["M9", 358.238, 15.645], ["M9", 351.988, 3.645], ["M9", 351.988, 7.645], ["M9", 351.988, 11.645], ["M9", 351.988, 15.645], ["M9", 345.738, 3.645], ["M9", 345.738, 7.645], ["M9", 345.738, 11.645], ["M9", 345.738, 15.645], ["M9", 358.238, 103.645], ["M9", 358.238, 107.645], ["M9", 358.238, 111.645], ["M9", 358.238, 115.645], ["M9", 351.988, 103.645], ["M9", 351.988, 107.645], ["M9", 351.988, 111.645], ["M9", 351.988, 115.645], ["M9", 345.738, 103.645], ["M9", 345.738, 107.645], ["M9", 345.738, 111.645], ["M9", 345.738, 115.645], ["M9", 408.238, 53.645], ["M9", 408.238, 57.645], ["M9", 408.238, 61.645], ["M9", 408.238, 65.645], ["M9", 401.988, 53.645], ["M9", 401.988, 57.645], ["M9", 401.988, 61.645], ["M9", 401.988, 65.645], ["M9", 395.738, 53.645], ["M9", 395.738, 57.645], ["M9", 395.738, 61.645], ["M9", 395.738, 65.645], ["M9", 408.238, 153.645], ["M9", 408.238, 157.645], ["M9", 408.238, 161.645], ["M9", 408.238, 165.645], ["M9", 401.988, 153.645], ["M9", 401.988, 157.645], ["M9", 401.988, 161.645], ["M9", 401.988, 165.645], ["M9", 395.738, 153.645], ["M9", 395.738, 157.645], ["M9", 395.738, 161.645], ["M9", 395.738, 165.645], ["M9", 458.238, 3.645], ["M9", 458.238, 7.645], ["M9", 458.238, 11.645], ["M9", 458.238, 15.645], ["M9", 451.988, 3.645], ["M9", 451.988, 7.645], ["M9", 451.988, 11.645], ["M9", 451.988, 15.645], ["M9", 445.738, 3.645], ["M9", 445.738, 7.645], ["M9", 445.738, 11.645], ["M9", 445.738, 15.645], ["M9", 458.238, 103.645], ["M9", 458.238, 107.645], ["M9", 458.238, 111.645], ["M9", 458.238, 115.645], ["M9", 451.988, 103.645], ["M9", 451.988, 107.645], ["M9", 451.988, 111.645], ["M9", 451.988, 115.645], ["M9", 445.738, 103.645], ["M9", 445.738, 107.645], ["M9", 445.738, 111.645], ["M9", 445.738, 115.645], ["M9", 508.238, 53.645], ["M9", 508.238, 57.645], ["M9", 508.238, 61.645], ["M9", 508.238, 65.645], ["M9", 501.988, 53.645], ["M9", 501.988, 57.645], ["M9", 501.988, 61.645], ["M9", 501.988, 65.645], ["M9", 495.738, 53.645], ["M9", 495.738, 57.645], ["M9", 495.738, 61.645], ["M9", 495.738, 65.645], ["M9", 508.238, 153.645], ["M9", 508.238, 157.645], ["M9", 508.238, 161.645], ["M9", 508.238, 165.645], ["M9", 501.988, 153.645], ["M9", 501.988, 157.645], ["M9", 501.988, 161.645], ["M9", 501.988, 165.645], ["M9", 495.738, 153.645], ["M9", 495.738, 157.645], ["M9", 495.738, 161.645], ["M9", 495.738, 165.645], ["M9", 558.238, 3.645], ["M9", 558.238, 7.645], ["M9", 558.238, 11.645], ["M9", 558.238, 15.645], ["M9", 551.988, 3.645], ["M9", 551.988, 7.645], ["M9", 551.988, 11.645], ["M9", 551.988, 15.645], ["M9", 545.738, 3.645], ["M9", 545.738, 7.645], ["M9", 545.738, 11.645], ["M9", 545.738, 15.645], ["M9", 558.238, 103.645], ["M9", 558.238, 107.645], ["M9", 558.238, 111.645], ["M9", 558.238, 115.645], ["M9", 551.988, 103.645], ["M9", 551.988, 107.645], ["M9", 551.988, 111.645], ["M9", 551.988, 115.645], ["M9", 545.738, 103.645], ["M9", 545.738, 107.645], ["M9", 545.738, 111.645], ["M9", 545.738, 115.645], ["M9", 608.238, 53.645], ["M9", 608.238, 57.645], ["M9", 608.238, 61.645], ["M9", 608.238, 65.645], ["M9", 601.988, 53.645], ["M9", 601.988, 57.645], ["M9", 601.988, 61.645], ["M9", 601.988, 65.645], ["M9", 595.738, 53.645], ["M9", 595.738, 57.645], ["M9", 595.738, 61.645], ["M9", 595.738, 65.645], ["M9", 608.238, 153.645], ["M9", 608.238, 157.645], ["M9", 608.238, 161.645], ["M9", 608.238, 165.645], ["M9", 601.988, 153.645], ["M9", 601.988, 157.645], ["M9", 601.988, 161.645], ["M9", 601.988, 165.645], ["M9", 595.738, 153.645], ["M9", 595.738, 157.645], ["M9", 595.738, 161.645], ["M9", 595.738, 165.645], ["M9", 658.238, 3.645], ["M9", 658.238, 7.645], ["M9", 658.238, 11.645], ["M9", 658.238, 15.645], ["M9", 651.988, 3.645], ["M9", 651.988, 7.645], ["M9", 651.988, 11.645], ["M9", 651.988, 15.645], ["M9", 645.738, 3.645], ["M9", 645.738, 7.645], ["M9", 645.738, 11.645], ["M9", 645.738, 15.645], ["M9", 658.238, 103.645], ["M9", 658.238, 107.645], ["M9", 658.238, 111.645], ["M9", 658.238, 115.645], ["M9", 651.988, 103.645], ["M9", 651.988, 107.645], ["M9", 651.988, 111.645], ["M9", 651.988, 115.645], ["M9", 645.738, 103.645], ["M9", 645.738, 107.645], ["M9", 645.738, 111.645], ["M9", 645.738, 115.645], ["M9", 708.238, 53.645], ["M9", 708.238, 57.645], ["M9", 708.238, 61.645], ["M9", 708.238, 65.645], ["M9", 701.988, 53.645], ["M9", 701.988, 57.645], ["M9", 701.988, 61.645], ["M9", 701.988, 65.645], ["M9", 695.738, 53.645], ["M9", 695.738, 57.645], ["M9", 695.738, 61.645], ["M9", 695.738, 65.645], ["M9", 708.238, 153.645], ["M9", 708.238, 157.645], ["M9", 708.238, 161.645], ["M9", 708.238, 165.645], ["M9", 701.988, 153.645], ["M9", 701.988, 157.645], ["M9", 701.988, 161.645], ["M9", 701.988, 165.645], ["M9", 695.738, 153.645], ["M9", 695.738, 157.645], ["M9", 695.738, 161.645], ["M9", 695.738, 165.645], ["M9", 758.238, 3.645], ["M9", 758.238, 7.645], ["M9", 758.238, 11.645], ["M9", 758.238, 15.645], ["M9", 751.988, 3.645], ["M9", 751.988, 7.645], ["M9", 751.988, 11.645], ["M9", 751.988, 15.645], ["M9", 745.738, 3.645], ["M9", 745.738, 7.645], ["M9", 745.738, 11.645], ["M9", 745.738, 15.645], ["M9", 758.238, 103.645], ["M9", 758.238, 107.645], ["M9", 758.238, 111.645], ["M9", 758.238, 115.645], ["M9", 751.988, 103.645], ["M9", 751.988, 107.645], ["M9", 751.988, 111.645], ["M9", 751.988, 115.645], ["M9", 745.738, 103.645], ["M9", 745.738, 107.645], ["M9", 745.738, 111.645], ["M9", 745.738, 115.645], ["M9", 808.238, 53.645], ["M9", 808.238, 57.645], ["M9", 808.238, 61.645], ["M9", 808.238, 65.645], ["M9", 801.988, 53.645], ["M9", 801.988, 57.645], ["M9", 801.988, 61.645], ["M9", 801.988, 65.645], ["M9", 795.738, 53.645], ["M9", 795.738, 57.645], ["M9", 795.738, 61.645], ["M9", 795.738, 65.645], ["M9", 808.238, 153.645], ["M9", 808.238, 157.645], ["M9", 808.238, 161.645], ["M9", 808.238, 165.645], ["M9", 801.988, 153.645], ["M9", 801.988, 157.645], ["M9", 801.988, 161.645], ["M9", 801.988, 165.645], ["M9", 795.738, 153.645], ["M9", 795.738, 157.645], ["M9", 795.738, 161.645], ["M9", 795.738, 165.645], ["M9", 858.238, 3.645], ["M9", 858.238, 7.645], ["M9", 858.238, 11.645], ["M9", 858.238, 15.645], ["M9", 851.988, 3.645], ["M9", 851.988, 7.645], ["M9", 851.988, 11.645], ["M9", 851.988, 15.645], ["M9", 845.738, 3.645], ["M9", 845.738, 7.645], ["M9", 845.738, 11.645], ["M9", 845.738, 15.645], ["M9", 858.238, 103.645], ["M9", 858.238, 107.645], ["M9", 858.238, 111.645], ["M9", 858.238, 115.645], ["M9", 851.988, 103.645], ["M9", 851.988, 107.645], ["M9", 851.988, 111.645], ["M9", 851.988, 115.645], ["M9", 845.738, 103.645], ["M9", 845.738, 107.645], ["M9", 845.738, 111.645], ["M9", 845.738, 115.645], ["M9", 908.238, 53.645], ["M9", 908.238, 57.645], ["M9", 908.238, 61.645], ["M9", 908.238, 65.645], ["M9", 901.988, 53.645], ["M9", 901.988, 57.645], ["M9", 901.988, 61.645], ["M9", 901.988, 65.645], ["M9", 895.738, 53.645], ["M9", 895.738, 57.645], ["M9", 895.738, 61.645], ["M9", 895.738, 65.645], ["M9", 908.238, 153.645], ["M9", 908.238, 157.645], ["M9", 908.238, 161.645], ["M9", 908.238, 165.645], ["M9", 901.988, 153.645], ["M9", 901.988, 157.645], ["M9", 901.988, 161.645], ["M9", 901.988, 165.645], ["M9", 895.738, 153.645], ["M9", 895.738, 157.645], ["M9", 895.738, 161.645], ["M9", 895.738, 165.645], ["M9", 958.238, 3.645], ["M9", 958.238, 7.645], ["M9", 958.238, 11.645], ["M9", 958.238, 15.645], ["M9", 951.988, 3.645], ["M9", 951.988, 7.645], ["M9", 951.988, 11.645], ["M9", 951.988, 15.645], ["M9", 945.738, 3.645], ["M9", 945.738, 7.645], ["M9", 945.738, 11.645], ["M9", 945.738, 15.645], ["M9", 958.238, 103.645], ["M9", 958.238, 107.645], ["M9", 958.238, 111.645], ["M9", 958.238, 115.645], ["M9", 951.988, 103.645], ["M9", 951.988, 107.645], ["M9", 951.988, 111.645], ["M9", 951.988, 115.645], ["M9", 945.738, 103.645], ["M9", 945.738, 107.645], ["M9", 945.738, 111.645], ["M9", 945.738, 115.645], ["M9", 1001.988, 53.645], ["M9", 1001.988, 57.645], ["M9", 1001.988, 61.645], ["M9", 1001.988, 65.645], ["M9", 995.738, 53.645], ["M9", 995.738, 57.645], ["M9", 995.738, 61.645], ["M9", 995.738, 65.645], ["M9", 1001.988, 153.645], ["M9", 1001.988, 157.645], ["M9", 1001.988, 161.645], ["M9", 1001.988, 165.645], ["M9", 995.738, 153.645], ["M9", 995.738, 157.645], ["M9", 995.738, 161.645], ["M9", 995.738, 165.645]]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.ack_q", "u_cfg_sync.req_q"]
reason = "the configuration handshake toggles req in hclk and ack in core_clk, each taken through a two-stage vbe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.data_width", "u_cfg_sync.data_height", "u_cfg_sync.data_enable", "u_cfg_sync.data_clear"]
reason = "held in hclk from req's toggle until ack returns, and taken in core_clk only on the capture that follows the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.status_core_q"]
reason = "held in core_clk from ack's toggle until the next req, and taken in hclk only when the synchronized ack returns"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "asserts asynchronously and is released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_reset.stages"]
modes = ["func"]
reason = "asserts asynchronously and is released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "in functional mode scan_en is 0, so the partitions' chains never capture scan_in; shift mode times it as data on core_clk"

# unread inputs
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is taken when htrans[1] is 1 (NONSEQ or SEQ); IDLE and BUSY both get the zero-wait OKAY, so htrans[0] is not needed"

[[allow]]
what = "unread_input"
names = ["hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the widest writable field is WIDTH_p, bits 13:0; the register bits above it are read-only zeros (see the interface specification, section Registers)"
