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
