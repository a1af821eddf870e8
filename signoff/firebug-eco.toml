# Run from the patched copy (make -f eco/eco.mk eco-signoff). There design.json, the bench and its
# cases are the patched ones, and the base variant holds the patched synthesis and the ECO'd layout.
include = ["signoff/firebug.limits.toml", "signoff/firebug.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/firebug/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/firebug/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/firebug/base/firebug_chip.gds"

# FROZEN DESIGN
# build/frozen is the frozen design's results folder, linked into the copy by eco/eco.mk.

[frozen]
start = "build/frozen/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "A metal-only fix: RASTER_CTRL.word_order resets to 1 through two spare inverters that were already placed, with the front-end fill of the frozen GDS kept."

# ECO TARGETS
# Not one cell is added, removed, moved or resized, spares included.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Recorded with no bound, because the router also rewrites the wires of clock nets whose
# non-default rule was lifted for the route, with the same shapes.
[[goal]]
figure = "nets_rerouted"

# POWER
# Core power is the run's power less the pads', in the peak window.
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 65.0
