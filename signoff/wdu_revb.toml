include = ["signoff/wdu.limits.toml", "signoff/wdu_revb_feeds.toml"]
name = "wdu_revb"
design = "design.json"

# The final netlist is compared with the synthesis netlist, as in revision A,
# and the frozen logic check holds it to revision A's stitched netlist.
[files]
synth = "build/wdu/synth/wdu.v"
def = "build/wdu_revb/final.def"
gds = "build/wdu_revb/final.gds"

# Revision A's stitched layout holds the frozen scan-inserted netlist and the
# pins that revision A's final layout keeps. Revision A's own repairs later
# rebuilt some cones of logic, so its final layout is no longer the frozen
# netlist and cannot stand as the start for the logic.
[frozen]
start = "build/wdu/3_stitch.def"
keep = ["logic", "ports", "pins", "pin_order"]
except = ["spare_*_flop_*"]
reason = "revision B gives up a strip along the south edge and is placed and routed again from revision A's stitched netlist, so its logic, ports and pins must stay exactly as revision A has them; the spare flip-flops, which the flow adds after global placement with their inputs tied low and their outputs open, are the only added registers"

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
lib = { slow = "build/wdu_revb/views/fakeregfile_128x64.lib", typical = "build/wdu_revb/views/fakeregfile_128x64.lib", fast = "build/wdu_revb/views/fakeregfile_128x64.lib" }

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
