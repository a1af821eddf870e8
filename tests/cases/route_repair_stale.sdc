source constraints/func.sdc

# A design fanout limit has no undo between modes.
set_max_fanout 8 [current_design]
