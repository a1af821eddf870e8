# Power of the drain alone, over the workload's drain-only window. The composed peak adds it to the
# peak window's power (flow/check_power.py).
include = "signoff/firebug.common.toml"
design = "design.json"
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[power]
from_ns = "drain_start_ns"
to_ns = "drain_end_ns"

# POWER
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
