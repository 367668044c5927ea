include = "signoff/maritsa_vaf.limits.toml"
name = "maritsa_vaf_1_2"
design = "build/eco/src/design.json"
# The port audit of one mode ran past 60 minutes (the default three times the
# tools' time-outs) in the third whole run; it needs about 110 minutes here.
patience = 8

# Release 1.2: release 1.1 with the patches of eco/series. The design and the
# constraints are the patched copy that make eco-src writes, and the layout is
# the base's flow run on it (make final-1.2).
[vars]
flow = "build/eco/flow"

[files]
synth = "build/eco/synth/maritsa_vaf.v"
def = "$flow/final/maritsa_vaf.def"
gds = "$flow/final/maritsa_vaf.gds"

# Macros: kit views, the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Modes, func first
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco/src/constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/eco/src/constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["build/eco/src/constraints/tap.sdc"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Release 1.2 keeps release 1.0's timing margins (setup at SS +33.2 ps in capture and +39.2 ps
# in func, hold at FF +7.6 ps) and release 1.1's clock tree (mean clk arrival at SS 302.7 ps,
# clock power 5.368 mW)
[[goal]]
figure = "setup_slack_ns"
min = 0.0332

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0392

[[goal]]
figure = "hold_slack_ns"
min = 0.0076

[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
max = 0.3027

[[goal]]
figure = "clock_power_mw"
max = 5.368

# Power window: the workload's peak phase
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# Feed points: the bumps on M9, as flow/pdn.tcl writes them to build/flow/floorplan/power_sources.toml;
# copy them again after the outline or the M9 straps change
sources.VDD = [
  ["M9", 40.116, 83.160],
  ["M9", 34.036, 83.160],
  ["M9", 27.956, 83.160],
  ["M9", 88.756, 33.160],
  ["M9", 82.676, 33.160],
  ["M9", 76.596, 33.160],
  ["M9", 88.756, 133.160],
  ["M9", 82.676, 133.160],
  ["M9", 76.596, 133.160],
  ["M9", 137.396, 83.160],
  ["M9", 131.316, 83.160],
  ["M9", 192.116, 33.160],
  ["M9", 186.036, 33.160],
  ["M9", 179.956, 33.160],
  ["M9", 192.116, 133.160],
  ["M9", 186.036, 133.160],
  ["M9", 179.956, 133.160],
  ["M9", 240.756, 83.160],
  ["M9", 234.676, 83.160],
  ["M9", 228.596, 83.160],
]
sources.VSS = [
  ["M9", 37.076, 33.160],
  ["M9", 30.996, 33.160],
  ["M9", 37.076, 133.160],
  ["M9", 30.996, 133.160],
  ["M9", 91.796, 83.160],
  ["M9", 85.716, 83.160],
  ["M9", 79.636, 83.160],
  ["M9", 140.436, 33.160],
  ["M9", 134.356, 33.160],
  ["M9", 128.276, 33.160],
  ["M9", 140.436, 133.160],
  ["M9", 134.356, 133.160],
  ["M9", 128.276, 133.160],
  ["M9", 189.076, 83.160],
  ["M9", 182.996, 83.160],
  ["M9", 176.916, 83.160],
  ["M9", 237.716, 33.160],
  ["M9", 231.636, 33.160],
  ["M9", 237.716, 133.160],
  ["M9", 231.636, 133.160],
]

# Port environment and budgets of the constraints

[[timing.port]]
name = "l2_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The interface budgets hold in the test modes too
[[timing.port]]
name = "req_*"
modes = ["shift", "capture", "mbist", "tap"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ret_*"
modes = ["shift", "capture", "mbist", "tap"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "l2_*"
modes = ["shift", "capture", "mbist", "tap"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_*"
modes = ["shift", "capture", "mbist", "tap"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# TAP: a fifth of the TCK period (4 ns of 20 ns, and 2 ns of the 10 ns shift clock)
[[timing.port]]
name = "tdi"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tms"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdo"
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tdi"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "tms"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "tdo"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Scan pins and the core reset: a fifth of the clk period (2 ns in shift, 0.2 ns elsewhere)
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 0.2]

# APB reset: a fifth of the pclk period (2 ns in shift, 1 ns in capture)
[[timing.port]]
name = "presetn"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]

# Latches that the design needs
[[allow]]
what = "latch"
names = ["scan_lockup_*", "u_wrapper.u_lockup.u_latch"]
reason = "lockup latches where a scan chain or the wrapper register passes from the core tree to the APB tree"

# Clock-domain crossings (first listed from the first whole run's drafts)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.core_ack", "u_apb_slave.core_req", "u_tap.mbist_start"]
reason = "APB handshake levels and the MBIST start level, each a single bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.run_or_done", "u_mbist.mbist_done"]
reason = "MBIST status coded as run_or_done (running or done) and done, each through a two-flop synchronizer. Every change of the code moves one bit, at least two clk cycles after the previous one, so a capture reads either the old or the new status, and the TAP decodes running and done after the synchronizers."

[[crossing]]
scheme = "synchroniser"
from = ["u_bank_array.g_bank[*].u_bank.fail", "u_lookup_queue.g_half[*].u_queue_ram.fail", "u_tag_pipe.g_way[*].u_tag_ram.fail"]
reason = "MBIST fail flags, each through a two-flop synchronizer. They are final three clk cycles before done rises and clear at least two cycles after done falls, so a capture that reads done also reads the final flags."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_first", "u_core_reset.sync_second", "u_apb_slave.u_alive_sync.sync_first"]
reason = "core reset pin into its synchronizer, and into the APB side's core-in-reset flag"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.sync_first", "u_apb_reset.sync_second"]
reason = "APB reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_switch.tck_active", "u_core_reset.hold_second", "u_core_switch.tck_active"]
reason = "distributed core reset and the switches' TCK-side state, reaching synchronizers only"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.stage_stride", "u_apb_slave.stage_offset", "u_apb_slave.stage_format", "u_apb_slave.stage_enable", "u_apb_slave.stage_base", "u_apb_slave.stage_prefetch_off"]
to = ["u_desc_table.g_desc[*].stride", "u_desc_table.g_desc[*].offset", "u_desc_table.g_desc[*].format", "u_desc_table.g_desc[*].enable", "u_desc_table.g_desc[*].base", "u_desc_table.g_desc[*].prefetch_off"]
reason = "staging registers held stable during a commit; the descriptor loads on commit_valid, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_word", "u_apb_slave.request_wdata"]
to = ["u_apb_slave.op_write", "u_apb_slave.op_word", "u_apb_slave.op_wdata"]
reason = "request fields held by the APB side until the acknowledge; the core side copies them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.core_rdata"]
to = ["u_apb_slave.apb_prdata"]
reason = "read data held by the core side until the request falls; the APB side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP reset, asynchronous as IEEE 1149.1 defines it: it clears the TAP, the wrapper instruction and the TCK side of both clock switches directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_switch.func_enable", "u_core_switch.func_enable", "u_wrapper.tck_select"]
gated_by = ["u_wrapper.tck_select", "u_core_switch.tck_active", "u_apb_switch.tck_active"]
reason = "the glitch-free clock switch: each side takes the other's enable and the select through two flops of its own clock; the select and the TCK side's state form that side's enable, as in any glitch-free clock mux"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "presetn"]
reason = "with test_mode high the reset pins act as the distributed resets directly, and the tester holds them inactive through capture"

# Hand-off views of release 1.2: the committed abstract and timing models against
# those that make eco-handoff-views builds from its layout
[[rebuilt]]
committed = "views/1.2/*.lef"
built = "build/eco/handoff/*.lef"

[[rebuilt]]
committed = "views/1.2/*.lib"
built = "build/eco/handoff/*.lib"
