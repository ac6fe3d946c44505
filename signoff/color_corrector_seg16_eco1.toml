include = ["signoff/color_corrector_seg16.limits.toml", "signoff/color_corrector_seg16.landings.toml"]
design = "designs/color_corrector_seg16_eco1.json"
patience = 3

[files]
synth = "build/seg16/eco1/synth/synth.v"
def = "build/seg16/eco1/flow/final.def"
gds = "build/seg16/eco1/flow/final.gds"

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
  "u_core.u_loader_ring.request", "u_core.u_loader_core.acknowledge", "u_core.u_loader_core.lattice_enabled", "u_core.u_rst_core.released"]
reason = "commit and lattice loader handshakes, and the core status bits read by the ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_shadow.*", "u_core.u_loader_ring.*", "u_core.u_loader_core.*", "u_core.u_commit_ring.request_at_once", "u_core.u_commit_core.result_aborted"]
reason = "shadow registers, lattice words, the at-once flag and the commit result stay unchanged from the request until the acknowledge returns, so the other side loads them only after the synchronized request or acknowledge"

# REGISTER MATCH
[[retimed]]
registers = ["u_core.u_lane0.u_lut.*", "u_core.u_lane1.u_lut.*"]
reason = "the interpolator's carried lattice enable is a register of each g_carry block, which the RTL also names as enable_carry[k]; the register match pairs enable_carry[6] with no netlist register, so the result registers that it selects show as different, while the equivalence checker proves the routed netlist equal to the RTL"

# CHANGE ECO1
# Metal-only: every cell stays as released, and only the nets that eco/connect.tcl changes have new wires.
[frozen]
start = "build/seg16/eco1/start.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  "_047740_", "_099964_", "_099965_", "_100900_", "_100928_", "_126676_", "_143098_", "_144999_", "eco1_id_read",
  "eco1_out_data0", "eco1_out_data0_n", "eco1_out_data1", "eco1_out_data1_n", "eco1_write_refused_word",
  "eco1_write_refused_word_n", "eco1_write_word_n", "net6539", "spare_043_low0", "spare_043_low1", "spare_055_low0",
  "spare_055_low1", "spare_072_low0", "spare_072_low1"
]
reason = "the nets that the change eco1 connects to its spare gates or rewires (eco/eco1/patch_color_corrector_seg16.tsv), the used spares' tie nets among them, each routed again alone with every other net held"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23

# BAD INPUT OF THE FROZEN CHECK
[[fault]]
name = "rerouted_neighbour"
build = "make LEVEL=color_corrector_seg16 eco1-fault-reroute"
fails = "frozen"
