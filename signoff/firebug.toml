include = ["signoff/firebug.limits.toml", "signoff/firebug.common.toml"]
design = "design.json"
