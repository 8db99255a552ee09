#!/usr/bin/env python3
"""Generated tables of the pad list and the bus plan:
python3 flow/doc_tables.py pads PADS.tsv BONDS.tsv SIGNOFF_RUN RUN OUT.rst
python3 flow/doc_tables.py buses BUSES.tsv RUN OUT.rst"""
import glob
import math
import os
import re
import sys

# Board timing of each signal as the specification gives it
BOARD = [
    ("core_clk", "in", "clk_core", "120 MHz core clock"),
    ("if_clk", "in", "clk_if", "40 MHz, forwarded by the front-end"),
    ("if_data[*]", "in", "clk_if", "10 ns max, 2 ns min after if_clk; scan inputs in shift, same budget"),
    ("ring_clk", "in", "clk_ring", "10 MHz, may stop between transfers"),
    ("ring_in", "in", "clk_ring", "45 ns max, 2 ns min after ring_clk"),
    ("ring_latch", "in", "clk_ring", "45 ns max, 2 ns min after ring_clk"),
    ("ring_out", "out", "clk_ring", "valid 12 ns after ring_clk, 10 pF"),
    ("out_clk", "out", "clk_out", "60 MHz, core clock divided by 2, 10 pF"),
    ("out_data[*]", "out", "clk_out", "7 ns setup, 1 ns hold at the host, 10 pF; scan outputs in shift"),
    ("out_valid", "out", "clk_out", "7 ns setup, 1 ns hold at the host, 10 pF"),
    ("pps", "out", "clk_if", "valid 15 ns after if_clk, 10 pF"),
    ("tmark", "in", "none", "asynchronous, at most 8 ns to its synchronizer"),
    ("rst_n", "in", "none", "asynchronous, at most 8 ns to the reset synchronizers"),
    ("scan_clk", "in", "clk_scan", "25 MHz scan shift clock"),
    ("test_mode", "in", "static", "0 in operation, 1 in test"),
    ("scan_en", "in", "clk_scan", "0 in operation, 1 in shift"),
]
CLOCK_PORTS = {"core_clk", "if_clk", "ring_clk", "scan_clk"}


def read_tsv(path):
    lines = open(path).read().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def table(header, rows):
    """reStructuredText simple table"""
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def literal(name):
    return "``%s``" % name if name else ""


def port_slacks(run):
    """{(mode, port, side): slack} from the run's per-endpoint worst paths, worst of its corners"""
    slacks = {}
    reports = sorted(glob.glob(os.path.join(run, "timing", "*", "*", "sta.tsv")))
    if not reports:
        sys.exit("doc_tables: no timing/MODE/CORNER/sta.tsv in %s" % run)
    for report in reports:
        mode = report.split(os.sep)[-3]
        for line in open(report):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            side, value, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
            for name in (endpoint, startpoint):
                if "/" in name:
                    continue
                key = (mode, name, side)
                slacks[key] = min(value, slacks.get(key, value))
    order = {"slow": 0, "typ": 1, "fast": 2}
    return slacks, sorted({report.split(os.sep)[-2] for report in reports}, key=lambda name: order.get(name.split("_")[0], 3))


def pads(pad_list, bond_list, run, label, out):
    positions = read_tsv(pad_list)
    bonds = read_tsv(bond_list)
    if len(positions) != 64:
        sys.exit("doc_tables: %s has %d positions, not 64" % (pad_list, len(positions)))

    # Each pad's bond pad is the nearest one, outside the pad cell
    rows = []
    used = set()
    for position in positions:
        bond = "none"
        if position["cell"]:
            x, y = float(position["x_um"]), float(position["y_um"])
            nearest = min(range(len(bonds)), key=lambda i: math.hypot(float(bonds[i]["x_um"]) - x, float(bonds[i]["y_um"]) - y))
            distance = math.hypot(float(bonds[nearest]["x_um"]) - x, float(bonds[nearest]["y_um"]) - y)
            if distance > 200.0 or nearest in used:
                sys.exit("doc_tables: no bond pad of its own near %s" % position["instance"])
            used.add(nearest)
            bond = "(%s, %s)" % (bonds[nearest]["x_um"], bonds[nearest]["y_um"])
        reserved = not position["cell"]
        rows.append([position["side"], position["slot"], position["along_um"],
                     literal(position["port"]) if position["port"] else ("reserved" if reserved else "supply"),
                     literal(position["cell"]) if position["cell"] else "I/O filler",
                     literal(position["instance"]), bond, position["supply"] or "not bonded"])
    if len(used) != len(bonds):
        sys.exit("doc_tables: %d bond pads but %d pads" % (len(bonds), len(used)))

    slacks, corners = port_slacks(run)
    ports = [position["port"] for position in positions if position["port"]]
    timing = []
    for pattern, direction, clock, board in BOARD:
        names = sorted((port for port in ports if re.fullmatch(re.escape(pattern).replace(r"\*", r"\d+"), port)),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not names:
            sys.exit("doc_tables: no port %s in %s" % (pattern, pad_list))
        for name in names:
            cells = []
            for mode in ("func", "shift"):
                for side in ("max", "min"):
                    value = slacks.get((mode, name, side))
                    if name in CLOCK_PORTS or (name == "out_clk" and mode == "func"):
                        cells.append("clock")
                    elif value is not None:
                        cells.append("%+.3f" % value)
                    elif clock == "static" or name == "scan_en":
                        cells.append("constant")
                    elif clock == "none" and side == "min":
                        cells.append("no check")
                    else:
                        cells.append("n/r")
            timing.append([literal(name), direction, clock, board] + cells)
    if len(timing) != 30:
        sys.exit("doc_tables: %d signal ports, not 30" % len(timing))

    with open(out, "w") as stream:
        stream.write(".. Generated by make docs-tables (flow/pad_list.tcl, flow/bond_pads.py and\n"
                     "   flow/doc_tables.py) from run %s: the die's final database and GDS, and the\n"
                     "   timing reports of signoff run %s. Do not edit.\n\n" % (label, os.path.basename(os.path.normpath(run))))
        stream.write(".. _pad-positions:\n\n")
        stream.write(table(["Side", "Slot", "Centre (um)", "Port", "Pad cell", "Instance", "Bond pad (um)", "Supply"], rows))
        stream.write("\n\n.. _pad-timing:\n\n")
        stream.write(table(["Port", "Dir", "Clock", "Board timing (specification)",
                            "Func setup", "Func hold", "Shift setup", "Shift hold"], timing))
        stream.write("\n\nSlacks in ns are the worst of the corners %s in run %s.\n"
                     % (", ".join(corners), os.path.basename(os.path.normpath(run))))
    print("doc_tables: %s, 64 positions and %d signals" % (out, len(timing)))


# Segments of each planned bus in order, with the hop each one makes
PLAN = [
    ("SB_L1 read", [("sb_l1_address", "address, partition (E0) to SB_L1"),
                    ("sb_l1_macro", "read data, SB_L1 (E1) to its station (E2)"),
                    ("sb_l1_data", "station to the partition (E3)")]),
    ("SB_L5 read", [("sb_l5_address", "address, partition (E0) to SB_L5"),
                    ("sb_l5_macro", "read data, SB_L5 (E1) to its station (E2)"),
                    ("sb_l5_data", "station to the partition (E3)")]),
    ("context request", [("context_request", "partition to ``gbb_ctx``"),
                         ("context_memory", "``gbb_ctx`` to CTX")]),
    ("context read", [("context_macro", "CTX to its station"),
                      ("context_read", "station to the partition and the loop")]),
    ("flush", [("flush", "partition to the ``gbb_sum`` queue")]),
    ("sum read", [("sum_macro", "SUM0 and SUM1 to their stations"),
                  ("sum_read", "stations to ``gbb_sum``, the loop and the fit")]),
    ("shape", [("shape_macro", "SHAPE to its station"),
               ("shape_read", "station to the fit accumulator")]),
    ("output", [("output_flops", "output flops to the test multiplexer and the pads"),
                ("output", "pad inputs, back to their drivers")]),
    ("east pads", [("ring_pads", "ring pads to the ring registers, round the notch")]),
]


def buses(bus_list, label, out):
    measured = {row["bus"]: row for row in read_tsv(bus_list)}
    segments = []
    summary = []
    for bus, parts in PLAN:
        hops = 0
        stations = []
        for name, hop in parts:
            row = measured.get(name)
            if row is None:
                sys.exit("doc_tables: %s has no bus %s" % (bus_list, name))
            if name != "output":
                kinds = re.findall(r"([a-z]+)(?: after logic)? \d+", row["drivers"] + ", " + row["sinks"])
                if not kinds or set(kinds) - {"register", "sram", "partition", "pad", "port"}:
                    sys.exit("doc_tables: %s does not run from register to register (driven by %s, ends at %s)"
                             % (name, row["drivers"], row["sinks"]))
            layers = dict(re.findall(r"(Metal\d|TopMetal\d) ([\d.]+)", row["layers"]))
            segments.append([bus, literal(name), hop, row["bits"], row["repeaters"], row["longest_um"], row["mean_um"]]
                            + ["%.0f" % float(layers.get("Metal%d" % metal, 0.0)) for metal in range(2, 6)]
                            + [row["sinks"]])
            if name.endswith("_macro"):
                stations += ["%s (%s)" % (literal(pattern), count)
                             for pattern, count in re.findall(r"(\S+) (\d+)(?:, |$)", row["stations"])]
            if name != "output":
                hops += 1
        summary.append([bus, ", ".join(stations) or "none", str(hops)])

    with open(out, "w") as stream:
        stream.write(".. Generated by make docs-tables (flow/bus_report.tcl and flow/doc_tables.py)\n"
                     "   from the final database of run %s. Do not edit.\n\n" % label)
        stream.write(table(["Bus", "Segment", "Hop", "Bits", "Repeaters", "Longest (um)", "Mean (um)",
                            "Metal2", "Metal3", "Metal4", "Metal5", "Ends at"], segments))
        stream.write("\n\n")
        stream.write(table(["Bus", "Stations at the SRAM pins (bits)", "Register hops (cycles)"], summary))
        stream.write("\n")
    print("doc_tables: %s, %d segments of %d buses" % (out, len(segments), len(summary)))


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "pads":
        pads(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "buses":
        buses(*sys.argv[2:])
    else:
        sys.exit(__doc__)


main()
