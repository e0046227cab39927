include = ["signoff/wdu_rf64.limits.toml", "signoff/wdu_rf64_feeds.toml"]
name = "wdu_rf64"
design = "design_rf64.json"

# The 64-word register file derivative: the compact derivative's file list
# with a staging slice of two 64 x 64 macros, synthesized, swapped,
# stitched, placed and routed in revision A's width with revision A's north
# pins, in a taller outline of its own.
[files]
synth = "build/wdu_rf64/synth/wdu.v"
def = "build/wdu_rf64/final.def"
gds = "build/wdu_rf64/final.gds"

# its own constraints, which derate the 64-word macro
[[mode]]
name = "func"
sdc = ["constraints/wdu_rf64_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdu_rf64_shift.sdc"]

# The kit's view charges energy on each clock edge and states leakage, both
# on top of the specification's 1.5 mW; the flow derives this view without
# internal power and without leakage, with the same pins and timing
# (specification, 64-word register file derivative).
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]
lib = { slow = "build/wdu_rf64/views/fakeregfile_64x64.lib", typical = "build/wdu_rf64/views/fakeregfile_64x64.lib", fast = "build/wdu_rf64/views/fakeregfile_64x64.lib" }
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

# the outline in whole row pairs at 49%
[[goal]]
figure = "utilisation_pct"
min = 48.5
max = 49.5
