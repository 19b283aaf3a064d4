include = "signoff/fde.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/fde_synth.v"
def = "build/flow/eco/fde_final.def"
gds = "build/flow/eco/fde_final.gds"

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

# Power on the six-channel workload at 882 ps. Release 1.1 took 99.35 mW (record r16).
[[goal]]
figure = "power_mw"
max = 84.0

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

# Hand-off views as committed for the receiver top, against the ones that make views just built
[[rebuilt]]
committed = "views/fde.lef"
built = "build/handoff/fde.lef"

[[rebuilt]]
committed = "views/fde_stub.v"
built = "build/handoff/fde_stub.v"

[[rebuilt]]
committed = "views/fde_slow.lib"
built = "build/handoff/fde_slow.lib"

[[rebuilt]]
committed = "views/fde_fast.lib"
built = "build/handoff/fde_fast.lib"

[[rebuilt]]
committed = "views/fde_shift_slow.lib"
built = "build/handoff/fde_shift_slow.lib"

[[rebuilt]]
committed = "views/fde_shift_fast.lib"
built = "build/handoff/fde_shift_fast.lib"

# Planted faults and the one bench case that catches each
[[fault]]
name = "latency"
patch = "tests/faults/latency.patch"
command = "tests/faults/run.sh latency"
says = "first symbol 96001 cycles after its first beat"
release = true

[[fault]]
name = "gap"
patch = "tests/faults/gap.patch"
command = "tests/faults/run.sh gap"
says = "sym_valid fell after"
release = true

[[fault]]
name = "request"
patch = "tests/faults/request.patch"
command = "tests/faults/run.sh request"
says = "Assertion failed in fde_tb.dut.u_xform:"
release = true

[[fault]]
name = "gate"
patch = "tests/faults/gate.patch"
command = "tests/faults/run.sh gate"
says = "Assertion failed in fde_tb.dut.output_gate_check"
release = true

[[fault]]
name = "tail"
patch = "tests/faults/tail.patch"
command = "tests/faults/run.sh tail"
says = "Assertion failed in fde_tb.dut.u_seq.xform_request_rest"
release = true

[[fault]]
name = "settings"
patch = "tests/faults/settings.patch"
command = "tests/faults/run.sh settings"
says = "Assertion failed in fde_tb.dut.u_xform.kernel_settings_check"
release = true

[[fault]]
name = "bench_floor_upper"
patch = "tests/faults/bench_floor_upper.patch"
command = "tests/faults/run.sh bench_floor_upper"
says = "frame 3 symbol"
release = true

[[fault]]
name = "bench_floor_lower"
patch = "tests/faults/bench_floor_lower.patch"
command = "tests/faults/run.sh bench_floor_lower"
says = "frame 3 symbol"
release = true

[[fault]]
name = "mmse_gate_early"
patch = "tests/faults/mmse_gate_early.patch"
command = "tests/faults/run.sh mmse_gate_early"
says = "present.mmse_gate_occupancy"
release = true

[[fault]]
name = "mmse_gate_result"
patch = "tests/faults/mmse_gate_result.patch"
command = "tests/faults/run.sh mmse_gate_result"
says = "frame 0 symbol 0:"
release = true

[[fault]]
name = "mmse_gate_late"
patch = "tests/faults/mmse_gate_late.patch"
command = "tests/faults/run.sh mmse_gate_late"
says = "frame 0 symbol 0:"
release = true

[[fault]]
name = "macro_gate_open"
patch = "tests/faults/macro_gate_open.patch"
command = "tests/faults/run.sh macro_gate_open"
says = "macro_gate_edges: macro clock edge 1, request 0"
release = true

[[fault]]
name = "macro_gate_write"
patch = "tests/faults/macro_gate_write.patch"
command = "tests/faults/run.sh macro_gate_write"
says = "macro clock edge 0, request 1"
release = true

[[fault]]
name = "macro_gate_reset"
patch = "tests/faults/macro_gate_reset.patch"
command = "tests/faults/run.sh macro_gate_reset"
says = "macro clock edge 0, request 1"
release = true

[[fault]]
name = "xform_positive"
patch = "tests/faults/xform_positive.patch"
command = "tests/faults/run.sh xform_positive"
says = "no output at +131071"
release = true

[[fault]]
name = "xform_negative"
patch = "tests/faults/xform_negative.patch"
command = "tests/faults/run.sh xform_negative"
says = "no output at -131072"
release = true

[[fault]]
name = "xform_floor_upper"
patch = "tests/faults/xform_floor_upper.patch"
command = "tests/faults/run.sh xform_floor_upper"
says = "cleared, the model keeps it"
release = true

[[fault]]
name = "xform_floor_lower"
patch = "tests/faults/xform_floor_lower.patch"
command = "tests/faults/run.sh xform_floor_lower"
says = "kept, the model clears it"
release = true

[[fault]]
name = "xform_floor_mask"
patch = "tests/faults/xform_floor_mask.patch"
command = "tests/faults/run.sh xform_floor_mask"
says = "ifft_window_floor3 tap"
release = true
