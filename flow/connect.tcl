# Buffers from repair arrive without supplies; the rules stored by the grid step connect them.
global_connect
