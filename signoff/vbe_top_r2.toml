include = "signoff/vbe_top.limits.toml"
# release 2.0: the top built again from the patched RTL and bench that
# make eco1-sources writes, with release 2.0's partition
design = "designs/vbe_top_eco1.json"
# the top is timed, extracted and checked flat with four partitions inside
patience = 3

[files]
synth = "build/r2/vbe_top/synth.v"
odb = "build/r2/vbe_top/signoff/final.odb"
gds = "build/r2/vbe_top/signoff/final.gds"

# release 2.0's outline (specification, section Release 2.0, Outlines)
[[goal]]
figure = "die_area_um2"
max = 171134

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
sources.VDD = [["M9", 24.914, 5.940], ["M9", 24.914, 9.940], ["M9", 24.914, 13.940], ["M9", 24.914, 17.940], ["M9", 18.664, 5.940], ["M9", 18.664, 9.940], ["M9", 18.664, 13.940], ["M9", 18.664, 17.940], ["M9", 12.414, 5.940], ["M9", 12.414, 9.940], ["M9", 12.414, 13.940], ["M9", 12.414, 17.940], ["M9", 24.914, 105.940], ["M9", 24.914, 109.940], ["M9", 24.914, 113.940], ["M9", 24.914, 117.940], ["M9", 18.664, 105.940], ["M9", 18.664, 109.940], ["M9", 18.664, 113.940], ["M9", 18.664, 117.940], ["M9", 12.414, 105.940], ["M9", 12.414, 109.940], ["M9", 12.414, 113.940], ["M9", 12.414, 117.940], ["M9", 74.914, 55.940], ["M9", 74.914, 59.940], ["M9", 74.914, 63.940], ["M9", 74.914, 67.940], ["M9", 68.664, 55.940], ["M9", 68.664, 59.940], ["M9", 68.664, 63.940], ["M9", 68.664, 67.940], ["M9", 62.414, 55.940], ["M9", 62.414, 59.940], ["M9", 62.414, 63.940], ["M9", 62.414, 67.940], ["M9", 74.914, 155.940], ["M9", 74.914, 159.940], ["M9", 74.914, 163.940], ["M9", 74.914, 167.940], ["M9", 68.664, 155.940], ["M9", 68.664, 159.940], ["M9", 68.664, 163.940], ["M9", 68.664, 167.940], ["M9", 62.414, 155.940], ["M9", 62.414, 159.940], ["M9", 62.414, 163.940], ["M9", 62.414, 167.940], ["M9", 124.914, 5.940], ["M9", 124.914, 9.940], ["M9", 124.914, 13.940], ["M9", 124.914, 17.940], ["M9", 118.664, 5.940], ["M9", 118.664, 9.940], ["M9", 118.664, 13.940], ["M9", 118.664, 17.940], ["M9", 112.414, 5.940], ["M9", 112.414, 9.940], ["M9", 112.414, 13.940], ["M9", 112.414, 17.940], ["M9", 124.914, 105.940], ["M9", 124.914, 109.940], ["M9", 124.914, 113.940], ["M9", 124.914, 117.940], ["M9", 118.664, 105.940], ["M9", 118.664, 109.940], ["M9", 118.664, 113.940], ["M9", 118.664, 117.940], ["M9", 112.414, 105.940], ["M9", 112.414, 109.940], ["M9", 112.414, 113.940], ["M9", 112.414, 117.940], ["M9", 174.914, 55.940], ["M9", 174.914, 59.940], ["M9", 174.914, 63.940], ["M9", 174.914, 67.940], ["M9", 168.664, 55.940], ["M9", 168.664, 59.940], ["M9", 168.664, 63.940], ["M9", 168.664, 67.940], ["M9", 162.414, 55.940], ["M9", 162.414, 59.940], ["M9", 162.414, 63.940], ["M9", 162.414, 67.940], ["M9", 174.914, 155.940], ["M9", 174.914, 159.940], ["M9", 174.914, 163.940], ["M9", 174.914, 167.940], ["M9", 168.664, 155.940], ["M9", 168.664, 159.940], ["M9", 168.664, 163.940], ["M9", 168.664, 167.940], ["M9", 162.414, 155.940], ["M9", 162.414, 159.940], ["M9", 162.414, 163.940], ["M9", 162.414, 167.940], ["M9", 224.914, 5.940], ["M9", 224.914, 9.940], ["M9", 224.914, 13.940], ["M9", 224.914, 17.940], ["M9", 218.664, 5.940], ["M9", 218.664, 9.940], ["M9", 218.664, 13.940], ["M9", 218.664, 17.940], ["M9", 212.414, 5.940], ["M9", 212.414, 9.940], ["M9", 212.414, 13.940], ["M9", 212.414, 17.940], ["M9", 224.914, 105.940], ["M9", 224.914, 109.940], ["M9", 224.914, 113.940], ["M9", 224.914, 117.940], ["M9", 218.664, 105.940], ["M9", 218.664, 109.940], ["M9", 218.664, 113.940], ["M9", 218.664, 117.940], ["M9", 212.414, 105.940], ["M9", 212.414, 109.940], ["M9", 212.414, 113.940], ["M9", 212.414, 117.940], ["M9", 274.914, 55.940], ["M9", 274.914, 59.940], ["M9", 274.914, 63.940], ["M9", 274.914, 67.940], ["M9", 268.664, 55.940], ["M9", 268.664, 59.940], ["M9", 268.664, 63.940], ["M9", 268.664, 67.940], ["M9", 262.414, 55.940], ["M9", 262.414, 59.940], ["M9", 262.414, 63.940], ["M9", 262.414, 67.940], ["M9", 274.914, 155.940], ["M9", 274.914, 159.940], ["M9", 274.914, 163.940], ["M9", 274.914, 167.940], ["M9", 268.664, 155.940], ["M9", 268.664, 159.940], ["M9", 268.664, 163.940], ["M9", 268.664, 167.940], ["M9", 262.414, 155.940], ["M9", 262.414, 159.940], ["M9", 262.414, 163.940], ["M9", 262.414, 167.940], ["M9", 324.914, 5.940], ["M9", 324.914, 9.940], ["M9", 324.914, 13.940], ["M9", 324.914, 17.940], ["M9", 318.664, 5.940], ["M9", 318.664, 9.940], ["M9", 318.664, 13.940], ["M9", 318.664, 17.940], ["M9", 312.414, 5.940], ["M9", 312.414, 9.940], ["M9", 312.414, 13.940], ["M9", 312.414, 17.940], ["M9", 324.914, 105.940], ["M9", 324.914, 109.940], ["M9", 324.914, 113.940], ["M9", 324.914, 117.940], ["M9", 318.664, 105.940], ["M9", 318.664, 109.940], ["M9", 318.664, 113.940], ["M9", 318.664, 117.940], ["M9", 312.414, 105.940], ["M9", 312.414, 109.940], ["M9", 312.414, 113.940], ["M9", 312.414, 117.940], ["M9", 374.914, 55.940], ["M9", 374.914, 59.940], ["M9", 374.914, 63.940], ["M9", 374.914, 67.940], ["M9", 368.664, 55.940], ["M9", 368.664, 59.940], ["M9", 368.664, 63.940], ["M9", 368.664, 67.940], ["M9", 362.414, 55.940], ["M9", 362.414, 59.940], ["M9", 362.414, 63.940], ["M9", 362.414, 67.940], ["M9", 374.914, 155.940], ["M9", 374.914, 159.940], ["M9", 374.914, 163.940], ["M9", 374.914, 167.940], ["M9", 368.664, 155.940], ["M9", 368.664, 159.940], ["M9", 368.664, 163.940], ["M9", 368.664, 167.940], ["M9", 362.414, 155.940], ["M9", 362.414, 159.940], ["M9", 362.414, 163.940], ["M9", 362.414, 167.940], ["M9", 424.914, 5.940], ["M9", 424.914, 9.940], ["M9", 424.914, 13.940], ["M9", 424.914, 17.940], ["M9", 418.664, 5.940], ["M9", 418.664, 9.940], ["M9", 418.664, 13.940], ["M9", 418.664, 17.940], ["M9", 412.414, 5.940], ["M9", 412.414, 9.940], ["M9", 412.414, 13.940], ["M9", 412.414, 17.940], ["M9", 424.914, 105.940], ["M9", 424.914, 109.940], ["M9", 424.914, 113.940], ["M9", 424.914, 117.940], ["M9", 418.664, 105.940], ["M9", 418.664, 109.940], ["M9", 418.664, 113.940], ["M9", 418.664, 117.940], ["M9", 412.414, 105.940], ["M9", 412.414, 109.940], ["M9", 412.414, 113.940], ["M9", 412.414, 117.940], ["M9", 474.914, 55.940], ["M9", 474.914, 59.940], ["M9", 474.914, 63.940], ["M9", 474.914, 67.940], ["M9", 468.664, 55.940], ["M9", 468.664, 59.940], ["M9", 468.664, 63.940], ["M9", 468.664, 67.940], ["M9", 462.414, 55.940], ["M9", 462.414, 59.940], ["M9", 462.414, 63.940], ["M9", 462.414, 67.940], ["M9", 474.914, 155.940], ["M9", 474.914, 159.940], ["M9", 474.914, 163.940], ["M9", 474.914, 167.940], ["M9", 468.664, 155.940], ["M9", 468.664, 159.940], ["M9", 468.664, 163.940], ["M9", 468.664, 167.940], ["M9", 462.414, 155.940], ["M9", 462.414, 159.940], ["M9", 462.414, 163.940], ["M9", 462.414, 167.940], ["M9", 524.914, 5.940], ["M9", 524.914, 9.940], ["M9", 524.914, 13.940], ["M9", 524.914, 17.940], ["M9", 518.664, 5.940], ["M9", 518.664, 9.940], ["M9", 518.664, 13.940], ["M9", 518.664, 17.940], ["M9", 512.414, 5.940], ["M9", 512.414, 9.940], ["M9", 512.414, 13.940], ["M9", 512.414, 17.940], ["M9", 524.914, 105.940], ["M9", 524.914, 109.940], ["M9", 524.914, 113.940], ["M9", 524.914, 117.940], ["M9", 518.664, 105.940], ["M9", 518.664, 109.940], ["M9", 518.664, 113.940], ["M9", 518.664, 117.940], ["M9", 512.414, 105.940], ["M9", 512.414, 109.940], ["M9", 512.414, 113.940], ["M9", 512.414, 117.940], ["M9", 574.914, 55.940], ["M9", 574.914, 59.940], ["M9", 574.914, 63.940], ["M9", 574.914, 67.940], ["M9", 568.664, 55.940], ["M9", 568.664, 59.940], ["M9", 568.664, 63.940], ["M9", 568.664, 67.940], ["M9", 562.414, 55.940], ["M9", 562.414, 59.940], ["M9", 562.414, 63.940], ["M9", 562.414, 67.940], ["M9", 574.914, 155.940], ["M9", 574.914, 159.940], ["M9", 574.914, 163.940], ["M9", 574.914, 167.940], ["M9", 568.664, 155.940], ["M9", 568.664, 159.940], ["M9", 568.664, 163.940], ["M9", 568.664, 167.940], ["M9", 562.414, 155.940], ["M9", 562.414, 159.940], ["M9", 562.414, 163.940], ["M9", 562.414, 167.940], ["M9", 624.914, 5.940], ["M9", 624.914, 9.940], ["M9", 624.914, 13.940], ["M9", 624.914, 17.940], ["M9", 618.664, 5.940], ["M9", 618.664, 9.940], ["M9", 618.664, 13.940], ["M9", 618.664, 17.940], ["M9", 612.414, 5.940], ["M9", 612.414, 9.940], ["M9", 612.414, 13.940], ["M9", 612.414, 17.940], ["M9", 624.914, 105.940], ["M9", 624.914, 109.940], ["M9", 624.914, 113.940], ["M9", 624.914, 117.940], ["M9", 618.664, 105.940], ["M9", 618.664, 109.940], ["M9", 618.664, 113.940], ["M9", 618.664, 117.940], ["M9", 612.414, 105.940], ["M9", 612.414, 109.940], ["M9", 612.414, 113.940], ["M9", 612.414, 117.940], ["M9", 674.914, 55.940], ["M9", 674.914, 59.940], ["M9", 674.914, 63.940], ["M9", 674.914, 67.940], ["M9", 668.664, 55.940], ["M9", 668.664, 59.940], ["M9", 668.664, 63.940], ["M9", 668.664, 67.940], ["M9", 662.414, 55.940], ["M9", 662.414, 59.940], ["M9", 662.414, 63.940], ["M9", 662.414, 67.940], ["M9", 674.914, 155.940], ["M9", 674.914, 159.940], ["M9", 674.914, 163.940], ["M9", 674.914, 167.940], ["M9", 668.664, 155.940], ["M9", 668.664, 159.940], ["M9", 668.664, 163.940], ["M9", 668.664, 167.940], ["M9", 662.414, 155.940], ["M9", 662.414, 159.940], ["M9", 662.414, 163.940], ["M9", 662.414, 167.940], ["M9", 724.914, 5.940], ["M9", 724.914, 9.940], ["M9", 724.914, 13.940], ["M9", 724.914, 17.940], ["M9", 718.664, 5.940], ["M9", 718.664, 9.940], ["M9", 718.664, 13.940], ["M9", 718.664, 17.940], ["M9", 712.414, 5.940], ["M9", 712.414, 9.940], ["M9", 712.414, 13.940], ["M9", 712.414, 17.940], ["M9", 724.914, 105.940], ["M9", 724.914, 109.940], ["M9", 724.914, 113.940], ["M9", 724.914, 117.940], ["M9", 718.664, 105.940], ["M9", 718.664, 109.940], ["M9", 718.664, 113.940], ["M9", 718.664, 117.940], ["M9", 712.414, 105.940], ["M9", 712.414, 109.940], ["M9", 712.414, 113.940], ["M9", 712.414, 117.940], ["M9", 774.914, 55.940], ["M9", 774.914, 59.940], ["M9", 774.914, 63.940], ["M9", 774.914, 67.940], ["M9", 768.664, 55.940], ["M9", 768.664, 59.940], ["M9", 768.664, 63.940], ["M9", 768.664, 67.940], ["M9", 762.414, 55.940], ["M9", 762.414, 59.940], ["M9", 762.414, 63.940], ["M9", 762.414, 67.940], ["M9", 774.914, 155.940], ["M9", 774.914, 159.940], ["M9", 774.914, 163.940], ["M9", 774.914, 167.940], ["M9", 768.664, 155.940], ["M9", 768.664, 159.940], ["M9", 768.664, 163.940], ["M9", 768.664, 167.940], ["M9", 762.414, 155.940], ["M9", 762.414, 159.940], ["M9", 762.414, 163.940], ["M9", 762.414, 167.940], ["M9", 824.914, 5.940], ["M9", 824.914, 9.940], ["M9", 824.914, 13.940], ["M9", 824.914, 17.940], ["M9", 818.664, 5.940], ["M9", 818.664, 9.940], ["M9", 818.664, 13.940], ["M9", 818.664, 17.940], ["M9", 812.414, 5.940], ["M9", 812.414, 9.940], ["M9", 812.414, 13.940], ["M9", 812.414, 17.940], ["M9", 824.914, 105.940], ["M9", 824.914, 109.940], ["M9", 824.914, 113.940], ["M9", 824.914, 117.940], ["M9", 818.664, 105.940], ["M9", 818.664, 109.940], ["M9", 818.664, 113.940], ["M9", 818.664, 117.940], ["M9", 812.414, 105.940], ["M9", 812.414, 109.940], ["M9", 812.414, 113.940], ["M9", 812.414, 117.940], ["M9", 874.914, 55.940], ["M9", 874.914, 59.940], ["M9", 874.914, 63.940], ["M9", 874.914, 67.940], ["M9", 868.664, 55.940], ["M9", 868.664, 59.940], ["M9", 868.664, 63.940], ["M9", 868.664, 67.940], ["M9", 862.414, 55.940], ["M9", 862.414, 59.940], ["M9", 862.414, 63.940], ["M9", 862.414, 67.940], ["M9", 874.914, 155.940], ["M9", 874.914, 159.940], ["M9", 874.914, 163.940], ["M9", 874.914, 167.940], ["M9", 868.664, 155.940], ["M9", 868.664, 159.940], ["M9", 868.664, 163.940], ["M9", 868.664, 167.940], ["M9", 862.414, 155.940], ["M9", 862.414, 159.940], ["M9", 862.414, 163.940], ["M9", 862.414, 167.940], ["M9", 924.914, 5.940], ["M9", 924.914, 9.940], ["M9", 924.914, 13.940], ["M9", 924.914, 17.940], ["M9", 918.664, 5.940], ["M9", 918.664, 9.940], ["M9", 918.664, 13.940], ["M9", 918.664, 17.940], ["M9", 912.414, 5.940], ["M9", 912.414, 9.940], ["M9", 912.414, 13.940], ["M9", 912.414, 17.940], ["M9", 924.914, 105.940], ["M9", 924.914, 109.940], ["M9", 924.914, 113.940], ["M9", 924.914, 117.940], ["M9", 918.664, 105.940], ["M9", 918.664, 109.940], ["M9", 918.664, 113.940], ["M9", 918.664, 117.940], ["M9", 912.414, 105.940], ["M9", 912.414, 109.940], ["M9", 912.414, 113.940], ["M9", 912.414, 117.940], ["M9", 974.914, 55.940], ["M9", 974.914, 59.940], ["M9", 974.914, 63.940], ["M9", 974.914, 67.940], ["M9", 968.664, 55.940], ["M9", 968.664, 59.940], ["M9", 968.664, 63.940], ["M9", 968.664, 67.940], ["M9", 962.414, 55.940], ["M9", 962.414, 59.940], ["M9", 962.414, 63.940], ["M9", 962.414, 67.940], ["M9", 974.914, 155.940], ["M9", 974.914, 159.940], ["M9", 974.914, 163.940], ["M9", 974.914, 167.940], ["M9", 968.664, 155.940], ["M9", 968.664, 159.940], ["M9", 968.664, 163.940], ["M9", 968.664, 167.940], ["M9", 962.414, 155.940], ["M9", 962.414, 159.940], ["M9", 962.414, 163.940], ["M9", 962.414, 167.940]]
sources.VSS = [["M9", 21.789, 55.940], ["M9", 21.789, 59.940], ["M9", 21.789, 63.940], ["M9", 21.789, 67.940], ["M9", 15.539, 55.940], ["M9", 15.539, 59.940], ["M9", 15.539, 63.940], ["M9", 15.539, 67.940], ["M9", 9.289, 55.940], ["M9", 9.289, 59.940], ["M9", 9.289, 63.940], ["M9", 9.289, 67.940], ["M9", 21.789, 155.940], ["M9", 21.789, 159.940], ["M9", 21.789, 163.940], ["M9", 21.789, 167.940], ["M9", 15.539, 155.940], ["M9", 15.539, 159.940], ["M9", 15.539, 163.940], ["M9", 15.539, 167.940], ["M9", 9.289, 155.940], ["M9", 9.289, 159.940], ["M9", 9.289, 163.940], ["M9", 9.289, 167.940], ["M9", 71.789, 5.940], ["M9", 71.789, 9.940], ["M9", 71.789, 13.940], ["M9", 71.789, 17.940], ["M9", 65.539, 5.940], ["M9", 65.539, 9.940], ["M9", 65.539, 13.940], ["M9", 65.539, 17.940], ["M9", 59.289, 5.940], ["M9", 59.289, 9.940], ["M9", 59.289, 13.940], ["M9", 59.289, 17.940], ["M9", 71.789, 105.940], ["M9", 71.789, 109.940], ["M9", 71.789, 113.940], ["M9", 71.789, 117.940], ["M9", 65.539, 105.940], ["M9", 65.539, 109.940], ["M9", 65.539, 113.940], ["M9", 65.539, 117.940], ["M9", 59.289, 105.940], ["M9", 59.289, 109.940], ["M9", 59.289, 113.940], ["M9", 59.289, 117.940], ["M9", 121.789, 55.940], ["M9", 121.789, 59.940], ["M9", 121.789, 63.940], ["M9", 121.789, 67.940], ["M9", 115.539, 55.940], ["M9", 115.539, 59.940], ["M9", 115.539, 63.940], ["M9", 115.539, 67.940], ["M9", 109.289, 55.940], ["M9", 109.289, 59.940], ["M9", 109.289, 63.940], ["M9", 109.289, 67.940], ["M9", 121.789, 155.940], ["M9", 121.789, 159.940], ["M9", 121.789, 163.940], ["M9", 121.789, 167.940], ["M9", 115.539, 155.940], ["M9", 115.539, 159.940], ["M9", 115.539, 163.940], ["M9", 115.539, 167.940], ["M9", 109.289, 155.940], ["M9", 109.289, 159.940], ["M9", 109.289, 163.940], ["M9", 109.289, 167.940], ["M9", 171.789, 5.940], ["M9", 171.789, 9.940], ["M9", 171.789, 13.940], ["M9", 171.789, 17.940], ["M9", 165.539, 5.940], ["M9", 165.539, 9.940], ["M9", 165.539, 13.940], ["M9", 165.539, 17.940], ["M9", 159.289, 5.940], ["M9", 159.289, 9.940], ["M9", 159.289, 13.940], ["M9", 159.289, 17.940], ["M9", 171.789, 105.940], ["M9", 171.789, 109.940], ["M9", 171.789, 113.940], ["M9", 171.789, 117.940], ["M9", 165.539, 105.940], ["M9", 165.539, 109.940], ["M9", 165.539, 113.940], ["M9", 165.539, 117.940], ["M9", 159.289, 105.940], ["M9", 159.289, 109.940], ["M9", 159.289, 113.940], ["M9", 159.289, 117.940], ["M9", 221.789, 55.940], ["M9", 221.789, 59.940], ["M9", 221.789, 63.940], ["M9", 221.789, 67.940], ["M9", 215.539, 55.940], ["M9", 215.539, 59.940], ["M9", 215.539, 63.940], ["M9", 215.539, 67.940], ["M9", 209.289, 55.940], ["M9", 209.289, 59.940], ["M9", 209.289, 63.940], ["M9", 209.289, 67.940], ["M9", 221.789, 155.940], ["M9", 221.789, 159.940], ["M9", 221.789, 163.940], ["M9", 221.789, 167.940], ["M9", 215.539, 155.940], ["M9", 215.539, 159.940], ["M9", 215.539, 163.940], ["M9", 215.539, 167.940], ["M9", 209.289, 155.940], ["M9", 209.289, 159.940], ["M9", 209.289, 163.940], ["M9", 209.289, 167.940], ["M9", 271.789, 5.940], ["M9", 271.789, 9.940], ["M9", 271.789, 13.940], ["M9", 271.789, 17.940], ["M9", 265.539, 5.940], ["M9", 265.539, 9.940], ["M9", 265.539, 13.940], ["M9", 265.539, 17.940], ["M9", 259.289, 5.940], ["M9", 259.289, 9.940], ["M9", 259.289, 13.940], ["M9", 259.289, 17.940], ["M9", 271.789, 105.940], ["M9", 271.789, 109.940], ["M9", 271.789, 113.940], ["M9", 271.789, 117.940], ["M9", 265.539, 105.940], ["M9", 265.539, 109.940], ["M9", 265.539, 113.940], ["M9", 265.539, 117.940], ["M9", 259.289, 105.940], ["M9", 259.289, 109.940], ["M9", 259.289, 113.940], ["M9", 259.289, 117.940], ["M9", 321.789, 55.940], ["M9", 321.789, 59.940], ["M9", 321.789, 63.940], ["M9", 321.789, 67.940], ["M9", 315.539, 55.940], ["M9", 315.539, 59.940], ["M9", 315.539, 63.940], ["M9", 315.539, 67.940], ["M9", 309.289, 55.940], ["M9", 309.289, 59.940], ["M9", 309.289, 63.940], ["M9", 309.289, 67.940], ["M9", 321.789, 155.940], ["M9", 321.789, 159.940], ["M9", 321.789, 163.940], ["M9", 321.789, 167.940], ["M9", 315.539, 155.940], ["M9", 315.539, 159.940], ["M9", 315.539, 163.940], ["M9", 315.539, 167.940], ["M9", 309.289, 155.940], ["M9", 309.289, 159.940], ["M9", 309.289, 163.940], ["M9", 309.289, 167.940], ["M9", 371.789, 5.940], ["M9", 371.789, 9.940], ["M9", 371.789, 13.940], ["M9", 371.789, 17.940], ["M9", 365.539, 5.940], ["M9", 365.539, 9.940], ["M9", 365.539, 13.940], ["M9", 365.539, 17.940], ["M9", 359.289, 5.940], ["M9", 359.289, 9.940], ["M9", 359.289, 13.940], ["M9", 359.289, 17.940], ["M9", 371.789, 105.940], ["M9", 371.789, 109.940], ["M9", 371.789, 113.940], ["M9", 371.789, 117.940], ["M9", 365.539, 105.940], ["M9", 365.539, 109.940], ["M9", 365.539, 113.940], ["M9", 365.539, 117.940], ["M9", 359.289, 105.940], ["M9", 359.289, 109.940], ["M9", 359.289, 113.940], ["M9", 359.289, 117.940], ["M9", 421.789, 55.940], ["M9", 421.789, 59.940], ["M9", 421.789, 63.940], ["M9", 421.789, 67.940], ["M9", 415.539, 55.940], ["M9", 415.539, 59.940], ["M9", 415.539, 63.940], ["M9", 415.539, 67.940], ["M9", 409.289, 55.940], ["M9", 409.289, 59.940], ["M9", 409.289, 63.940], ["M9", 409.289, 67.940], ["M9", 421.789, 155.940], ["M9", 421.789, 159.940], ["M9", 421.789, 163.940], ["M9", 421.789, 167.940], ["M9", 415.539, 155.940], ["M9", 415.539, 159.940], ["M9", 415.539, 163.940], ["M9", 415.539, 167.940], ["M9", 409.289, 155.940], ["M9", 409.289, 159.940], ["M9", 409.289, 163.940], ["M9", 409.289, 167.940], ["M9", 471.789, 5.940], ["M9", 471.789, 9.940], ["M9", 471.789, 13.940], ["M9", 471.789, 17.940], ["M9", 465.539, 5.940], ["M9", 465.539, 9.940], ["M9", 465.539, 13.940], ["M9", 465.539, 17.940], ["M9", 459.289, 5.940], ["M9", 459.289, 9.940], ["M9", 459.289, 13.940], ["M9", 459.289, 17.940], ["M9", 471.789, 105.940], ["M9", 471.789, 109.940], ["M9", 471.789, 113.940], ["M9", 471.789, 117.940], ["M9", 465.539, 105.940], ["M9", 465.539, 109.940], ["M9", 465.539, 113.940], ["M9", 465.539, 117.940], ["M9", 459.289, 105.940], ["M9", 459.289, 109.940], ["M9", 459.289, 113.940], ["M9", 459.289, 117.940], ["M9", 521.789, 55.940], ["M9", 521.789, 59.940], ["M9", 521.789, 63.940], ["M9", 521.789, 67.940], ["M9", 515.539, 55.940], ["M9", 515.539, 59.940], ["M9", 515.539, 63.940], ["M9", 515.539, 67.940], ["M9", 509.289, 55.940], ["M9", 509.289, 59.940], ["M9", 509.289, 63.940], ["M9", 509.289, 67.940], ["M9", 521.789, 155.940], ["M9", 521.789, 159.940], ["M9", 521.789, 163.940], ["M9", 521.789, 167.940], ["M9", 515.539, 155.940], ["M9", 515.539, 159.940], ["M9", 515.539, 163.940], ["M9", 515.539, 167.940], ["M9", 509.289, 155.940], ["M9", 509.289, 159.940], ["M9", 509.289, 163.940], ["M9", 509.289, 167.940], ["M9", 571.789, 5.940], ["M9", 571.789, 9.940], ["M9", 571.789, 13.940], ["M9", 571.789, 17.940], ["M9", 565.539, 5.940], ["M9", 565.539, 9.940], ["M9", 565.539, 13.940], ["M9", 565.539, 17.940], ["M9", 559.289, 5.940], ["M9", 559.289, 9.940], ["M9", 559.289, 13.940], ["M9", 559.289, 17.940], ["M9", 571.789, 105.940], ["M9", 571.789, 109.940], ["M9", 571.789, 113.940], ["M9", 571.789, 117.940], ["M9", 565.539, 105.940], ["M9", 565.539, 109.940], ["M9", 565.539, 113.940], ["M9", 565.539, 117.940], ["M9", 559.289, 105.940], ["M9", 559.289, 109.940], ["M9", 559.289, 113.940], ["M9", 559.289, 117.940], ["M9", 621.789, 55.940], ["M9", 621.789, 59.940], ["M9", 621.789, 63.940], ["M9", 621.789, 67.940], ["M9", 615.539, 55.940], ["M9", 615.539, 59.940], ["M9", 615.539, 63.940], ["M9", 615.539, 67.940], ["M9", 609.289, 55.940], ["M9", 609.289, 59.940], ["M9", 609.289, 63.940], ["M9", 609.289, 67.940], ["M9", 621.789, 155.940], ["M9", 621.789, 159.940], ["M9", 621.789, 163.940], ["M9", 621.789, 167.940], ["M9", 615.539, 155.940], ["M9", 615.539, 159.940], ["M9", 615.539, 163.940], ["M9", 615.539, 167.940], ["M9", 609.289, 155.940], ["M9", 609.289, 159.940], ["M9", 609.289, 163.940], ["M9", 609.289, 167.940], ["M9", 671.789, 5.940], ["M9", 671.789, 9.940], ["M9", 671.789, 13.940], ["M9", 671.789, 17.940], ["M9", 665.539, 5.940], ["M9", 665.539, 9.940], ["M9", 665.539, 13.940], ["M9", 665.539, 17.940], ["M9", 659.289, 5.940], ["M9", 659.289, 9.940], ["M9", 659.289, 13.940], ["M9", 659.289, 17.940], ["M9", 671.789, 105.940], ["M9", 671.789, 109.940], ["M9", 671.789, 113.940], ["M9", 671.789, 117.940], ["M9", 665.539, 105.940], ["M9", 665.539, 109.940], ["M9", 665.539, 113.940], ["M9", 665.539, 117.940], ["M9", 659.289, 105.940], ["M9", 659.289, 109.940], ["M9", 659.289, 113.940], ["M9", 659.289, 117.940], ["M9", 721.789, 55.940], ["M9", 721.789, 59.940], ["M9", 721.789, 63.940], ["M9", 721.789, 67.940], ["M9", 715.539, 55.940], ["M9", 715.539, 59.940], ["M9", 715.539, 63.940], ["M9", 715.539, 67.940], ["M9", 709.289, 55.940], ["M9", 709.289, 59.940], ["M9", 709.289, 63.940], ["M9", 709.289, 67.940], ["M9", 721.789, 155.940], ["M9", 721.789, 159.940], ["M9", 721.789, 163.940], ["M9", 721.789, 167.940], ["M9", 715.539, 155.940], ["M9", 715.539, 159.940], ["M9", 715.539, 163.940], ["M9", 715.539, 167.940], ["M9", 709.289, 155.940], ["M9", 709.289, 159.940], ["M9", 709.289, 163.940], ["M9", 709.289, 167.940], ["M9", 771.789, 5.940], ["M9", 771.789, 9.940], ["M9", 771.789, 13.940], ["M9", 771.789, 17.940], ["M9", 765.539, 5.940], ["M9", 765.539, 9.940], ["M9", 765.539, 13.940], ["M9", 765.539, 17.940], ["M9", 759.289, 5.940], ["M9", 759.289, 9.940], ["M9", 759.289, 13.940], ["M9", 759.289, 17.940], ["M9", 771.789, 105.940], ["M9", 771.789, 109.940], ["M9", 771.789, 113.940], ["M9", 771.789, 117.940], ["M9", 765.539, 105.940], ["M9", 765.539, 109.940], ["M9", 765.539, 113.940], ["M9", 765.539, 117.940], ["M9", 759.289, 105.940], ["M9", 759.289, 109.940], ["M9", 759.289, 113.940], ["M9", 759.289, 117.940], ["M9", 821.789, 55.940], ["M9", 821.789, 59.940], ["M9", 821.789, 63.940], ["M9", 821.789, 67.940], ["M9", 815.539, 55.940], ["M9", 815.539, 59.940], ["M9", 815.539, 63.940], ["M9", 815.539, 67.940], ["M9", 809.289, 55.940], ["M9", 809.289, 59.940], ["M9", 809.289, 63.940], ["M9", 809.289, 67.940], ["M9", 821.789, 155.940], ["M9", 821.789, 159.940], ["M9", 821.789, 163.940], ["M9", 821.789, 167.940], ["M9", 815.539, 155.940], ["M9", 815.539, 159.940], ["M9", 815.539, 163.940], ["M9", 815.539, 167.940], ["M9", 809.289, 155.940], ["M9", 809.289, 159.940], ["M9", 809.289, 163.940], ["M9", 809.289, 167.940], ["M9", 871.789, 5.940], ["M9", 871.789, 9.940], ["M9", 871.789, 13.940], ["M9", 871.789, 17.940], ["M9", 865.539, 5.940], ["M9", 865.539, 9.940], ["M9", 865.539, 13.940], ["M9", 865.539, 17.940], ["M9", 859.289, 5.940], ["M9", 859.289, 9.940], ["M9", 859.289, 13.940], ["M9", 859.289, 17.940], ["M9", 871.789, 105.940], ["M9", 871.789, 109.940], ["M9", 871.789, 113.940], ["M9", 871.789, 117.940], ["M9", 865.539, 105.940], ["M9", 865.539, 109.940], ["M9", 865.539, 113.940], ["M9", 865.539, 117.940], ["M9", 859.289, 105.940], ["M9", 859.289, 109.940], ["M9", 859.289, 113.940], ["M9", 859.289, 117.940], ["M9", 921.789, 55.940], ["M9", 921.789, 59.940], ["M9", 921.789, 63.940], ["M9", 921.789, 67.940], ["M9", 915.539, 55.940], ["M9", 915.539, 59.940], ["M9", 915.539, 63.940], ["M9", 915.539, 67.940], ["M9", 909.289, 55.940], ["M9", 909.289, 59.940], ["M9", 909.289, 63.940], ["M9", 909.289, 67.940], ["M9", 921.789, 155.940], ["M9", 921.789, 159.940], ["M9", 921.789, 163.940], ["M9", 921.789, 167.940], ["M9", 915.539, 155.940], ["M9", 915.539, 159.940], ["M9", 915.539, 163.940], ["M9", 915.539, 167.940], ["M9", 909.289, 155.940], ["M9", 909.289, 159.940], ["M9", 909.289, 163.940], ["M9", 909.289, 167.940], ["M9", 971.789, 5.940], ["M9", 971.789, 9.940], ["M9", 971.789, 13.940], ["M9", 971.789, 17.940], ["M9", 965.539, 5.940], ["M9", 965.539, 9.940], ["M9", 965.539, 13.940], ["M9", 965.539, 17.940], ["M9", 959.289, 5.940], ["M9", 959.289, 9.940], ["M9", 959.289, 13.940], ["M9", 959.289, 17.940], ["M9", 971.789, 105.940], ["M9", 971.789, 109.940], ["M9", 971.789, 113.940], ["M9", 971.789, 117.940], ["M9", 965.539, 105.940], ["M9", 965.539, 109.940], ["M9", 965.539, 113.940], ["M9", 965.539, 117.940], ["M9", 959.289, 105.940], ["M9", 959.289, 109.940], ["M9", 959.289, 113.940], ["M9", 959.289, 117.940]]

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
