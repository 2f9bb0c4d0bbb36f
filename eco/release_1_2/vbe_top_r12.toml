include = "signoff/vbe_top.limits.toml"
# release 1.2: release 1.1's top with the reset, handshake and sender
# repairs, laid out in a new run of release 1.0's top flow (make
# r12-top-eco3), on the RTL and bench that make r12-sources writes
design = "designs/vbe_top_r12.json"
# the top is timed, extracted and checked flat with four partitions inside
patience = 3

[files]
synth = "build/r12/vbe_top/synth.v"
odb = "build/r12/vbe_top/signoff/final.odb"
gds = "build/r12/vbe_top/signoff/final.gds"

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
# build/vbe_top/bumps.toml at the floorplan (make top-floorplan) and copied
# here; the bump plan is in the specification, section Power and clock distribution.
sources.VDD = [["M9", 11.363, 5.940], ["M9", 11.363, 9.940], ["M9", 11.363, 13.940], ["M9", 11.363, 17.940], ["M9", 11.363, 105.940], ["M9", 11.363, 109.940], ["M9", 11.363, 113.940], ["M9", 11.363, 117.940], ["M9", 61.363, 55.940], ["M9", 61.363, 59.940], ["M9", 61.363, 63.940], ["M9", 61.363, 67.940], ["M9", 55.113, 55.940], ["M9", 55.113, 59.940], ["M9", 55.113, 63.940], ["M9", 55.113, 67.940], ["M9", 48.863, 55.940], ["M9", 48.863, 59.940], ["M9", 48.863, 63.940], ["M9", 48.863, 67.940], ["M9", 61.363, 155.940], ["M9", 61.363, 159.940], ["M9", 61.363, 163.940], ["M9", 61.363, 167.940], ["M9", 55.113, 155.940], ["M9", 55.113, 159.940], ["M9", 55.113, 163.940], ["M9", 55.113, 167.940], ["M9", 48.863, 155.940], ["M9", 48.863, 159.940], ["M9", 48.863, 163.940], ["M9", 48.863, 167.940], ["M9", 111.363, 5.940], ["M9", 111.363, 9.940], ["M9", 111.363, 13.940], ["M9", 111.363, 17.940], ["M9", 105.113, 5.940], ["M9", 105.113, 9.940], ["M9", 105.113, 13.940], ["M9", 105.113, 17.940], ["M9", 98.863, 5.940], ["M9", 98.863, 9.940], ["M9", 98.863, 13.940], ["M9", 98.863, 17.940], ["M9", 111.363, 105.940], ["M9", 111.363, 109.940], ["M9", 111.363, 113.940], ["M9", 111.363, 117.940], ["M9", 105.113, 105.940], ["M9", 105.113, 109.940], ["M9", 105.113, 113.940], ["M9", 105.113, 117.940], ["M9", 98.863, 105.940], ["M9", 98.863, 109.940], ["M9", 98.863, 113.940], ["M9", 98.863, 117.940], ["M9", 161.363, 55.940], ["M9", 161.363, 59.940], ["M9", 161.363, 63.940], ["M9", 161.363, 67.940], ["M9", 155.113, 55.940], ["M9", 155.113, 59.940], ["M9", 155.113, 63.940], ["M9", 155.113, 67.940], ["M9", 148.863, 55.940], ["M9", 148.863, 59.940], ["M9", 148.863, 63.940], ["M9", 148.863, 67.940], ["M9", 161.363, 155.940], ["M9", 161.363, 159.940], ["M9", 161.363, 163.940], ["M9", 161.363, 167.940], ["M9", 155.113, 155.940], ["M9", 155.113, 159.940], ["M9", 155.113, 163.940], ["M9", 155.113, 167.940], ["M9", 148.863, 155.940], ["M9", 148.863, 159.940], ["M9", 148.863, 163.940], ["M9", 148.863, 167.940], ["M9", 211.363, 5.940], ["M9", 211.363, 9.940], ["M9", 211.363, 13.940], ["M9", 211.363, 17.940], ["M9", 205.113, 5.940], ["M9", 205.113, 9.940], ["M9", 205.113, 13.940], ["M9", 205.113, 17.940], ["M9", 198.863, 5.940], ["M9", 198.863, 9.940], ["M9", 198.863, 13.940], ["M9", 198.863, 17.940], ["M9", 211.363, 105.940], ["M9", 211.363, 109.940], ["M9", 211.363, 113.940], ["M9", 211.363, 117.940], ["M9", 205.113, 105.940], ["M9", 205.113, 109.940], ["M9", 205.113, 113.940], ["M9", 205.113, 117.940], ["M9", 198.863, 105.940], ["M9", 198.863, 109.940], ["M9", 198.863, 113.940], ["M9", 198.863, 117.940], ["M9", 261.363, 55.940], ["M9", 261.363, 59.940], ["M9", 261.363, 63.940], ["M9", 261.363, 67.940], ["M9", 255.113, 55.940], ["M9", 255.113, 59.940], ["M9", 255.113, 63.940], ["M9", 255.113, 67.940], ["M9", 248.863, 55.940], ["M9", 248.863, 59.940], ["M9", 248.863, 63.940], ["M9", 248.863, 67.940], ["M9", 261.363, 155.940], ["M9", 261.363, 159.940], ["M9", 261.363, 163.940], ["M9", 261.363, 167.940], ["M9", 255.113, 155.940], ["M9", 255.113, 159.940], ["M9", 255.113, 163.940], ["M9", 255.113, 167.940], ["M9", 248.863, 155.940], ["M9", 248.863, 159.940], ["M9", 248.863, 163.940], ["M9", 248.863, 167.940], ["M9", 311.363, 5.940], ["M9", 311.363, 9.940], ["M9", 311.363, 13.940], ["M9", 311.363, 17.940], ["M9", 305.113, 5.940], ["M9", 305.113, 9.940], ["M9", 305.113, 13.940], ["M9", 305.113, 17.940], ["M9", 298.863, 5.940], ["M9", 298.863, 9.940], ["M9", 298.863, 13.940], ["M9", 298.863, 17.940], ["M9", 311.363, 105.940], ["M9", 311.363, 109.940], ["M9", 311.363, 113.940], ["M9", 311.363, 117.940], ["M9", 305.113, 105.940], ["M9", 305.113, 109.940], ["M9", 305.113, 113.940], ["M9", 305.113, 117.940], ["M9", 298.863, 105.940], ["M9", 298.863, 109.940], ["M9", 298.863, 113.940], ["M9", 298.863, 117.940], ["M9", 361.363, 55.940], ["M9", 361.363, 59.940], ["M9", 361.363, 63.940], ["M9", 361.363, 67.940], ["M9", 355.113, 55.940], ["M9", 355.113, 59.940], ["M9", 355.113, 63.940], ["M9", 355.113, 67.940], ["M9", 348.863, 55.940], ["M9", 348.863, 59.940], ["M9", 348.863, 63.940], ["M9", 348.863, 67.940], ["M9", 361.363, 155.940], ["M9", 361.363, 159.940], ["M9", 361.363, 163.940], ["M9", 361.363, 167.940], ["M9", 355.113, 155.940], ["M9", 355.113, 159.940], ["M9", 355.113, 163.940], ["M9", 355.113, 167.940], ["M9", 348.863, 155.940], ["M9", 348.863, 159.940], ["M9", 348.863, 163.940], ["M9", 348.863, 167.940], ["M9", 411.363, 5.940], ["M9", 411.363, 9.940], ["M9", 411.363, 13.940], ["M9", 411.363, 17.940], ["M9", 405.113, 5.940], ["M9", 405.113, 9.940], ["M9", 405.113, 13.940], ["M9", 405.113, 17.940], ["M9", 398.863, 5.940], ["M9", 398.863, 9.940], ["M9", 398.863, 13.940], ["M9", 398.863, 17.940], ["M9", 411.363, 105.940], ["M9", 411.363, 109.940], ["M9", 411.363, 113.940], ["M9", 411.363, 117.940], ["M9", 405.113, 105.940], ["M9", 405.113, 109.940], ["M9", 405.113, 113.940], ["M9", 405.113, 117.940], ["M9", 398.863, 105.940], ["M9", 398.863, 109.940], ["M9", 398.863, 113.940], ["M9", 398.863, 117.940], ["M9", 461.363, 55.940], ["M9", 461.363, 59.940], ["M9", 461.363, 63.940], ["M9", 461.363, 67.940], ["M9", 455.113, 55.940], ["M9", 455.113, 59.940], ["M9", 455.113, 63.940], ["M9", 455.113, 67.940], ["M9", 448.863, 55.940], ["M9", 448.863, 59.940], ["M9", 448.863, 63.940], ["M9", 448.863, 67.940], ["M9", 461.363, 155.940], ["M9", 461.363, 159.940], ["M9", 461.363, 163.940], ["M9", 461.363, 167.940], ["M9", 455.113, 155.940], ["M9", 455.113, 159.940], ["M9", 455.113, 163.940], ["M9", 455.113, 167.940], ["M9", 448.863, 155.940], ["M9", 448.863, 159.940], ["M9", 448.863, 163.940], ["M9", 448.863, 167.940], ["M9", 511.363, 5.940], ["M9", 511.363, 9.940], ["M9", 511.363, 13.940], ["M9", 511.363, 17.940], ["M9", 505.113, 5.940], ["M9", 505.113, 9.940], ["M9", 505.113, 13.940], ["M9", 505.113, 17.940], ["M9", 498.863, 5.940], ["M9", 498.863, 9.940], ["M9", 498.863, 13.940], ["M9", 498.863, 17.940], ["M9", 511.363, 105.940], ["M9", 511.363, 109.940], ["M9", 511.363, 113.940], ["M9", 511.363, 117.940], ["M9", 505.113, 105.940], ["M9", 505.113, 109.940], ["M9", 505.113, 113.940], ["M9", 505.113, 117.940], ["M9", 498.863, 105.940], ["M9", 498.863, 109.940], ["M9", 498.863, 113.940], ["M9", 498.863, 117.940], ["M9", 561.363, 55.940], ["M9", 561.363, 59.940], ["M9", 561.363, 63.940], ["M9", 561.363, 67.940], ["M9", 555.113, 55.940], ["M9", 555.113, 59.940], ["M9", 555.113, 63.940], ["M9", 555.113, 67.940], ["M9", 548.863, 55.940], ["M9", 548.863, 59.940], ["M9", 548.863, 63.940], ["M9", 548.863, 67.940], ["M9", 561.363, 155.940], ["M9", 561.363, 159.940], ["M9", 561.363, 163.940], ["M9", 561.363, 167.940], ["M9", 555.113, 155.940], ["M9", 555.113, 159.940], ["M9", 555.113, 163.940], ["M9", 555.113, 167.940], ["M9", 548.863, 155.940], ["M9", 548.863, 159.940], ["M9", 548.863, 163.940], ["M9", 548.863, 167.940], ["M9", 611.363, 5.940], ["M9", 611.363, 9.940], ["M9", 611.363, 13.940], ["M9", 611.363, 17.940], ["M9", 605.113, 5.940], ["M9", 605.113, 9.940], ["M9", 605.113, 13.940], ["M9", 605.113, 17.940], ["M9", 598.863, 5.940], ["M9", 598.863, 9.940], ["M9", 598.863, 13.940], ["M9", 598.863, 17.940], ["M9", 611.363, 105.940], ["M9", 611.363, 109.940], ["M9", 611.363, 113.940], ["M9", 611.363, 117.940], ["M9", 605.113, 105.940], ["M9", 605.113, 109.940], ["M9", 605.113, 113.940], ["M9", 605.113, 117.940], ["M9", 598.863, 105.940], ["M9", 598.863, 109.940], ["M9", 598.863, 113.940], ["M9", 598.863, 117.940], ["M9", 661.363, 55.940], ["M9", 661.363, 59.940], ["M9", 661.363, 63.940], ["M9", 661.363, 67.940], ["M9", 655.113, 55.940], ["M9", 655.113, 59.940], ["M9", 655.113, 63.940], ["M9", 655.113, 67.940], ["M9", 648.863, 55.940], ["M9", 648.863, 59.940], ["M9", 648.863, 63.940], ["M9", 648.863, 67.940], ["M9", 661.363, 155.940], ["M9", 661.363, 159.940], ["M9", 661.363, 163.940], ["M9", 661.363, 167.940], ["M9", 655.113, 155.940], ["M9", 655.113, 159.940], ["M9", 655.113, 163.940], ["M9", 655.113, 167.940], ["M9", 648.863, 155.940], ["M9", 648.863, 159.940], ["M9", 648.863, 163.940], ["M9", 648.863, 167.940], ["M9", 711.363, 5.940], ["M9", 711.363, 9.940], ["M9", 711.363, 13.940], ["M9", 711.363, 17.940], ["M9", 705.113, 5.940], ["M9", 705.113, 9.940], ["M9", 705.113, 13.940], ["M9", 705.113, 17.940], ["M9", 698.863, 5.940], ["M9", 698.863, 9.940], ["M9", 698.863, 13.940], ["M9", 698.863, 17.940], ["M9", 711.363, 105.940], ["M9", 711.363, 109.940], ["M9", 711.363, 113.940], ["M9", 711.363, 117.940], ["M9", 705.113, 105.940], ["M9", 705.113, 109.940], ["M9", 705.113, 113.940], ["M9", 705.113, 117.940], ["M9", 698.863, 105.940], ["M9", 698.863, 109.940], ["M9", 698.863, 113.940], ["M9", 698.863, 117.940], ["M9", 761.363, 55.940], ["M9", 761.363, 59.940], ["M9", 761.363, 63.940], ["M9", 761.363, 67.940], ["M9", 755.113, 55.940], ["M9", 755.113, 59.940], ["M9", 755.113, 63.940], ["M9", 755.113, 67.940], ["M9", 748.863, 55.940], ["M9", 748.863, 59.940], ["M9", 748.863, 63.940], ["M9", 748.863, 67.940], ["M9", 761.363, 155.940], ["M9", 761.363, 159.940], ["M9", 761.363, 163.940], ["M9", 761.363, 167.940], ["M9", 755.113, 155.940], ["M9", 755.113, 159.940], ["M9", 755.113, 163.940], ["M9", 755.113, 167.940], ["M9", 748.863, 155.940], ["M9", 748.863, 159.940], ["M9", 748.863, 163.940], ["M9", 748.863, 167.940], ["M9", 811.363, 5.940], ["M9", 811.363, 9.940], ["M9", 811.363, 13.940], ["M9", 811.363, 17.940], ["M9", 805.113, 5.940], ["M9", 805.113, 9.940], ["M9", 805.113, 13.940], ["M9", 805.113, 17.940], ["M9", 798.863, 5.940], ["M9", 798.863, 9.940], ["M9", 798.863, 13.940], ["M9", 798.863, 17.940], ["M9", 811.363, 105.940], ["M9", 811.363, 109.940], ["M9", 811.363, 113.940], ["M9", 811.363, 117.940], ["M9", 805.113, 105.940], ["M9", 805.113, 109.940], ["M9", 805.113, 113.940], ["M9", 805.113, 117.940], ["M9", 798.863, 105.940], ["M9", 798.863, 109.940], ["M9", 798.863, 113.940], ["M9", 798.863, 117.940], ["M9", 861.363, 55.940], ["M9", 861.363, 59.940], ["M9", 861.363, 63.940], ["M9", 861.363, 67.940], ["M9", 855.113, 55.940], ["M9", 855.113, 59.940], ["M9", 855.113, 63.940], ["M9", 855.113, 67.940], ["M9", 848.863, 55.940], ["M9", 848.863, 59.940], ["M9", 848.863, 63.940], ["M9", 848.863, 67.940], ["M9", 861.363, 155.940], ["M9", 861.363, 159.940], ["M9", 861.363, 163.940], ["M9", 861.363, 167.940], ["M9", 855.113, 155.940], ["M9", 855.113, 159.940], ["M9", 855.113, 163.940], ["M9", 855.113, 167.940], ["M9", 848.863, 155.940], ["M9", 848.863, 159.940], ["M9", 848.863, 163.940], ["M9", 848.863, 167.940], ["M9", 911.363, 5.940], ["M9", 911.363, 9.940], ["M9", 911.363, 13.940], ["M9", 911.363, 17.940], ["M9", 905.113, 5.940], ["M9", 905.113, 9.940], ["M9", 905.113, 13.940], ["M9", 905.113, 17.940], ["M9", 898.863, 5.940], ["M9", 898.863, 9.940], ["M9", 898.863, 13.940], ["M9", 898.863, 17.940], ["M9", 911.363, 105.940], ["M9", 911.363, 109.940], ["M9", 911.363, 113.940], ["M9", 911.363, 117.940], ["M9", 905.113, 105.940], ["M9", 905.113, 109.940], ["M9", 905.113, 113.940], ["M9", 905.113, 117.940], ["M9", 898.863, 105.940], ["M9", 898.863, 109.940], ["M9", 898.863, 113.940], ["M9", 898.863, 117.940], ["M9", 961.363, 55.940], ["M9", 961.363, 59.940], ["M9", 961.363, 63.940], ["M9", 961.363, 67.940], ["M9", 955.113, 55.940], ["M9", 955.113, 59.940], ["M9", 955.113, 63.940], ["M9", 955.113, 67.940], ["M9", 948.863, 55.940], ["M9", 948.863, 59.940], ["M9", 948.863, 63.940], ["M9", 948.863, 67.940], ["M9", 961.363, 155.940], ["M9", 961.363, 159.940], ["M9", 961.363, 163.940], ["M9", 961.363, 167.940], ["M9", 955.113, 155.940], ["M9", 955.113, 159.940], ["M9", 955.113, 163.940], ["M9", 955.113, 167.940], ["M9", 948.863, 155.940], ["M9", 948.863, 159.940], ["M9", 948.863, 163.940], ["M9", 948.863, 167.940], ["M9", 1005.113, 5.940], ["M9", 1005.113, 9.940], ["M9", 1005.113, 13.940], ["M9", 1005.113, 17.940], ["M9", 998.863, 5.940], ["M9", 998.863, 9.940], ["M9", 998.863, 13.940], ["M9", 998.863, 17.940], ["M9", 1005.113, 105.940], ["M9", 1005.113, 109.940], ["M9", 1005.113, 113.940], ["M9", 1005.113, 117.940], ["M9", 998.863, 105.940], ["M9", 998.863, 109.940], ["M9", 998.863, 113.940], ["M9", 998.863, 117.940]]
sources.VSS = [["M9", 8.238, 55.940], ["M9", 8.238, 59.940], ["M9", 8.238, 63.940], ["M9", 8.238, 67.940], ["M9", 8.238, 155.940], ["M9", 8.238, 159.940], ["M9", 8.238, 163.940], ["M9", 8.238, 167.940], ["M9", 58.238, 5.940], ["M9", 58.238, 9.940], ["M9", 58.238, 13.940], ["M9", 58.238, 17.940], ["M9", 51.988, 5.940], ["M9", 51.988, 9.940], ["M9", 51.988, 13.940], ["M9", 51.988, 17.940], ["M9", 45.738, 5.940], ["M9", 45.738, 9.940], ["M9", 45.738, 13.940], ["M9", 45.738, 17.940], ["M9", 58.238, 105.940], ["M9", 58.238, 109.940], ["M9", 58.238, 113.940], ["M9", 58.238, 117.940], ["M9", 51.988, 105.940], ["M9", 51.988, 109.940], ["M9", 51.988, 113.940], ["M9", 51.988, 117.940], ["M9", 45.738, 105.940], ["M9", 45.738, 109.940], ["M9", 45.738, 113.940], ["M9", 45.738, 117.940], ["M9", 108.238, 55.940], ["M9", 108.238, 59.940], ["M9", 108.238, 63.940], ["M9", 108.238, 67.940], ["M9", 101.988, 55.940], ["M9", 101.988, 59.940], ["M9", 101.988, 63.940], ["M9", 101.988, 67.940], ["M9", 95.738, 55.940], ["M9", 95.738, 59.940], ["M9", 95.738, 63.940], ["M9", 95.738, 67.940], ["M9", 108.238, 155.940], ["M9", 108.238, 159.940], ["M9", 108.238, 163.940], ["M9", 108.238, 167.940], ["M9", 101.988, 155.940], ["M9", 101.988, 159.940], ["M9", 101.988, 163.940], ["M9", 101.988, 167.940], ["M9", 95.738, 155.940], ["M9", 95.738, 159.940], ["M9", 95.738, 163.940], ["M9", 95.738, 167.940], ["M9", 158.238, 5.940], ["M9", 158.238, 9.940], ["M9", 158.238, 13.940], ["M9", 158.238, 17.940], ["M9", 151.988, 5.940], ["M9", 151.988, 9.940], ["M9", 151.988, 13.940], ["M9", 151.988, 17.940], ["M9", 145.738, 5.940], ["M9", 145.738, 9.940], ["M9", 145.738, 13.940], ["M9", 145.738, 17.940], ["M9", 158.238, 105.940], ["M9", 158.238, 109.940], ["M9", 158.238, 113.940], ["M9", 158.238, 117.940], ["M9", 151.988, 105.940], ["M9", 151.988, 109.940], ["M9", 151.988, 113.940], ["M9", 151.988, 117.940], ["M9", 145.738, 105.940], ["M9", 145.738, 109.940], ["M9", 145.738, 113.940], ["M9", 145.738, 117.940], ["M9", 208.238, 55.940], ["M9", 208.238, 59.940], ["M9", 208.238, 63.940], ["M9", 208.238, 67.940], ["M9", 201.988, 55.940], ["M9", 201.988, 59.940], ["M9", 201.988, 63.940], ["M9", 201.988, 67.940], ["M9", 195.738, 55.940], ["M9", 195.738, 59.940], ["M9", 195.738, 63.940], ["M9", 195.738, 67.940], ["M9", 208.238, 155.940], ["M9", 208.238, 159.940], ["M9", 208.238, 163.940], ["M9", 208.238, 167.940], ["M9", 201.988, 155.940], ["M9", 201.988, 159.940], ["M9", 201.988, 163.940], ["M9", 201.988, 167.940], ["M9", 195.738, 155.940], ["M9", 195.738, 159.940], ["M9", 195.738, 163.940], ["M9", 195.738, 167.940], ["M9", 258.238, 5.940], ["M9", 258.238, 9.940], ["M9", 258.238, 13.940], ["M9", 258.238, 17.940], ["M9", 251.988, 5.940], ["M9", 251.988, 9.940], ["M9", 251.988, 13.940], ["M9", 251.988, 17.940], ["M9", 245.738, 5.940], ["M9", 245.738, 9.940], ["M9", 245.738, 13.940], ["M9", 245.738, 17.940], ["M9", 258.238, 105.940], ["M9", 258.238, 109.940], ["M9", 258.238, 113.940], ["M9", 258.238, 117.940], ["M9", 251.988, 105.940], ["M9", 251.988, 109.940], ["M9", 251.988, 113.940], ["M9", 251.988, 117.940], ["M9", 245.738, 105.940], ["M9", 245.738, 109.940], ["M9", 245.738, 113.940], ["M9", 245.738, 117.940], ["M9", 308.238, 55.940], ["M9", 308.238, 59.940], ["M9", 308.238, 63.940], ["M9", 308.238, 67.940], ["M9", 301.988, 55.940], ["M9", 301.988, 59.940], ["M9", 301.988, 63.940], ["M9", 301.988, 67.940], ["M9", 295.738, 55.940], ["M9", 295.738, 59.940], ["M9", 295.738, 63.940], ["M9", 295.738, 67.940], ["M9", 308.238, 155.940], ["M9", 308.238, 159.940], ["M9", 308.238, 163.940], ["M9", 308.238, 167.940], ["M9", 301.988, 155.940], ["M9", 301.988, 159.940], ["M9", 301.988, 163.940], ["M9", 301.988, 167.940], ["M9", 295.738, 155.940], ["M9", 295.738, 159.940], ["M9", 295.738, 163.940], ["M9", 295.738, 167.940], ["M9", 358.238, 5.940], ["M9", 358.238, 9.940], ["M9", 358.238, 13.940], ["M9", 358.238, 17.940], ["M9", 351.988, 5.940], ["M9", 351.988, 9.940], ["M9", 351.988, 13.940], ["M9", 351.988, 17.940], ["M9", 345.738, 5.940], ["M9", 345.738, 9.940], ["M9", 345.738, 13.940], ["M9", 345.738, 17.940], ["M9", 358.238, 105.940], ["M9", 358.238, 109.940], ["M9", 358.238, 113.940], ["M9", 358.238, 117.940], ["M9", 351.988, 105.940], ["M9", 351.988, 109.940], ["M9", 351.988, 113.940], ["M9", 351.988, 117.940], ["M9", 345.738, 105.940], ["M9", 345.738, 109.940], ["M9", 345.738, 113.940], ["M9", 345.738, 117.940], ["M9", 408.238, 55.940], ["M9", 408.238, 59.940], ["M9", 408.238, 63.940], ["M9", 408.238, 67.940], ["M9", 401.988, 55.940], ["M9", 401.988, 59.940], ["M9", 401.988, 63.940], ["M9", 401.988, 67.940], ["M9", 395.738, 55.940], ["M9", 395.738, 59.940], ["M9", 395.738, 63.940], ["M9", 395.738, 67.940], ["M9", 408.238, 155.940], ["M9", 408.238, 159.940], ["M9", 408.238, 163.940], ["M9", 408.238, 167.940], ["M9", 401.988, 155.940], ["M9", 401.988, 159.940], ["M9", 401.988, 163.940], ["M9", 401.988, 167.940], ["M9", 395.738, 155.940], ["M9", 395.738, 159.940], ["M9", 395.738, 163.940], ["M9", 395.738, 167.940], ["M9", 458.238, 5.940], ["M9", 458.238, 9.940], ["M9", 458.238, 13.940], ["M9", 458.238, 17.940], ["M9", 451.988, 5.940], ["M9", 451.988, 9.940], ["M9", 451.988, 13.940], ["M9", 451.988, 17.940], ["M9", 445.738, 5.940], ["M9", 445.738, 9.940], ["M9", 445.738, 13.940], ["M9", 445.738, 17.940], ["M9", 458.238, 105.940], ["M9", 458.238, 109.940], ["M9", 458.238, 113.940], ["M9", 458.238, 117.940], ["M9", 451.988, 105.940], ["M9", 451.988, 109.940], ["M9", 451.988, 113.940], ["M9", 451.988, 117.940], ["M9", 445.738, 105.940], ["M9", 445.738, 109.940], ["M9", 445.738, 113.940], ["M9", 445.738, 117.940], ["M9", 508.238, 55.940], ["M9", 508.238, 59.940], ["M9", 508.238, 63.940], ["M9", 508.238, 67.940], ["M9", 501.988, 55.940], ["M9", 501.988, 59.940], ["M9", 501.988, 63.940], ["M9", 501.988, 67.940], ["M9", 495.738, 55.940], ["M9", 495.738, 59.940], ["M9", 495.738, 63.940], ["M9", 495.738, 67.940], ["M9", 508.238, 155.940], ["M9", 508.238, 159.940], ["M9", 508.238, 163.940], ["M9", 508.238, 167.940], ["M9", 501.988, 155.940], ["M9", 501.988, 159.940], ["M9", 501.988, 163.940], ["M9", 501.988, 167.940], ["M9", 495.738, 155.940], ["M9", 495.738, 159.940], ["M9", 495.738, 163.940], ["M9", 495.738, 167.940], ["M9", 558.238, 5.940], ["M9", 558.238, 9.940], ["M9", 558.238, 13.940], ["M9", 558.238, 17.940], ["M9", 551.988, 5.940], ["M9", 551.988, 9.940], ["M9", 551.988, 13.940], ["M9", 551.988, 17.940], ["M9", 545.738, 5.940], ["M9", 545.738, 9.940], ["M9", 545.738, 13.940], ["M9", 545.738, 17.940], ["M9", 558.238, 105.940], ["M9", 558.238, 109.940], ["M9", 558.238, 113.940], ["M9", 558.238, 117.940], ["M9", 551.988, 105.940], ["M9", 551.988, 109.940], ["M9", 551.988, 113.940], ["M9", 551.988, 117.940], ["M9", 545.738, 105.940], ["M9", 545.738, 109.940], ["M9", 545.738, 113.940], ["M9", 545.738, 117.940], ["M9", 608.238, 55.940], ["M9", 608.238, 59.940], ["M9", 608.238, 63.940], ["M9", 608.238, 67.940], ["M9", 601.988, 55.940], ["M9", 601.988, 59.940], ["M9", 601.988, 63.940], ["M9", 601.988, 67.940], ["M9", 595.738, 55.940], ["M9", 595.738, 59.940], ["M9", 595.738, 63.940], ["M9", 595.738, 67.940], ["M9", 608.238, 155.940], ["M9", 608.238, 159.940], ["M9", 608.238, 163.940], ["M9", 608.238, 167.940], ["M9", 601.988, 155.940], ["M9", 601.988, 159.940], ["M9", 601.988, 163.940], ["M9", 601.988, 167.940], ["M9", 595.738, 155.940], ["M9", 595.738, 159.940], ["M9", 595.738, 163.940], ["M9", 595.738, 167.940], ["M9", 658.238, 5.940], ["M9", 658.238, 9.940], ["M9", 658.238, 13.940], ["M9", 658.238, 17.940], ["M9", 651.988, 5.940], ["M9", 651.988, 9.940], ["M9", 651.988, 13.940], ["M9", 651.988, 17.940], ["M9", 645.738, 5.940], ["M9", 645.738, 9.940], ["M9", 645.738, 13.940], ["M9", 645.738, 17.940], ["M9", 658.238, 105.940], ["M9", 658.238, 109.940], ["M9", 658.238, 113.940], ["M9", 658.238, 117.940], ["M9", 651.988, 105.940], ["M9", 651.988, 109.940], ["M9", 651.988, 113.940], ["M9", 651.988, 117.940], ["M9", 645.738, 105.940], ["M9", 645.738, 109.940], ["M9", 645.738, 113.940], ["M9", 645.738, 117.940], ["M9", 708.238, 55.940], ["M9", 708.238, 59.940], ["M9", 708.238, 63.940], ["M9", 708.238, 67.940], ["M9", 701.988, 55.940], ["M9", 701.988, 59.940], ["M9", 701.988, 63.940], ["M9", 701.988, 67.940], ["M9", 695.738, 55.940], ["M9", 695.738, 59.940], ["M9", 695.738, 63.940], ["M9", 695.738, 67.940], ["M9", 708.238, 155.940], ["M9", 708.238, 159.940], ["M9", 708.238, 163.940], ["M9", 708.238, 167.940], ["M9", 701.988, 155.940], ["M9", 701.988, 159.940], ["M9", 701.988, 163.940], ["M9", 701.988, 167.940], ["M9", 695.738, 155.940], ["M9", 695.738, 159.940], ["M9", 695.738, 163.940], ["M9", 695.738, 167.940], ["M9", 758.238, 5.940], ["M9", 758.238, 9.940], ["M9", 758.238, 13.940], ["M9", 758.238, 17.940], ["M9", 751.988, 5.940], ["M9", 751.988, 9.940], ["M9", 751.988, 13.940], ["M9", 751.988, 17.940], ["M9", 745.738, 5.940], ["M9", 745.738, 9.940], ["M9", 745.738, 13.940], ["M9", 745.738, 17.940], ["M9", 758.238, 105.940], ["M9", 758.238, 109.940], ["M9", 758.238, 113.940], ["M9", 758.238, 117.940], ["M9", 751.988, 105.940], ["M9", 751.988, 109.940], ["M9", 751.988, 113.940], ["M9", 751.988, 117.940], ["M9", 745.738, 105.940], ["M9", 745.738, 109.940], ["M9", 745.738, 113.940], ["M9", 745.738, 117.940], ["M9", 808.238, 55.940], ["M9", 808.238, 59.940], ["M9", 808.238, 63.940], ["M9", 808.238, 67.940], ["M9", 801.988, 55.940], ["M9", 801.988, 59.940], ["M9", 801.988, 63.940], ["M9", 801.988, 67.940], ["M9", 795.738, 55.940], ["M9", 795.738, 59.940], ["M9", 795.738, 63.940], ["M9", 795.738, 67.940], ["M9", 808.238, 155.940], ["M9", 808.238, 159.940], ["M9", 808.238, 163.940], ["M9", 808.238, 167.940], ["M9", 801.988, 155.940], ["M9", 801.988, 159.940], ["M9", 801.988, 163.940], ["M9", 801.988, 167.940], ["M9", 795.738, 155.940], ["M9", 795.738, 159.940], ["M9", 795.738, 163.940], ["M9", 795.738, 167.940], ["M9", 858.238, 5.940], ["M9", 858.238, 9.940], ["M9", 858.238, 13.940], ["M9", 858.238, 17.940], ["M9", 851.988, 5.940], ["M9", 851.988, 9.940], ["M9", 851.988, 13.940], ["M9", 851.988, 17.940], ["M9", 845.738, 5.940], ["M9", 845.738, 9.940], ["M9", 845.738, 13.940], ["M9", 845.738, 17.940], ["M9", 858.238, 105.940], ["M9", 858.238, 109.940], ["M9", 858.238, 113.940], ["M9", 858.238, 117.940], ["M9", 851.988, 105.940], ["M9", 851.988, 109.940], ["M9", 851.988, 113.940], ["M9", 851.988, 117.940], ["M9", 845.738, 105.940], ["M9", 845.738, 109.940], ["M9", 845.738, 113.940], ["M9", 845.738, 117.940], ["M9", 908.238, 55.940], ["M9", 908.238, 59.940], ["M9", 908.238, 63.940], ["M9", 908.238, 67.940], ["M9", 901.988, 55.940], ["M9", 901.988, 59.940], ["M9", 901.988, 63.940], ["M9", 901.988, 67.940], ["M9", 895.738, 55.940], ["M9", 895.738, 59.940], ["M9", 895.738, 63.940], ["M9", 895.738, 67.940], ["M9", 908.238, 155.940], ["M9", 908.238, 159.940], ["M9", 908.238, 163.940], ["M9", 908.238, 167.940], ["M9", 901.988, 155.940], ["M9", 901.988, 159.940], ["M9", 901.988, 163.940], ["M9", 901.988, 167.940], ["M9", 895.738, 155.940], ["M9", 895.738, 159.940], ["M9", 895.738, 163.940], ["M9", 895.738, 167.940], ["M9", 958.238, 5.940], ["M9", 958.238, 9.940], ["M9", 958.238, 13.940], ["M9", 958.238, 17.940], ["M9", 951.988, 5.940], ["M9", 951.988, 9.940], ["M9", 951.988, 13.940], ["M9", 951.988, 17.940], ["M9", 945.738, 5.940], ["M9", 945.738, 9.940], ["M9", 945.738, 13.940], ["M9", 945.738, 17.940], ["M9", 958.238, 105.940], ["M9", 958.238, 109.940], ["M9", 958.238, 113.940], ["M9", 958.238, 117.940], ["M9", 951.988, 105.940], ["M9", 951.988, 109.940], ["M9", 951.988, 113.940], ["M9", 951.988, 117.940], ["M9", 945.738, 105.940], ["M9", 945.738, 109.940], ["M9", 945.738, 113.940], ["M9", 945.738, 117.940], ["M9", 1001.988, 55.940], ["M9", 1001.988, 59.940], ["M9", 1001.988, 63.940], ["M9", 1001.988, 67.940], ["M9", 995.738, 55.940], ["M9", 995.738, 59.940], ["M9", 995.738, 63.940], ["M9", 995.738, 67.940], ["M9", 1001.988, 155.940], ["M9", 1001.988, 159.940], ["M9", 1001.988, 163.940], ["M9", 1001.988, 167.940], ["M9", 995.738, 155.940], ["M9", 995.738, 159.940], ["M9", 995.738, 163.940], ["M9", 995.738, 167.940]]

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
