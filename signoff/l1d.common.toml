# Kit, macros, modes, scan and crossings of the L1 data cache

# Seven-layer stack, written at build time from the installed kit
[platform]
lef = ["build/kit/tech.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# Macros with own models and power-free Liberty copies
[[macro]]
name = "fakeram_256x128"
lib = "build/kit/fakeram_256x128.lib"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/kit/fakeregfile_64x64.lib"
model = ["macros/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_shift.sdc"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_q"]
reason = "the core reset is asserted asynchronously and released through a three-stage synchronizer in core_clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage_q"]
reason = "the APB reset is asserted asynchronously and released through a three-stage synchronizer in apb_clk"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.stage_q[2]", "u_core_reset_sync.stage_q[2]"]
reason = "each domain's synchronized reset passes a three-stage synchronizer into the other domain, so that a reset of either domain clears both halves of every handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge_q", "u_apb_regs.no_allocate_q", "u_apb_regs.request_q"]
reason = "the four-phase handshake levels and the allocation bit are single bits, each behind a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_q"]
to = ["u_apb_regs.prdata_q"]
reason = "the status snapshot is held in core_clk from before the acknowledge level rises until the request falls, and apb_clk loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write_q", "u_apb_regs.request_field_q"]
to = ["u_apb_regs.capture_write_q", "u_apb_regs.capture_field_q"]
reason = "the request word is held in apb_clk from before the request level rises until the acknowledge returns, and core_clk captures it only after the synchronized request"
