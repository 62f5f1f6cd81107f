include = "signoff/sfa.limits.toml"
design = "build/metal/src/design.json"
patience = 3

# a metal-only change of the ECO revision: every cell and fill in its place,
# the clock tree, ports and outline as they were, and M8, M9, V7 and V8
# untouched; the spares it uses were placed, tied and clocked in the base
[frozen]
start = "build/sfa_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]

[files]
synth = "build/sfa_metal_eq/synth/sfa.v"
def = "build/sfa_metal/6_final.def"
gds = "build/sfa_metal/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfa_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, so the two low bits select nothing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage", "u_core_reset_in_apb.stage"]
modes = ["func"]
reason = "the core reset port, asserted and released through two flops in the core domain and two in the APB domain"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage", "u_apb_reset_in_core.stage"]
modes = ["func"]
reason = "the APB reset port, asserted and released through two flops in the APB domain and two in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_cdc.src_request", "u_settings_cdc.dst_ack", "u_status_cdc.src_request", "u_status_cdc.dst_ack", "u_twiddle_cdc.src_request", "u_twiddle_cdc.dst_ack"]
reason = "four-phase request and acknowledge of the settings, status and twiddle handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_settings_cdc.src_payload", "u_status_cdc.src_payload", "u_twiddle_cdc.src_payload"]
to = ["u_settings_cdc.dst_data", "u_status_cdc.dst_data", "u_twiddle_cdc.dst_data"]
reason = "the payload is held from request to acknowledge and taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_twiddle_cdc.dst_response"]
to = ["u_twiddle_cdc.src_resp"]
reason = "the accept bit is held from the acknowledge until the request falls and taken when the synchronized acknowledge rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_metric.saturated"]
to = ["u_saturated_sync.stage"]
reason = "the clamp flag, set by a clamp and cleared by the core reset or a STATUS clear, into STATUS through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.clear_request_n"]
to = ["u_clear_sync.stage_n"]
reason = "the one-cycle clear request of a STATUS write, into the core domain through a two-flop synchronizer whose rising edge clears the flag once"
