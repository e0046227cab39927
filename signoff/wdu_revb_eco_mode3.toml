include = ["signoff/wdu.limits.toml", "signoff/wdu_revb_feeds.toml"]
name = "wdu_revb_eco_mode3"
design = "design_mode3.json"

# The late change of width mode 3 on revision B's base layers. The design is
# the changed RTL, which make generates from rtl/ and eco/mode3_rtl.patch, and
# the final netlist is compared with that RTL's own synthesis.
[files]
synth = "build/wdu_mode3/synth/wdu.v"
def = "build/wdu_revb_eco_mode3/final.def"
gds = "build/wdu_revb_eco_mode3/final.gds"

[frozen]
start = "build/wdu_revb/final.def"
keep = ["base_layers", "pins", "outline", "ports", "pin_order", "clock_tree"]
# The metal patch eco/revb/mode3.patch routes its nets on M1 to M4; the
# stage reports no wire changed above V3.
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "the change of width mode 3 is a metal-only change on revision B's routed layout of release 1.2, so every cell keeps its place, fill included, and the wires and vias from V4 up, which the rerouted nets do not reach, stay as they are; the logic changes by design and is held instead to the changed RTL's synthesis by the equivalence check, and no spare flip-flop is used, so the clock tree keeps its sinks"

[[mode]]
name = "func"
sdc = ["constraints/wdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdu_shift.sdc"]

# The kit's view charges 1.345 pJ on each clock edge, about 4.7 mW a macro, on
# top of the specification's 1.5 mW; the flow derives this view without
# internal power, with the same pins and timing.
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]
lib = { slow = "build/wdu_revb_eco_mode3/views/fakeregfile_128x64.lib", typical = "build/wdu_revb_eco_mode3/views/fakeregfile_128x64.lib", fast = "build/wdu_revb_eco_mode3/views/fakeregfile_128x64.lib" }

[power]
workload = "test=workload"
mode = "func"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_q"]
reason = "the core reset pin is asynchronous and enters only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset_sync.stage1_q"]
reason = "the ring reset pin is asynchronous and enters only its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.send_request_q", "u_ring_node.status_acknowledge_q", "u_ring_bridge.threshold_acknowledge_q", "u_ring_bridge.thresholds_stale_q", "u_ring_bridge.status_request_q"]
reason = "request, acknowledge and stale flag of the two four-phase handshakes between the ring and the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.send_word_q"]
to = ["u_ring_bridge.width_mode_q", "u_ring_bridge.occupancy_threshold_q", "u_ring_bridge.divergence_threshold_q"]
reason = "the threshold word is held while the request is high and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.status_waves_q", "u_ring_bridge.status_open_wave_q", "u_ring_bridge.status_staging_empty_q"]
to = ["u_ring_node.status_q"]
reason = "the status word is held while the request is high and captured on the synchronized request"

# the strip is sized for 55% with the same cells and macros
[[goal]]
figure = "utilisation_pct"
min = 54.5
max = 55.5
