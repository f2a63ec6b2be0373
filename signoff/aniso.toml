include = "signoff/aniso.limits.toml"
design = "design.json"
patience = 4

# The release is the metal revision of the base's final database.
[files]
synth = "build/flow/synth/aniso.v"
odb = "build/flow/8_metal_final.odb"
gds = "build/flow/8_metal_final.gds"

[frozen]
start = "build/flow/7_eco_final.odb"
keep = ["ports", "logic", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the metal revision connects spare cells and reroutes the changed nets on the base's final database; no cell, fill or pin may change"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/aniso.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aniso.shift.sdc"]

[power]
workload = "test=isotropic"

# Power at TT on the isotropic workload may not rise above release 1.0's
# 93.7 mW while hold repair's share is recovered.
[[goal]]
figure = "power_mw"
max = 93.7

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "the core reset is asserted asynchronously and leaves reset through the two-flop u_core_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.config_toggle", "u_ring.u_core.reload_toggle", "u_ring.u_core.err_flags"]
reason = "the configuration and reload toggles and the sticky error flags each pass a two-flop aniso_sync into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.held_clamp", "u_ring.u_node.held_bias", "u_ring.u_node.held_enable", "u_ring.u_node.held_clear"]
reason = "the held configuration is stable while the configuration toggle travels, and the core loads it only on a change of the synchronized toggle"

# The hand-off views of the release, committed in views/ and written again by
# 'make views' from the final database of each build.
[[rebuilt]]
committed = "views/aniso.lef"
built = "build/flow/views/aniso.lef"

[[rebuilt]]
committed = "views/aniso_ss.lib"
built = "build/flow/views/aniso_ss.lib"

[[rebuilt]]
committed = "views/aniso_ff.lib"
built = "build/flow/views/aniso_ff.lib"
