# Power over the workload's idle window, after the last tile's drain, with every clock running and
# no traffic. The composed peak takes the drain window's power less this one as the drain's own
# (flow/check_power.py).
include = "signoff/firebug.common.toml"
design = "design.json"
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[power]
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"

# POWER
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 20.0
