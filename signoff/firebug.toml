include = ["signoff/firebug.limits.toml", "signoff/firebug.common.toml"]
design = "design.json"

# POWER
# Core power is the run's power less the pads', in the peak window.
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 65.0
