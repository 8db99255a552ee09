#!/usr/bin/env python3
"""Checks a hand-off folder against its manifest: python3 flow/check_handoff.py DIR [LEVEL ...]"""
import hashlib
import os
import re
import struct
import sys

LEVELS = ["gbb_corr", "havre_gbb"]
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
# Nominal supply of each corner's Liberty, and signoff's capacitance factor in its SPEF
CORNER_VOLTAGE = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
CORNER_CAP_FACTOR = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
MODE_CLOCK = {"func": "clk_core", "shift": "clk_scan"}
COLUMNS = ["file", "level", "kind", "corner", "mode", "source", "source_sha256", "size", "sha256"]

failures = []


def fail(message):
    failures.append(message)
    print("check_handoff: FAIL %s" % message)


def expected_views(level):
    views = [("%s/%s.gds" % (level, level), "gds", "-", "-"),
             ("%s/%s.lef" % (level, level), "lef", "-", "-"),
             ("%s/%s.v" % (level, level), "netlist", "-", "-"),
             ("%s/%s.pwr.v" % (level, level), "netlist_power", "-", "-")]
    for corner in CORNERS:
        views.append(("%s/%s_%s.lib" % (level, level, corner), "liberty", corner, "func+shift"))
        views.append(("%s/%s.%s.spef" % (level, level, corner), "spef", corner, "-"))
    for mode in MODES:
        views.append(("%s/%s.%s.sdc" % (level, level, mode), "sdc", "-", mode))
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head(path, size=1 << 16):
    with open(path, "rb") as stream:
        return stream.read(size).decode("latin-1")


def gds_top_cells(path):
    """Structure names that no other structure references"""
    with open(path, "rb") as stream:
        data = stream.read()
    defined = set()
    referenced = set()
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            break
        if record == 0x06:
            defined.add(data[position + 4:position + length].rstrip(b"\0").decode("latin-1"))
        elif record == 0x12:
            referenced.add(data[position + 4:position + length].rstrip(b"\0").decode("latin-1"))
        elif record == 0x04:
            ended = True
            break
        position += length
    return defined - referenced, ended


def check_gds(path, level):
    tops, ended = gds_top_cells(path)
    if not ended:
        fail("%s: no ENDLIB record, the stream is cut short" % path)
    if level not in tops:
        fail("%s: top cell %s missing (top cells: %s)" % (path, level, ", ".join(sorted(tops)) or "none"))
    elif len(tops) > 1:
        fail("%s: top cells besides %s: %s" % (path, level, ", ".join(sorted(tops - {level}))))


def check_lef(path, level):
    text = open(path, encoding="latin-1").read()
    if not re.search(r"^\s*MACRO\s+%s\s*$" % re.escape(level), text, re.M):
        fail("%s: no MACRO %s" % (path, level))
        return
    if not re.search(r"^\s*END\s+%s\s*$" % re.escape(level), text, re.M):
        fail("%s: MACRO %s has no END" % (path, level))
    if not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+", text, re.M):
        fail("%s: MACRO %s has no SIZE" % (path, level))
    if not re.search(r"^\s*PIN\s+\S+", text, re.M):
        fail("%s: MACRO %s has no PIN" % (path, level))


def clock_to_output(path):
    """Smallest clock-to-output delay of the view, from its rising_edge arcs"""
    smallest = None
    inside = False
    for line in open(path, encoding="latin-1"):
        if "timing_type" in line:
            inside = "rising_edge" in line
        elif inside and line.strip().startswith("values("):
            values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line.split("(", 1)[1])]
            if values:
                smallest = min(values) if smallest is None else min(smallest, min(values))
        elif inside and re.match(r"\s*(rise|fall)_transition", line):
            inside = False
    return smallest


def check_liberty(path, level, corner):
    text = head(path)
    name = "%s_%s" % (level, corner)
    match = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    if not match:
        fail("%s: no library name" % path)
        return None
    if match.group(1) != name:
        fail("%s: library %s, not %s" % (path, match.group(1), name))
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not voltage or abs(float(voltage.group(1)) - CORNER_VOLTAGE[corner]) > 0.005:
        fail("%s: nominal voltage %s, not the %s corner's %.2f V"
             % (path, voltage.group(1) if voltage else "missing", corner, CORNER_VOLTAGE[corner]))
    full = open(path, encoding="latin-1").read()
    if not re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(level), full, re.M):
        fail("%s: no cell %s" % (path, level))
    if full.count("pin(") + full.count("pin (") == 0:
        fail("%s: cell %s has no pins" % (path, level))
    delay = clock_to_output(path)
    if delay is None:
        fail("%s: no clock-to-output arc" % path)
    return delay


def check_spef(path, level, corner):
    text = head(path)
    design = re.search(r"^\*DESIGN\s+\"([^\"]+)\"", text, re.M)
    if not design or design.group(1) != level:
        fail("%s: design %s, not %s" % (path, design.group(1) if design else "missing", level))
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+PF", text, re.M)
    if not unit or abs(float(unit.group(1)) - CORNER_CAP_FACTOR[corner]) > 1e-6:
        fail("%s: capacitance unit %s PF, not the %s corner's factor %g"
             % (path, unit.group(1) if unit else "missing", corner, CORNER_CAP_FACTOR[corner]))
    found = False
    with open(path, encoding="latin-1") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                found = True
                break
    if not found:
        fail("%s: no *D_NET" % path)


def check_netlist(path, level, power):
    text = open(path, encoding="latin-1").read()
    if not re.search(r"^module\s+%s\s*\(" % re.escape(level), text, re.M):
        fail("%s: no module %s" % (path, level))
    if not text.rstrip().endswith("endmodule"):
        fail("%s: does not end with endmodule" % path)
    supplies = len(re.findall(r"\.VDD\s*\(", text))
    if power and supplies == 0:
        fail("%s: no supply pin is connected" % path)
    if not power and supplies > 0:
        fail("%s: %d supply pins connected in the netlist without supplies" % (path, supplies))


def check_sdc(path, mode):
    text = open(path, encoding="latin-1").read()
    if not re.search(r"^create_clock\s.*-name\s+%s\b" % MODE_CLOCK[mode], text, re.M):
        fail("%s: no create_clock of %s, the %s mode's clock" % (path, MODE_CLOCK[mode], mode))


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    levels = sys.argv[2:] or LEVELS
    manifest = os.path.join(folder, "manifest.tsv")
    if not os.path.isfile(manifest):
        fail("%s is missing" % manifest)
        return 1
    lines = open(manifest).read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail("%s: header is not %s" % (manifest, " ".join(COLUMNS)))
        return 1
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail("%s: row with %d fields: %s" % (manifest, len(fields), line))
            continue
        rows[fields[0]] = dict(zip(COLUMNS, fields))

    checked = 0
    for level in levels:
        delays = {}
        for name, kind, corner, mode in expected_views(level):
            row = rows.get(name)
            if row is None:
                fail("%s: not in the manifest" % name)
                continue
            if (row["level"], row["kind"], row["corner"], row["mode"]) != (level, kind, corner, mode):
                fail("%s: listed as %s %s %s %s" % (name, row["level"], row["kind"], row["corner"], row["mode"]))
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                fail("%s: missing" % path)
                continue
            size = os.path.getsize(path)
            if size == 0:
                fail("%s: empty" % path)
                continue
            if str(size) != row["size"] or sha256(path) != row["sha256"]:
                fail("%s: differs from the manifest (%d bytes, listed %s)" % (path, size, row["size"]))
            if kind == "gds":
                check_gds(path, level)
            elif kind == "lef":
                check_lef(path, level)
            elif kind == "liberty":
                delays[corner] = check_liberty(path, level, corner)
            elif kind == "spef":
                check_spef(path, level, corner)
            elif kind in ("netlist", "netlist_power"):
                check_netlist(path, level, kind == "netlist_power")
            elif kind == "sdc":
                check_sdc(path, mode)
            checked += 1

        # A fast view written with the slow corner loaded as well carries the slow clock-to-output
        if all(delays.get(corner) is not None for corner in CORNERS):
            if not delays["fast"] < delays["typ"] < delays["slow"]:
                fail("%s: smallest clock-to-output slow %.3f, typical %.3f, fast %.3f ns, not in corner order"
                     % (level, delays["slow"], delays["typ"], delays["fast"]))
            else:
                print("check_handoff: %s clock-to-output from %.3f ns (fast) to %.3f ns (slow)"
                      % (level, delays["fast"], delays["slow"]))

    extra = sorted(set(rows) - {view[0] for level in LEVELS for view in expected_views(level)})
    for name in extra:
        fail("%s: in the manifest but not a hand-off view" % name)
    if failures:
        print("check_handoff: %d failures in %d views" % (len(failures), checked))
        return 1
    print("check_handoff: PASS, %d views of %s" % (checked, " and ".join(levels)))
    return 0


sys.exit(main())
