include = ["signoff/wdu_square.limits.toml", "signoff/wdu_square_feeds.toml"]
name = "wdu_square"
design = "design_compact.json"

# The square-slot derivative's own synthesis of the compact derivative's file
# list, swapped, stitched, placed and routed in its square outline with its
# own pins.
[files]
synth = "build/wdu_square/synth/wdu.v"
def = "build/wdu_square/final.def"
gds = "build/wdu_square/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdu_shift.sdc"]

# The kit's view charges 1.345 pJ on each clock edge, about 4.7 mW a macro, and
# states 128.9 uW of leakage, both on top of the specification's 1.5 mW; the
# flow derives this view without internal power and, for the derivatives,
# without leakage, with the same pins and timing (specification, Compact
# derivative).
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]
lib = { slow = "build/wdu_square/views/fakeregfile_128x64.lib", typical = "build/wdu_square/views/fakeregfile_128x64.lib", fast = "build/wdu_square/views/fakeregfile_128x64.lib" }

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

# the square outline in whole row pairs and sites at 49%
[[goal]]
figure = "utilisation_pct"
min = 48.5
max = 49.5
