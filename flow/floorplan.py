#!/usr/bin/env python3
import argparse
import math
import os
import re

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_LEF = PDK + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_{}_c2_bm_bist.lef"

# SIZES
SITE_X = 0.48
ROW_Y = 3.78
GRID = 0.005
SEAL_RING = 70.0
BOND_PAD = 70.0
PAD_DEPTH = 180.0
PAD_WIDTH = 80.0
CORE_INSET = 355.0                 # pad row, pad depth and the core ring
UTILIZATION = 0.53
ASPECT = 2.5
CELL_AREA_UM2 = 850000.0           # cells, scan flops and spares at global placement (flow-base-7: 829,473 + 19,610 um2)

# MACRO BAND
CHANNEL = 215.0                    # between the two level rows, pins facing it
CENTRE_CORRIDOR = 240.0
END_CORRIDOR = 150.0
BANK_GAP = 120.0
HANG_GAP = 40.0                    # level 1 row to u_bin and u_mask, a routing channel
HALO = 10.0
CHANNEL_DENSITY = 0.60
END_DENSITY = 0.15                 # columns at the band's ends, core edge to band, see END COLUMNS

# PAD TABLE
# West to east on the south and north edges, south to north on the west and east edges.
PADS = {
    "south": [
        ("u_pad_south_iovdd0", "sg13g2_IOPadIOVdd"), ("u_pad_south_iovss0", "sg13g2_IOPadIOVss"),
        ("u_pad_link_credit", "sg13g2_IOPadOut30mA"), ("u_pad_link_valid", "sg13g2_IOPadIn"),
        ("u_pad_link_d_0", "sg13g2_IOPadIn"), ("u_pad_link_d_1", "sg13g2_IOPadIn"),
        ("u_pad_link_d_2", "sg13g2_IOPadIn"), ("u_pad_link_d_3", "sg13g2_IOPadIn"),
        ("u_pad_link_clk", "sg13g2_IOPadIn"),
        ("u_pad_link_d_4", "sg13g2_IOPadIn"), ("u_pad_link_d_5", "sg13g2_IOPadIn"),
        ("u_pad_link_d_6", "sg13g2_IOPadIn"), ("u_pad_link_d_7", "sg13g2_IOPadIn"),
        ("u_pad_south_vdd0", "sg13g2_IOPadVdd"), ("u_pad_south_vss0", "sg13g2_IOPadVss"),
        ("u_pad_raster_ready", "sg13g2_IOPadIn"), ("u_pad_raster_valid", "sg13g2_IOPadOut30mA"),
    ] + [("u_pad_raster_d_%d" % i, "sg13g2_IOPadOut30mA") for i in range(8)] + [
        ("u_pad_raster_clk", "sg13g2_IOPadOut30mA"),
    ] + [("u_pad_raster_d_%d" % i, "sg13g2_IOPadOut30mA") for i in range(8, 16)] + [
        ("u_pad_south_iovss1", "sg13g2_IOPadIOVss"), ("u_pad_south_iovdd1", "sg13g2_IOPadIOVdd"),
    ],
    "north": [
        ("u_pad_north_vdd0", "sg13g2_IOPadVdd"), ("u_pad_north_vss0", "sg13g2_IOPadVss"),
        ("u_pad_clk", "sg13g2_IOPadIn"), ("u_pad_rst_n", "sg13g2_IOPadIn"),
        ("u_pad_north_vdd1", "sg13g2_IOPadVdd"), ("u_pad_north_vss1", "sg13g2_IOPadVss"),
    ],
    "west": [
        ("u_pad_spi_sclk", "sg13g2_IOPadIn"), ("u_pad_spi_cs_n", "sg13g2_IOPadIn"),
        ("u_pad_spi_mosi", "sg13g2_IOPadIn"), ("u_pad_spi_miso", "sg13g2_IOPadOut30mA"),
        ("u_pad_west_iovdd0", "sg13g2_IOPadIOVdd"), ("u_pad_west_iovss0", "sg13g2_IOPadIOVss"),
        ("u_pad_west_vdd0", "sg13g2_IOPadVdd"), ("u_pad_west_vss0", "sg13g2_IOPadVss"),
    ],
    "east": [
        ("u_pad_test_mode", "sg13g2_IOPadIn"), ("u_pad_scan_en", "sg13g2_IOPadIn"),
        ("u_pad_bist_mode", "sg13g2_IOPadIn"),
        ("u_pad_east_iovdd0", "sg13g2_IOPadIOVdd"), ("u_pad_east_iovss0", "sg13g2_IOPadIOVss"),
        ("u_pad_east_vdd0", "sg13g2_IOPadVdd"), ("u_pad_east_vss0", "sg13g2_IOPadVss"),
    ],
}
ROWS = {"south": "IO_SOUTH", "north": "IO_NORTH", "west": "IO_WEST", "east": "IO_EAST"}


def snap(value, step, origin=0.0):
    return round(origin + round((value - origin) / step) * step, 3)


def macro_size(name):
    text = open(SRAM_LEF.format(name)).read()
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    return float(width), float(height)


def die_and_core(macro_area):
    core_area = (macro_area + CELL_AREA_UM2) / UTILIZATION
    # (ASPECT * h - 2 * inset) * (h - 2 * inset) = core_area, solved for the die height h
    inset = 2 * CORE_INSET
    a, b, c = ASPECT, -(ASPECT * inset + inset), inset * inset - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    die_h = round(height / 10.0) * 10.0
    south_row = len(PADS["south"]) * PAD_WIDTH + 2 * (PAD_DEPTH + SEAL_RING + BOND_PAD)
    die_w = max(math.ceil(ASPECT * height / 10.0) * 10.0, south_row)
    core_lx = snap(CORE_INSET, SITE_X)
    core_ly = snap(CORE_INSET, ROW_Y)
    core_ux = core_lx + math.floor((die_w - CORE_INSET - core_lx) / SITE_X) * SITE_X
    core_uy = core_ly + math.floor((die_h - CORE_INSET - core_ly) / ROW_Y) * ROW_Y
    return (die_w, die_h), (core_lx, core_ly, round(core_ux, 3), round(core_uy, 3))


def pad_locations(edge, die):
    pads = PADS[edge]
    length = die[0] if edge in ("south", "north") else die[1]
    start = SEAL_RING + BOND_PAD + PAD_DEPTH
    span = length - 2 * start
    if edge == "north":
        # The clk pad sits on the die's centre line, the supply pairs halfway to the corners.
        centre = die[0] / 2
        quarter = span / 4
        return [start + quarter - PAD_WIDTH, start + quarter + 10.0,
                centre, centre + PAD_WIDTH + 10.0,
                start + 3 * quarter, start + 3 * quarter + PAD_WIDTH + 10.0]
    pitch = math.floor(span / len(pads))
    margin = (span - pitch * len(pads)) / 2
    return [math.floor(start + margin + pitch * (i + 0.5)) for i in range(len(pads))]


def pad_tcl(die):
    lines = ["# Generated by flow/floorplan.py; edit that file instead.", ""]
    lines += ["# IO ROWS",
              "set io_offset %.1f" % (SEAL_RING + BOND_PAD),
              "make_fake_io_site -name IOLibSite -width 1 -height %.1f" % PAD_DEPTH,
              "make_fake_io_site -name IOLibCSite -width %.1f -height %.1f" % (PAD_DEPTH, PAD_DEPTH),
              "make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset",
              ""]
    for edge in ("south", "north", "west", "east"):
        lines.append("# %s PADS" % edge.upper())
        for (name, master), centre in zip(PADS[edge], pad_locations(edge, die)):
            lines.append("place_pad -master %s -row %s -location %.1f %s" % (master, ROWS[edge], centre - PAD_WIDTH / 2, name))
        lines.append("")
    lines += ["# CORNERS AND FILLERS",
              "place_corners sg13g2_Corner",
              "foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {",
              "  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)",
              "}",
              ""]
    lines += ["# PAD CONNECTIONS",
              "add_global_connection -net VDD -pin_pattern {^vdd$} -power",
              "add_global_connection -net VSS -pin_pattern {^vss$} -ground",
              "add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power",
              "add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground",
              "global_connect",
              "connect_by_abutment",
              "set pads {}",
              "foreach inst [[ord::get_db_block] getInsts] {",
              "  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {",
              "    lappend pads [$inst getName]",
              "  }",
              "}",
              "place_bondpad -bond bondpad_70x70 $pads -offset {5.0 %.1f}" % -BOND_PAD,
              "remove_io_rows",
              ""]
    return "\n".join(lines)


def macro_tcl(core):
    core_lx, core_ly, core_ux, core_uy = core
    bank_w, bank_h = macro_size("256x48")
    bin_w, bin_h = macro_size("256x64")
    mask_w, mask_h = macro_size("256x32")
    centre = snap((core_lx + core_ux) / 2, SITE_X, core_lx)

    # Banks b0 and b1 sit west of the centre corridor, b2 and b3 east of it.
    x = {}
    x[1] = snap(centre - CENTRE_CORRIDOR / 2 - bank_w, SITE_X, core_lx)
    x[0] = snap(x[1] - BANK_GAP - bank_w, SITE_X, core_lx)
    x[2] = snap(centre + CENTRE_CORRIDOR / 2, SITE_X, core_lx)
    x[3] = snap(x[2] + bank_w + BANK_GAP, SITE_X, core_lx)
    band_lx, band_ux = x[0], x[3] + bank_w
    level0_y = snap(core_uy - bank_h, GRID)
    level1_y = snap(level0_y - CHANNEL - bank_h, GRID)
    hang_y = snap(level1_y - HANG_GAP - bin_h, GRID)
    # u_bin is wider than a bank, so it spans the b0/b1 gap, and the hang channel above it leads
    # the nets from below to that gap. u_mask sits under b3 alone and leaves the b2/b3 gap open
    # from below (release-2 detoured 123 nets round it).
    bin_x = snap((x[0] + x[1] + bank_w) / 2 - bin_w / 2, SITE_X, core_lx)
    mask_x = snap(x[3] + (bank_w - mask_w) / 2, SITE_X, core_lx)

    lines = ["# Generated by flow/floorplan.py; edit that file instead.", ""]
    lines += ["proc place_block {pattern orientation x y} {",
              "  set found {}",
              "  foreach inst [[ord::get_db_block] getInsts] {",
              "    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {",
              "      lappend found $inst",
              "    }",
              "  }",
              "  if {[llength $found] != 1} {",
              "    error \"macro pattern $pattern matches [llength $found] instances\"",
              "  }",
              "  set inst [lindex $found 0]",
              "  set units [[ord::get_db_block] getDbUnitsPerMicron]",
              "  $inst setOrient $orientation",
              "  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]",
              "  $inst setPlacementStatus LOCKED",
              "}",
              ""]
    lines.append("# LEVEL 0 BANKS")
    for b in range(4):
        lines.append("place_block {u_lvl0_b%d\\W} R0 %.3f %.3f" % (b, x[b], level0_y))
    lines += ["", "# LEVEL 1 BANKS"]
    for b in range(4):
        lines.append("place_block {u_lvl1_b%d\\W} MX %.3f %.3f" % (b, x[b], level1_y))
    lines += ["", "# BIN AND MASK",
              "place_block {u_bin\\W} R0 %.3f %.3f" % (bin_x, hang_y),
              "place_block {u_mask\\W} R0 %.3f %.3f" % (mask_x, hang_y),
              ""]

    band_top = core_uy
    band_bottom = level1_y
    lines.append("# CORRIDORS")
    lines.append("# Soft blockages keep logic out of the vertical paths beside the macro rows but admit repeaters.")
    corridors = [(band_lx - END_CORRIDOR, band_lx), (x[1] + bank_w, x[2]), (band_ux, band_ux + END_CORRIDOR)]
    for lx, ux in corridors:
        for ly, uy in ((level0_y, band_top), (band_bottom, level1_y + bank_h)):
            lines.append("create_blockage -region {%.3f %.3f %.3f %.3f} -soft" % (lx, ly, ux, uy))
    lines += ["", "# GAPS BETWEEN MACROS"]
    for ly, uy in ((level0_y, band_top), (band_bottom, level1_y + bank_h)):
        lines.append("create_blockage -region {%.3f %.3f %.3f %.3f}" % (x[0] + bank_w, ly, x[1], uy))
        lines.append("create_blockage -region {%.3f %.3f %.3f %.3f}" % (x[2] + bank_w, ly, x[3], uy))
    for lx, width in ((bin_x, bin_w), (mask_x, mask_w)):
        lines.append("create_blockage -region {%.3f %.3f %.3f %.3f}" % (lx, hang_y + bin_h, lx + width, level1_y))
    lines += ["",
              "# CHANNEL",
              "# The channel between the level rows takes the blender lanes and the bank interface. A density cap",
              "# leaves room there for hold buffers and the clock tree next to the macro pins.",
              "create_blockage -region {%.3f %.3f %.3f %.3f} -max_density %d" % (
                  band_lx, level1_y + bank_h, band_ux, level0_y, round(CHANNEL_DENSITY * 100)),
              "",
              "# END COLUMNS",
              "# Each end corridor and the strip between it and the core edge are the band's only vertical path",
              "# at that end. The soft blockages do not hold global placement, which put 10,800 um2 of the sort",
              "# unit into the west column in closure-5; its nets crossed the level-1 row and u_bin, and global",
              "# routing ended with some 24,000 overflow, most of it over those macros. A low density cap over",
              "# each column, from the level-1 row to the core's top, leaves room for repeaters and the ends of",
              "# the lanes."]
    for lx, ux in ((core_lx, band_lx), (band_ux, core_ux)):
        lines.append("create_blockage -region {%.3f %.3f %.3f %.3f} -max_density %d" % (
            lx, level1_y, ux, core_uy, round(END_DENSITY * 100)))
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan settings and Tcl of firebug_chip.")
    parser.add_argument("outdir")
    args = parser.parse_args()

    bank = macro_size("256x48")
    macro_area = 8 * bank[0] * bank[1] + math.prod(macro_size("256x64")) + math.prod(macro_size("256x32"))
    die, core = die_and_core(macro_area)

    os.makedirs(args.outdir, exist_ok=True)
    with open(os.path.join(args.outdir, "floorplan.mk"), "w") as out:
        out.write("# Generated by flow/floorplan.py; edit that file instead.\n")
        out.write("export DIE_AREA = 0 0 %.1f %.1f\n" % die)
        out.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % core)
        out.write("export MACRO_HALO = %.1f\n" % HALO)
        out.write("export CORE_UTILIZATION_TARGET = %.2f\n" % UTILIZATION)
    with open(os.path.join(args.outdir, "pads.tcl"), "w") as out:
        out.write(pad_tcl(die))
    with open(os.path.join(args.outdir, "macros.tcl"), "w") as out:
        out.write(macro_tcl(core))
    print("die %.1f x %.1f um, core %.2f x %.2f um" % (die[0], die[1], core[2] - core[0], core[3] - core[1]))


if __name__ == "__main__":
    main()
