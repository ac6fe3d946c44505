include = ["signoff/color_corrector.limits.toml", "signoff/color_corrector.landings.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
from = ["u_commit_ring.request", "u_commit_ring.promote", "u_commit_ring.cancel", "u_commit_core.acknowledge",
  "u_loader_ring.request", "u_loader_core.acknowledge", "u_loader_core.lattice_enabled", "u_rst_core.released",
  "core_ready", "ready_request", "ready_acknowledge"]
reason = "commit and lattice loader handshakes, the core readiness handshake, and the core status bits read by the ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_shadow.*", "u_loader_ring.*", "u_loader_core.*", "u_commit_ring.request_at_once", "u_commit_core.result_aborted"]
reason = "shadow registers, lattice words, the at-once flag and the commit result stay unchanged from the request until the acknowledge returns, so the other side loads them only after the synchronized request or acknowledge"
