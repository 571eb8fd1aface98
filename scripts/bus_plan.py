"""Write the bus plan's tables from the floorplan settings.

Usage: python3 scripts/bus_plan.py DIE_WIDTH DIE_HEIGHT BAND_START CHANNEL_WIDTH SRAM_LEF OUT_DIR

Writes OUT_DIR/bus_plan_regions.csv (the boxes that bound each station group)
and OUT_DIR/bus_plan.csv (one row a segment), both derived from the frozen die
outline, the SRAM band settings and the SRAM's size, never from a placed or
routed database.
"""
import re
import sys

# floorplan grid, as flow/floorplan.tcl builds it
SITE = 0.054
ROW = 0.27
MARGIN_X = 20 * SITE
MARGIN_Y = 4 * ROW
HALO_X = 1.0

# the port halves overlap by this much about the centre line, which the
# request and level nets and the centre channel's registers share
CENTRE_OVERLAP = 5.0
# input registers stand within this distance of the west pins
INPUT_DEPTH = 20.0
# the AXI slave, the counters and the core read register lie under the north pins
NORTH_DEPTH = 25.0
# routed length against the largest distance between two station regions
DETOUR = 1.25
UPPER_LAYERS = ("M5", "M6", "M7")
SIGNAL_LAYERS = "M1 M2 M3 M4 M5 M6 M7"


def sram_size(lef):
    text = open(lef).read()
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not found:
        raise SystemExit(f"no SIZE in {lef}")
    return float(found.group(1)), float(found.group(2))


def regions(die_width, die_height, band_start_share, channel, sram_width):
    core = (MARGIN_X, MARGIN_Y, die_width - MARGIN_X, die_height - MARGIN_Y)
    x0, y0, x1, y1 = core
    slot = sram_width + channel
    band_start = x0 + band_start_share * (x1 - x0)
    band_end = band_start + 8 * slot
    middle = (y0 + y1) / 2.0
    halves = {"0": (middle - CENTRE_OVERLAP, y1), "1": (y0, middle + CENTRE_OVERLAP)}
    pin_halves = {"0": (middle, die_height), "1": (0.0, middle)}
    boxes = {
        "CORE": (core, "the whole core (not bound)"),
        "WEST": ((x0, y0, band_start, y1), "west region up to the SRAM band"),
        "MOUTH": ((x0, y0, band_start + slot, y1), "west region and the first SRAM slot"),
        "NORTH": ((x0, y1 - NORTH_DEPTH, band_start + slot, y1), "under the north pins up to the second slot"),
    }
    for port in "01":
        low, high = halves[port]
        pin_low, pin_high = pin_halves[port]
        half = "north" if port == "0" else "south"
        boxes[f"PIN_WEST{port}"] = ((0.0, pin_low, x0, pin_high), f"west pins of the {half} half")
        boxes[f"PIN_EAST{port}"] = ((x1, pin_low, die_width, pin_high), f"east pins of the {half} half")
        boxes[f"INPUT{port}"] = ((x0, low, x0 + INPUT_DEPTH, high), f"beside the west pins in the {half} half")
        boxes[f"BAND{port}"] = ((band_start - HALO_X, low, band_end, high), f"SRAM band in the {half} half")
        boxes[f"EAST{port}"] = ((band_end - slot, low, x1, high),
                                f"east region and the last slot in the {half} half")
        for column in range(8):
            west = band_start + column * slot
            boxes[f"SLOT{port}.{column}"] = ((west - HALO_X, low, west + slot, high),
                                             f"slot of column {column} in the {half} half")
    return boxes, band_start, band_end, slot


def far_distance(first, second):
    """Largest Manhattan distance between a point of one box and a point of the other."""
    (ax0, ay0, ax1, ay1), (bx0, by0, bx1, by1) = first, second
    return max(abs(bx1 - ax0), abs(ax1 - bx0)) + max(abs(by1 - ay0), abs(ay1 - by0))


def centre_span(first, second):
    (ax0, ay0, ax1, ay1), (bx0, by0, bx1, by1) = first, second
    return abs((ax0 + ax1 - bx0 - bx1) / 2.0) + abs((ay0 + ay1 - by0 - by1) / 2.0)


def segments(sram_width):
    """bus, port, segment, width, from, from region, to, to region, repeaters, upper um a bit."""
    rows = []
    for port in "01":
        p = f"u_port{port}"
        rows += [
            ("client", port, "pins to input register", 133,
             f"c{port}_valid c{port}_blk0[*] c{port}_blk1[*]", f"PIN_WEST{port}",
             f"{p}.input_valid_q_reg {p}.input_blk0_q[*]_reg {p}.input_blk1_q[*]_reg", f"INPUT{port}", 3 * 133, 0),
            ("client", port, "input register to descrambler", 132,
             f"{p}.input_blk0_q[*]_reg {p}.input_blk1_q[*]_reg", f"INPUT{port}",
             f"{p}.u_descrambler.descrambled_blk0_q[*]_reg {p}.u_descrambler.descrambled_blk1_q[*]_reg", "WEST",
             132 // 4, 0),
            ("client", port, "descrambler to compare arrays", 132,
             f"{p}.u_descrambler.descrambled_blk0_q[*]_reg {p}.u_descrambler.descrambled_blk1_q[*]_reg", "WEST",
             f"{p}.u_classifier.class0_q[*]_reg {p}.u_classifier.class1_q[*]_reg", "MOUTH", 4 * 132, 0),
        ]
    rows.append(("table", "both", "table to compare arrays and read data", 1824,
                 "u_regs.g_entry[*].pattern_q[*]_reg u_regs.g_entry[*].mask_q[*]_reg "
                 "u_regs.g_entry[*].class_q[*]_reg u_regs.g_entry[*].enable_q_reg", "WEST",
                 "u_port0.u_classifier.class0_q[*]_reg u_port0.u_classifier.class1_q[*]_reg "
                 "u_port1.u_classifier.class0_q[*]_reg u_port1.u_classifier.class1_q[*]_reg u_axi.rdata_q[*]_reg",
                 "MOUTH", 1824, 0))
    for port in "01":
        p = f"u_port{port}"
        rows.append(("entry", port, "entry to column write registers", 264,
                     f"{p}.u_compactor.entry_blk_q[*]_reg {p}.u_compactor.entry_mark_q[*]_reg "
                     f"{p}.u_buffer.dropped_q_reg {p}.u_buffer.sequence_q_reg", f"BAND{port}",
                     f"{p}.g_column[*].u_write.write_data_q[*]_reg {p}.g_column[*].u_write.write_parity_q_reg",
                     f"SLOT{port}", 264, 0))
    for port in "01":
        p = f"u_port{port}"
        rows.append(("request", port, "request to address selects", 18,
                     f"{p}.u_buffer.request_q_reg {p}.u_buffer.serve_ok_q_reg {p}.u_buffer.read_count_q[*]_reg "
                     f"{p}.u_buffer.write_count_q[*]_reg", "CORE",
                     f"{p}.g_column[*].u_sram.u_macro", f"BAND{port}", 18, 0))
    # A bit of column c leaves its SRAM's west edge and crosses SRAMs c to 7
    # on M5 to M7: 4.5 SRAM widths a bit on average, less a tenth.
    upper = round(0.9 * 4.5 * sram_width, 1)
    for port in "01":
        p = f"u_port{port}"
        output = f"{p}.u_read.output_entry_q[*]_reg {p}.u_read.output_parity_q[*]_reg"
        rows += [
            ("read", port, "SRAM to read station 1", 272, f"{p}.g_column[*].u_sram.u_macro", f"BAND{port}",
             f"{p}.u_read.station1_data_q[*]_reg", f"EAST{port}", 0, upper),
            ("read", port, "read station 1 to read station 2", 272, f"{p}.u_read.station1_data_q[*]_reg",
             f"EAST{port}", f"{p}.u_read.station2_data_q[*]_reg", f"EAST{port}", 272 // 4, 0),
            ("read", port, "read station 2 to output register", 272, f"{p}.u_read.station2_data_q[*]_reg",
             f"EAST{port}", output, f"EAST{port}", 272 // 2, 0),
            ("read", port, "output register to pins", 272, output, f"EAST{port}",
             f"m{port}_blk[*] m{port}_mark[*] m{port}_par[*]", f"PIN_EAST{port}", 272 * 5 // 2, 0),
        ]
    for port in "01":
        p = f"u_port{port}"
        rows += [
            ("level", port, "level to level station", 9, f"{p}.u_buffer.level_q[*]_reg", "CORE",
             f"{p}.u_level_station.data_q[*]_reg", "WEST", 18, 0),
            ("level", port, "level station to fill engine", 9, f"{p}.u_level_station.data_q[*]_reg", "WEST",
             f"{p}.u_fill.delete_mode_q_reg {p}.u_fill.insert_mode_q_reg", "CORE", 18, 0),
        ]
    rows += [
        ("readback", "both", "counters to core read register", 576,
         "u_counters0.g_counter[*].count_q[*]_reg u_counters1.g_counter[*].count_q[*]_reg", "NORTH",
         "u_regs.core_read_q[*]_reg", "NORTH", 576, 0),
        ("readback", "both", "core read register to AXI read data", 32, "u_regs.core_read_q[*]_reg", "NORTH",
         "u_axi.rdata_q[*]_reg", "NORTH", 32, 0),
    ]
    return rows


def region_box(boxes, name):
    """A SLOT region stands for the slots of every column; its box is the band's."""
    if name.startswith("SLOT"):
        port = name[-1]
        first, last = boxes[f"SLOT{port}.0"][0], boxes[f"SLOT{port}.7"][0]
        return (first[0], first[1], last[2], last[3])
    return boxes[name][0]


def main(argv):
    if len(argv) != 7:
        print(__doc__)
        return 2
    die_width, die_height, band_start_share, channel = (float(value) for value in argv[1:5])
    sram_width, _ = sram_size(argv[5])
    boxes, band_start, band_end, slot = regions(die_width, die_height, band_start_share, channel, sram_width)
    out = argv[6]
    note = (f"# written by scripts/bus_plan.py (make bus-plan) from the die {die_width:.3f} x {die_height:.3f} um "
            f"with band start {band_start_share} of the core and {channel} um channels for SRAMs {sram_width} um wide")
    with open(f"{out}/bus_plan_regions.csv", "w") as regions_file:
        regions_file.write(note + "\n")
        regions_file.write(f"# band {band_start:.3f} to {band_end:.3f} um, slot {slot:.3f} um\n")
        regions_file.write("region,x0_um,y0_um,x1_um,y1_um,meaning\n")
        for name, (box, meaning) in boxes.items():
            regions_file.write(f"{name}," + ",".join(f"{value:.3f}" for value in box) + f",{meaning}\n")
    with open(f"{out}/bus_plan.csv", "w") as plan_file:
        plan_file.write(note + "\n")
        plan_file.write("bus,port,segment,width,from,from_region,to,to_region,layers,upper_um,repeaters,"
                        "span_um,length_um\n")
        for bus, port, segment, width, source, source_region, sink, sink_region, repeaters, upper in segments(sram_width):
            first, second = region_box(boxes, source_region), region_box(boxes, sink_region)
            span = centre_span(first, second)
            length = DETOUR * far_distance(first, second)
            plan_file.write(",".join([bus, port, segment, str(width), source, source_region, sink, sink_region,
                                      SIGNAL_LAYERS, f"{upper:.1f}", str(repeaters), f"{span:.1f}",
                                      f"{length:.1f}"]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
