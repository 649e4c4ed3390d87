#!/usr/bin/env python3
"""Wire RC of a routed database against its extraction."""

import argparse
import re
import sys
from collections import defaultdict

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]

# Platform values that the flow estimated with, in kohm/um, pF/um and kohm a cut
PLATFORM = {
    "Metal2": (2.53519e-3, 1.69121e-4),
    "Metal3": (1.54329e-3, 1.82832e-4),
    "Metal4": (6.31424e-4, 1.66454e-4),
    "Metal5": (6.84051e-4, 8.57431e-05),
    "Via1": (2.0e-3, 0.0),
    "Via2": (2.0e-3, 0.0),
    "Via3": (2.0e-3, 0.0),
    "Via4": (2.0e-3, 0.0),
}
PLATFORM_WIRE_SIGNAL = (2.07259e-3, 1.73072e-4)


def fail(message):
    print(f"rc_fit: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """Routed length per layer (um) and cuts per via layer of every signal net."""
    segment = re.compile(r"(?:NEW|ROUTED)\s+(\w+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*"
                         r"(?:\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\))?\s*(\w+)?")
    nets = {}
    units = None
    in_nets = False
    name = None
    special = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                special = False
                nets[name] = {"len": defaultdict(float), "via": defaultdict(int)}
            if "+ USE" in text and ("POWER" in text or "GROUND" in text or "CLOCK" in text):
                special = True
            if name is None or ("ROUTED" not in text and not text.startswith("NEW")):
                continue
            match = segment.search(text)
            if not match:
                fail(f"unparsed route line: {text[:80]}")
            layer, x0, y0, x1, y1, tail = match.groups()
            entry = nets[name]
            entry["clock"] = special
            if x1 is not None:
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                length = abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
                entry["len"][layer] += length / units
            if tail and tail != "RECT" and tail != "VIRTUAL":
                via = tail.split("_")[0]
                entry["via"][via] += 1
    if units is None or not nets:
        fail(f"no units or nets in {path}")
    return nets


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net."""
    names = {}
    caps = {}
    res = defaultdict(float)
    c_scale = None
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                if unit.upper() != "PF":
                    fail(f"capacitance unit {unit}")
                c_scale = float(value)
            elif line.startswith("*R_UNIT"):
                if line.split()[1:3] != ["1", "OHM"]:
                    fail(f"resistance unit {line.strip()}")
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                current = names.get(key, key)
                caps[current] = float(total) * c_scale
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "map" and re.match(r"\*\d+\s", line):
                key, value = line.split()[:2]
                names[key] = value.replace("\\", "")
            elif section == "map" and line.startswith("*"):
                section = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) >= 4:
                    res[current] += float(fields[3])
    if c_scale is None or not caps:
        fail(f"no nets or no capacitance unit in {path}")
    return caps, res


def estimate(entry, table):
    r = sum(entry["len"][l] * table[l][0] for l in LAYERS)
    r += sum(entry["via"][v] * table[v][0] for v in VIAS)
    c = sum(entry["len"][l] * table[l][1] for l in LAYERS)
    return r * 1000.0, c


def spread(values):
    values = np.asarray(values)
    return (f"median {np.median(values):.3f}, mean {values.mean():.3f}, "
            f"p10 {np.percentile(values, 10):.3f}, p90 {np.percentile(values, 90):.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="typical-corner SPEF of the same layout")
    parser.add_argument("--longest", type=int, default=500)
    parser.add_argument("--min-length", type=float, default=50.0)
    parser.add_argument("--tcl", help="layer RC script to write")
    parser.add_argument("--table", help="comparison table to write (reStructuredText)")
    parser.add_argument("--nets-out", help="names of the longest nets, for flow/rc_estimate.tcl")
    parser.add_argument("--placement", help="placement estimates written by flow/rc_estimate.tcl")
    args = parser.parse_args()

    print(f"rc_fit: reading {args.def_file}")
    nets = read_def(args.def_file)
    print(f"rc_fit: reading {args.spef}")
    caps, res = read_spef(args.spef)

    # Keep signal nets with routing and an extracted entry
    rows = []
    for name, entry in nets.items():
        total = sum(entry["len"].values())
        if entry.get("clock") or total < args.min_length:
            continue
        key = name.replace("\\", "")
        if key not in caps:
            continue
        rows.append((total, key, entry))
    if len(rows) < 50:
        fail(f"only {len(rows)} routed signal nets of {args.min_length} um or more found in both files")
    rows.sort(key=lambda row: -row[0])
    print(f"rc_fit: {len(rows)} signal nets of {args.min_length} um or more")

    # Fit capacitance per layer and resistance per layer and cut
    lengths = np.array([[row[2]["len"][l] for l in LAYERS] for row in rows])
    cuts = np.array([[row[2]["via"][v] for v in VIAS] for row in rows])
    c_ext = np.array([caps[row[1]] for row in rows])
    r_ext = np.array([res[row[1]] for row in rows])
    c_fit, *_ = np.linalg.lstsq(lengths, c_ext, rcond=None)
    r_fit, *_ = np.linalg.lstsq(np.hstack([lengths, cuts]), r_ext, rcond=None)
    fitted = {}
    for i, layer in enumerate(LAYERS):
        fitted[layer] = (r_fit[i] / 1000.0, c_fit[i])
    for i, via in enumerate(VIAS):
        fitted[via] = (r_fit[len(LAYERS) + i] / 1000.0, 0.0)
    for name, (r, c) in fitted.items():
        if r <= 0 or (name in LAYERS and c <= 0):
            fail(f"{name}: fit gave r {r} and c {c}, not physical")

    # Compare the longest nets before and after
    longest = rows[:args.longest]
    before_c, before_r, after_c, after_r = [], [], [], []
    for _, key, entry in longest:
        r0, c0 = estimate(entry, PLATFORM)
        r1, c1 = estimate(entry, fitted)
        before_c.append(caps[key] / c0)
        before_r.append(res[key] / r0)
        after_c.append(caps[key] / c1)
        after_r.append(res[key] / r1)

    if args.nets_out:
        with open(args.nets_out, "w") as handle:
            handle.write("\n".join(row[1] for row in longest) + "\n")
        print(f"rc_fit: wrote {args.nets_out}")
    placement = None
    if args.placement:
        placement = {}
        with open(args.placement) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 3:
                    fail(f"unparsed placement estimate: {line.strip()}")
                # A range of min-max counts at its first value
                values = [re.match(r"[0-9.]+(?:e[-+]?\d+)?", field) for field in fields[1:]]
                if not all(values):
                    fail(f"unparsed placement estimate: {line.strip()}")
                placement[fields[0]] = tuple(float(value.group(0)) for value in values)
        missing = [row[1] for row in longest if row[1] not in placement]
        if missing:
            fail(f"{len(missing)} nets without a placement estimate, first {missing[0]}")

    # Share of routed length by layer, for the single-layer estimate of placement
    share = lengths.sum(axis=0) / lengths.sum()
    wire_c = float(np.dot(share, c_fit))
    wire_r = float(np.dot(share, r_fit[:len(LAYERS)])) / 1000.0

    # Routes detour from the placement's Steiner trees, so the placement estimate
    # takes the median extracted over estimated of the longest nets as a factor
    detour = 1.0
    if placement:
        detour = float(np.median([caps[row[1]] / placement[row[1]][1] for row in longest]))

    lines = []
    lines.append(f"Nets fitted: {len(rows)} signal nets of {args.min_length:.0f} um or more; "
                 f"compared: the {len(longest)} longest ({longest[-1][0]:.0f} to {longest[0][0]:.0f} um).")
    lines.append("")
    lines.append("Extracted over estimated, per net:")
    lines.append("")
    lines.append(f"- capacitance, platform RC: {spread(before_c)}")
    lines.append(f"- capacitance, fitted RC: {spread(after_c)}")
    lines.append(f"- resistance, platform RC: {spread(before_r)}")
    lines.append(f"- resistance, fitted RC: {spread(after_r)}")
    if placement:
        lines.append(f"- capacitance, placement estimate, platform RC: "
                     f"{spread([caps[row[1]] / placement[row[1]][0] for row in longest])}")
        lines.append(f"- capacitance, placement estimate, fitted RC: "
                     f"{spread([caps[row[1]] / placement[row[1]][1] for row in longest])}")
    lines.append("")
    lines.append("================  ===========  ===========  ===========  ===========  =========")
    lines.append("Layer             R platform   R fitted     C platform   C fitted     Share")
    lines.append("                  ohm/um       ohm/um       fF/um        fF/um")
    lines.append("================  ===========  ===========  ===========  ===========  =========")
    for i, layer in enumerate(LAYERS):
        lines.append(f"{layer:<16}  {PLATFORM[layer][0]*1000:<11.3f}  {fitted[layer][0]*1000:<11.3f}  "
                     f"{PLATFORM[layer][1]*1000:<11.4f}  {fitted[layer][1]*1000:<11.4f}  {share[i]:.3f}")
    for via in VIAS:
        lines.append(f"{via:<16}  {PLATFORM[via][0]*1000:<11.2f}  {fitted[via][0]*1000:<11.2f}  "
                     f"{'':<11}  {'':<11}")
    lines.append(f"{'wire':<16}  {PLATFORM_WIRE_SIGNAL[0]*1000:<11.3f}  {wire_r*1000:<11.3f}  "
                 f"{PLATFORM_WIRE_SIGNAL[1]*1000:<11.4f}  {wire_c*1000:<11.4f}  1.000")
    lines.append(f"{'wire x ' + format(detour, '.3f'):<16}  {'':<11}  {wire_r*detour*1000:<11.3f}  "
                 f"{'':<11}  {wire_c*detour*1000:<11.4f}")
    lines.append("================  ===========  ===========  ===========  ===========  =========")
    print("\n".join(lines))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write("# Wire RC fitted to extraction\n")
            handle.write(f"# Generated by flow/rc_fit.py from a routed layout and its typical-corner SPEF.\n")
            handle.write("# Values hold at the typical corner; flow/set_rc.tcl scales them by corner.\n")
            for layer in LAYERS:
                r, c = fitted[layer]
                handle.write(f"set ::msc_layer_rc({layer}) {{{r:.5e} {c:.5e}}}\n")
            for via in VIAS:
                handle.write(f"set ::msc_via_r({via}) {fitted[via][0]:.4e}\n")
            handle.write(f"set ::msc_wire_rc(signal) {{{wire_r:.5e} {wire_c:.5e}}}\n")
            handle.write(f"set ::msc_wire_detour {detour:.4f}\n")
        print(f"rc_fit: wrote {args.tcl}")


if __name__ == "__main__":
    main()
