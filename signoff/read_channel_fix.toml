# Channel partition, release 1.4 functional fix on the routed partition of run ch-011

include = ["signoff/read_channel.limits.toml", "signoff/read_channel_fix.frozen.toml"]
design = "designs/read_channel_fix.json"

[files]
synth = "build/fix/channel/synth/read_channel.v"
def = "build/fix/channel/orfs/results/asap7/read_channel/fix/6_final.def"
gds = "build/fix/channel/orfs/results/asap7/read_channel/fix/6_final.gds"

# The fix's own targets: no start cell moves, and setup and hold keep the margins to which the
# change's repair works (10 ps and 8 ps)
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
sdc = ["constraints/read_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/read_channel.shift.sdc"]

# Port budgets, derived from the top's in the partition's floorplan document

[[timing.port]]
name = "*"
input_ns = [0.04, 0.25]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["dqa_valid", "dqa_data", "dqb_valid", "dqb_data", "edc_valid", "edc_crc"]
modes = ["func"]
input_ns = [0.04, 0.35]

[[timing.port]]
name = ["core_reset", "grant_valid", "grant_queue", "grant_position", "grant_entry", "flush_request",
        "status_clear", "cfg_check_enable", "cfg_flush_quiet"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["sector_credit"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Clock-domain crossings of each elastic buffer

[[crossing]]
scheme = "reset"
from = ["dqa_rst_n", "dqb_rst_n", "edc_rst_n"]
reason = "PHY resets are asynchronous pins, synchronized in their own writer"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_*.write_code"]
gated_by = ["reader_reset"]
reason = "Gray write pointer into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_*.read_code"]
gated_by = ["u_buffer_*.u_core_reset_sync.stage2"]
reason = "Gray read pointer back to the writer"

[[crossing]]
scheme = "synchroniser"
from = ["reset"]
reason = "core reset into each writer"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_*.overflow_flag", "u_buffer_*.reset_status"]
gated_by = ["reset"]
reason = "overflow flag and writer reset status into the core, level signals"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_*.overflow_ack"]
gated_by = ["u_buffer_*.u_reset_sync.stage2", "u_buffer_*.u_core_reset_sync.stage2"]
reason = "overflow acknowledge back to the writer, four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_buffer_*.g_entry*.word"]
reason = "buffer words are read only under the synchronized write pointer, after they have settled"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after the first placement"

# Register files of the top, which its bench needs around the partition

[[macro]]
name = "fakeregfile_64x64"
model = ["build/fix/src/tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/fix/src/tb/models/fakeregfile_128x64.v"]

# Coverage exclusions

[[coverage.exclude]]
module = "deskew"
text = ["quiet_cycles != 9'h1ff"]
reason = "the flush ends in the cycle in which the quiet count reaches its target, 271 at most, so the count never reaches 511, where it would stop"
