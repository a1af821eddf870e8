`verilator_config

// KIT MODELS
lint_off -file "*/ihp-sg13g2/libs.ref/*"

// PADS
// Pad supply pins are liberty pg_pins, joined by the flow, so the pad instances leave them open.
lint_off -rule PINMISSING -file "*rtl/firebug_chip.sv"
// The kit pad models declare pad as inout, also on input pads, so the input ports look driven.
lint_off -rule ASSIGNIN -file "*rtl/firebug_chip.sv"
// Bit-selects of link_d on those inout pad pins count as writes, so its bits look unread.
lint_off -rule UNUSEDSIGNAL -file "*rtl/firebug_chip.sv" -match "*'link_d'*"

// CLOCK GATES
// Elements of one array behind separate clock gates are written by one always_ff per gate.
lint_off -rule MULTIDRIVEN -file "*rtl/blend_lane.sv" -match "*'*.u_lane.*'*"
lint_off -rule MULTIDRIVEN -file "*rtl/blender.sv" -match "*'*.u_blender.entry'*"
lint_off -rule MULTIDRIVEN -file "*rtl/firebug_core.sv" -match "*'*.level_addr'*"
lint_off -rule MULTIDRIVEN -file "*rtl/firebug_core.sv" -match "*'*.level_wdata'*"
