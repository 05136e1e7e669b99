# Forktail top level, release 1.4 functional fix on release 1.3's routed top

include = ["signoff/forktail.limits.toml", "signoff/forktail_fix.frozen.toml"]
design = "designs/forktail_fix.json"

# The flat layout holds four partitions beside the top's own 50,000 cells
patience = 2

[vars]
channel_views = "build/fix/channel/views"
top_views = "build/top/views"
fix_build = "build/fix"

[files]
synth = "$fix_build/top/synth/forktail.v"
def = "$fix_build/top/orfs/results/asap7/forktail/fix/6_final.def"
gds = "$fix_build/top/orfs/results/asap7/forktail/fix/6_final.gds"

# The fix's own targets: release 1.3's power and drop goals, setup and hold kept at the margins
# to which the change's repair works (10 ps and 8 ps), and no start cell moved
[[goal]]
figure = "power_mw"
max = 148.2
[[goal]]
figure = "ir_drop_pct"
max = 1.40
[[goal]]
figure = "setup_slack_ns"
min = 0.010
[[goal]]
figure = "hold_slack_ns"
min = 0.008
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_added"
[[goal]]
figure = "cells_removed"
[[goal]]
figure = "cells_resized"
[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/forktail.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/forktail.shift.sdc"]

# Register files. The build writes a copy of each Liberty view without its power groups
# under build/, so that macro_mw alone sets their power (the kit's view adds 5.5 mW).
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$top_views/fakeregfile_64x64.lib"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$top_views/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.v"]

# Channel partition, hardened and placed four times
[[macro]]
name = "read_channel"
lef = "$channel_views/read_channel.lef"
gds = "$fix_build/channel/orfs/results/asap7/read_channel/fix/6_final.gds"
report = "build/signoff/read_channel_fix/report.json"
lib = { slow = "$channel_views/read_channel_slow.lib", typical = "$channel_views/read_channel_typical.lib", fast = "$channel_views/read_channel_fast.lib" }

# Each rail is fed at points 40 um apart along every other M9 strap, 20 um apart across, standing
# for the vias from the GPU's grid. Straps over the notch start at y = 42 um.
[power]
sources.VDD = [
    ["M9", 6.08, 21.4], ["M9", 6.08, 61.4], ["M9", 6.08, 101.4], ["M9", 26.08, 21.4],
    ["M9", 26.08, 61.4], ["M9", 26.08, 101.4], ["M9", 46.08, 21.4], ["M9", 46.08, 61.4],
    ["M9", 46.08, 101.4], ["M9", 66.08, 21.4], ["M9", 66.08, 61.4], ["M9", 66.08, 101.4],
    ["M9", 86.08, 21.4], ["M9", 86.08, 61.4], ["M9", 86.08, 101.4], ["M9", 106.08, 21.4],
    ["M9", 106.08, 61.4], ["M9", 106.08, 101.4], ["M9", 126.08, 21.4], ["M9", 126.08, 61.4],
    ["M9", 126.08, 101.4], ["M9", 146.08, 21.4], ["M9", 146.08, 61.4], ["M9", 146.08, 101.4],
    ["M9", 166.08, 21.4], ["M9", 166.08, 61.4], ["M9", 166.08, 101.4], ["M9", 186.08, 21.4],
    ["M9", 186.08, 61.4], ["M9", 186.08, 101.4], ["M9", 206.08, 21.4], ["M9", 206.08, 61.4],
    ["M9", 206.08, 101.4], ["M9", 226.08, 21.4], ["M9", 226.08, 61.4], ["M9", 226.08, 101.4],
    ["M9", 246.08, 21.4], ["M9", 246.08, 61.4], ["M9", 246.08, 101.4], ["M9", 266.08, 21.4],
    ["M9", 266.08, 61.4], ["M9", 266.08, 101.4], ["M9", 286.08, 21.4], ["M9", 286.08, 61.4],
    ["M9", 286.08, 101.4], ["M9", 306.08, 21.4], ["M9", 306.08, 61.4], ["M9", 306.08, 101.4],
    ["M9", 326.08, 21.4], ["M9", 326.08, 61.4], ["M9", 326.08, 101.4], ["M9", 346.08, 61.4],
    ["M9", 346.08, 101.4], ["M9", 366.08, 61.4], ["M9", 366.08, 101.4], ["M9", 386.08, 61.4],
    ["M9", 386.08, 101.4], ["M9", 406.08, 61.4], ["M9", 406.08, 101.4], ["M9", 426.08, 61.4],
    ["M9", 426.08, 101.4], ["M9", 446.08, 61.4], ["M9", 446.08, 101.4],
]
sources.VSS = [
    ["M9", 3.08, 21.4], ["M9", 3.08, 61.4], ["M9", 3.08, 101.4], ["M9", 23.08, 21.4],
    ["M9", 23.08, 61.4], ["M9", 23.08, 101.4], ["M9", 43.08, 21.4], ["M9", 43.08, 61.4],
    ["M9", 43.08, 101.4], ["M9", 63.08, 21.4], ["M9", 63.08, 61.4], ["M9", 63.08, 101.4],
    ["M9", 83.08, 21.4], ["M9", 83.08, 61.4], ["M9", 83.08, 101.4], ["M9", 103.08, 21.4],
    ["M9", 103.08, 61.4], ["M9", 103.08, 101.4], ["M9", 123.08, 21.4], ["M9", 123.08, 61.4],
    ["M9", 123.08, 101.4], ["M9", 143.08, 21.4], ["M9", 143.08, 61.4], ["M9", 143.08, 101.4],
    ["M9", 163.08, 21.4], ["M9", 163.08, 61.4], ["M9", 163.08, 101.4], ["M9", 183.08, 21.4],
    ["M9", 183.08, 61.4], ["M9", 183.08, 101.4], ["M9", 203.08, 21.4], ["M9", 203.08, 61.4],
    ["M9", 203.08, 101.4], ["M9", 223.08, 21.4], ["M9", 223.08, 61.4], ["M9", 223.08, 101.4],
    ["M9", 243.08, 21.4], ["M9", 243.08, 61.4], ["M9", 243.08, 101.4], ["M9", 263.08, 21.4],
    ["M9", 263.08, 61.4], ["M9", 263.08, 101.4], ["M9", 283.08, 21.4], ["M9", 283.08, 61.4],
    ["M9", 283.08, 101.4], ["M9", 303.08, 21.4], ["M9", 303.08, 61.4], ["M9", 303.08, 101.4],
    ["M9", 323.08, 21.4], ["M9", 323.08, 61.4], ["M9", 323.08, 101.4], ["M9", 343.08, 61.4],
    ["M9", 343.08, 101.4], ["M9", 363.08, 61.4], ["M9", 363.08, 101.4], ["M9", 383.08, 61.4],
    ["M9", 383.08, 101.4], ["M9", 403.08, 61.4], ["M9", 403.08, 101.4], ["M9", 423.08, 61.4],
    ["M9", 423.08, 101.4], ["M9", 443.08, 61.4], ["M9", 443.08, 101.4],
]

# Crossings into the top
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "synchronized once by reset_sync, then distributed through equal register stages"

[[crossing]]
scheme = "other"
from = ["ch*_dqa_rst_n", "ch*_dqb_rst_n", "ch*_edc_rst_n"]
reason = "go straight to the channel partition, which synchronizes each in its own PHY domain and in core"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan data, read only in shift mode; scan_en holds every scan flop on its functional input here"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "changes only while every reset is asserted"

# Scan chains are stitched after the first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL ties scan_out low"

# Coverage exclusions

[[coverage.exclude]]
module = "deskew"
text = ["quiet_cycles != 9'h1ff"]
reason = "the flush ends in the cycle in which the quiet count reaches its target, 271 at most, so the count never reaches 511, where it would stop"
