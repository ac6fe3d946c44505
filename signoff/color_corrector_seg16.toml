include = ["signoff/color_corrector_seg16.limits.toml", "signoff/color_corrector_seg16.landings.toml"]
design = "designs/color_corrector_seg16.json"
patience = 3

[files]
synth = "build/seg16/synth/synth.v"
def = "build/seg16/flow/final.def"
gds = "build/seg16/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_seg16.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_seg16.sdc"]

# LATTICE MACRO
[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-flop reset synchronizer of its own domain"

# HANDSHAKES AND STATUS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_commit_ring.request", "u_core.u_commit_ring.promote", "u_core.u_commit_ring.cancel", "u_core.u_commit_core.acknowledge",
  "u_core.u_loader_ring.request", "u_core.u_loader_core.acknowledge", "u_core.u_loader_core.lattice_enabled", "u_core.u_rst_core.released",
  "u_core.core_ready", "u_core.ready_request", "u_core.ready_acknowledge"]
reason = "commit and lattice loader handshakes, the core readiness handshake, and the core status bits read by the ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_shadow.*", "u_core.u_loader_ring.*", "u_core.u_loader_core.*", "u_core.u_commit_ring.request_at_once", "u_core.u_commit_core.result_aborted"]
reason = "shadow registers, lattice words, the at-once flag and the commit result stay unchanged from the request until the acknowledge returns, so the other side loads them only after the synchronized request or acknowledge"
