# Bench runs that the frozen RTL fails, each with its row in signoff/pending. Its design file is
# design.json with only these runs, which make bench-misses writes.
include = "signoff/firebug.common.toml"
name = "firebug-misses"
design = "build/misses/design.json"
kind = "block"
kit = "ihp-sg13g2"
cells = 62000
