# Release 1.1: the tap floor as a functional ECO on the final 1.0 layout. The design is the
# patched copy of the RTL and bench that make eco1-src builds, and files.synth is its synthesis.
include = "signoff/fde.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco1/synth/fde_synth.v"
def = "build/eco1/flow/fde_final.def"
gds = "build/eco1/flow/fde_final.gds"

# The ECO adds cells in free sites and routes their nets; no cell of 1.0 moves or goes.
[frozen]
start = "build/flow/eco/fde_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the signed-off 1.0 layout keeps its pins, outline and placement"

# The change adds 80 flops (FLOOR, its copy for each frame, the two lanes' masks and the keep
# registers of the write data), about 600 gates, a port buffer and what the repair needs.
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

[power]
mode = "func"
workload = "test=workload"

# Drivers and loads of the ports, from the floorplan's neighbours
[[timing.port]]
name = ["fr_ready"]
load_ff = 4

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Clock-domain crossings inside the AHB bridge, and the two resets
[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "the fabric reset is asserted asynchronously and released through its fde_rstsync chain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the core reset is synchronized at both edges by a two-flop fde_sync, and the core reset and the port gating are registered from its output"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.fabric_up", "u_bridge.core_down_seen", "u_bridge.acknowledge", "u_bridge.core_up", "u_bridge.fabric_down_seen"]
reason = "four-phase request and acknowledge and each side's reset state, each through a two-flop fde_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.hold_error", "u_bridge.hold_rdata"]
reason = "holding registers, written only while request and synchronized acknowledge are both low and read only after the synchronized handshake"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave tells a transfer from IDLE and BUSY by htrans[1] alone and serves SEQ like NONSEQ, as every access is a single word"
