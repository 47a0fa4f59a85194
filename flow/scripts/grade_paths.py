#!/usr/bin/env python3
"""Where the period goes: setup at SS by path class, from grade_paths.tcl.

For each class of a level: its endpoints, how many miss and by how much in
all, and the worst path read stage by stage: clock-to-output, cell delay,
wire delay, SRAM access (a macro's clock-to-output), the launch and capture
clock arrivals (their difference is the skew that the path pays), the setup
time and uncertainty, and the external delay of a port. Times in ps.
"""

import argparse
import json
import sys

MACROS = ("fakeram", "fakeregfile")
SLICE_UNITS = {
    "u_state_loop": "state loop and state banks",
    "u_bank_w0": "state loop and state banks",
    "u_bank_w1": "state loop and state banks",
    "u_bank_e0": "state loop and state banks",
    "u_bank_e1": "state loop and state banks",
    "u_accum": "cost accumulators and totals",
    "u_totals": "cost accumulators and totals",
    "u_ctu_log": "CTU log",
    "u_log_ram": "CTU log",
    "u_tile_ctrl": "tile control, bin queue, counters",
    "u_bin_queue": "tile control, bin queue, counters",
    "u_stats": "tile control, bin queue, counters",
}
TOP_PORTS = (
    ("s_axil_", "AXI4-Lite ports"), ("lite_clk", "AXI4-Lite ports"), ("s_bin_", "stream ports"),
    ("s_desc_", "stream ports"), ("m_res_", "stream ports"), ("m_log_", "stream ports"),
)


def unit(name):
    """First level of a pin's instance, or None for a port."""
    if "/" not in name:
        return None
    return name.split("/")[0].split(".")[0]


def slice_class(start, end):
    su, eu = unit(start), unit(end)
    if su is None or eu is None:
        return "slice ports"
    return SLICE_UNITS.get(eu, SLICE_UNITS.get(su, "other"))


def top_class(start, end):
    su, eu = unit(start), unit(end)
    if su is None or eu is None:
        port = start if su is None else end
        for prefix, name in TOP_PORTS:
            if port.startswith(prefix):
                return name
        return "other ports"
    if "u_regs" in (su, eu):
        return "registers"
    if su.startswith("u_slice") and eu in ("u_reduction", "u_log_merge"):
        return "slice totals and log into the reduction and log merge"
    if su in ("u_reduction", "u_log_merge") and eu in ("u_reduction", "u_log_merge"):
        return "inside the reduction and log merge"
    if su == "u_init_engine" and eu.startswith("u_slice"):
        return "init broadcast to the slices"
    if su in ("u_ingress", "u_dispatcher") and eu.startswith("u_slice"):
        return "bins and descriptors to the slices"
    if su.startswith("u_slice") or eu.startswith("u_slice"):
        return "other slice pins"
    return "other"


def stages(check):
    """Stage-by-stage split of one path from report_checks -format json."""
    ps = 1e12
    launch = check["source_clock_path"][-1]["arrival"] * ps if check.get("source_clock_path") else 0.0
    capture_path = check.get("target_clock_path") or []
    capture = capture_path[-1]["arrival"] * ps if capture_path else 0.0
    points = check["source_path"]
    split = {"clock_to_output": 0.0, "cell": 0.0, "wire": 0.0, "sram": 0.0, "external": 0.0}
    first = points[0]
    if unit(first["pin"]) is None:
        split["external"] = first["arrival"] * ps - launch
    elif any(first.get("cell", "").startswith(m) for m in MACROS):
        split["sram"] = first["arrival"] * ps - launch
    else:
        split["clock_to_output"] = first["arrival"] * ps - launch
    for before, after in zip(points, points[1:]):
        delay = (after["arrival"] - before["arrival"]) * ps
        if "capacitance" in after:          # an output pin: the cell's arc
            macro = any(after.get("cell", "").startswith(m) for m in MACROS)
            split["sram" if macro else "cell"] += delay
        else:                               # an input pin: the wire to it
            split["wire"] += delay
    period = check.get("target_clock_period")
    required = check["required_time"] * ps
    arrival = check["data_arrival_time"] * ps
    split.update(launch=launch, capture=capture, skew=launch - capture, margin=check.get("margin", 0.0) * ps,
                 crpr=check.get("crpr", 0.0) * ps, required=required, arrival=arrival,
                 slack=check["slack"] * ps, cells=sum(1 for p in points[1:] if "capacitance" in p))
    return split


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--ends", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--period", type=float, required=True, help="ps")
    args = parser.parse_args()
    classify = slice_class if args.level == "slice" else top_class

    classes = {}
    with open(args.ends) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"grade_paths: {args.ends}:{number}: cannot read '{line.strip()}'")
            end, start, slack = fields[0], fields[1], float(fields[2])
            entry = classes.setdefault(classify(start, end), {"ends": 0, "miss": 0, "tns": 0.0, "worst": None})
            entry["ends"] += 1
            if slack < 0:
                entry["miss"] += 1
                entry["tns"] += slack
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, start, end)
    if not classes:
        sys.exit(f"grade_paths: no endpoint in {args.ends}")
    with open(args.paths) as handle:
        text = handle.read()
    checks = json.loads(text)["checks"] if text.strip() else []
    by_end = {}
    for check in checks:
        by_end.setdefault(check["endpoint"], check)

    print(f"setup at SS, clk period {args.period:.0f} ps, level {args.level}")
    print(f"{'class':55} {'ends':>6} {'miss':>5} {'TNS':>8} {'worst':>7}")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
        print(f"{name:55} {entry['ends']:6d} {entry['miss']:5d} {entry['tns']:8.1f} {entry['worst'][0]:7.1f}")
    print()
    print("worst path of each class, in ps: clock-to-output (or SRAM access, or external delay), cell, wire,")
    print("launch and capture clock arrival (skew = launch - capture), setup time (margin), CRPR")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
        slack, start, end = entry["worst"]
        check = by_end.get(end)
        print(f"- {name}: {start} -> {end}, slack {slack:.1f}")
        if check is None:
            print("    not among the detailed paths")
            continue
        s = stages(check)
        print(f"    clk-to-q {s['clock_to_output']:.1f}, SRAM {s['sram']:.1f}, external {s['external']:.1f}, "
              f"cells {s['cell']:.1f} ({s['cells']} arcs), wire {s['wire']:.1f}, launch {s['launch']:.1f}, "
              f"capture {s['capture']:.1f}, skew {s['skew']:.1f}, setup {s['margin']:.1f}, CRPR {s['crpr']:.1f}")


if __name__ == "__main__":
    main()
