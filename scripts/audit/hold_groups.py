#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_groups.py  Hold chains grouped by endpoint, with path figures
# ------------------------------------------------------------------------------

import json
import re
import statistics
import sys
from collections import defaultdict

PIN_LINE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+) \((\S+)\)")
IN_OUT = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+) \((in|out)\)")


def parse_paths(path):
    """Each path of a full_clock min report as a dict."""
    paths = []
    block = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            block = {"start": line.split()[1], "lines": []}
            paths.append(block)
        elif block is not None:
            block["lines"].append(line.rstrip("\n"))
    return [figures(p) for p in paths]


def figures(block):
    result = {"start": block["start"], "end": None, "group": None, "launch": None, "capture": None,
              "input_delay": 0.0, "arrival": None, "uncertainty": 0.0, "crpr": 0.0, "library": 0.0,
              "required": None, "slack": None, "buffers": [], "buffer_delay": 0.0, "end_pin": None,
              "start_clock": None, "end_clock": None}
    side = "launch"
    last_total = 0.0
    previous_hold = False
    last_pin = None
    for line in block["lines"]:
        if line.startswith("Endpoint:"):
            result["end"] = line.split()[1]
            continue
        if line.startswith("Path Group:"):
            result["group"] = line.split()[2]
            continue
        match = re.match(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)", line)
        if match:
            result["start_clock" if side == "launch" else "end_clock"] = match.group(3)
            last_total = float(match.group(2))
            continue
        match = re.match(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?input external delay", line)
        if match:
            result["input_delay"] = float(match.group(1))
            result["launch"] = last_total
            last_total = float(match.group(2))
            continue
        match = re.match(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?output external delay", line)
        if match:
            result["capture"] = last_total
            continue
        match = re.match(r"^\s+(-?[\d.]+)\s+data arrival time", line)
        if match and result["arrival"] is None:
            result["arrival"] = float(match.group(1))
            result["end_pin"] = last_pin
            side = "capture"
            continue
        for key, label in (("crpr", "clock reconvergence pessimism"), ("uncertainty", "clock uncertainty"),
                           ("library", "library hold time")):
            match = re.match(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+" + label, line)
            if match:
                result[key] = float(match.group(1))
        match = re.match(r"^\s+(-?[\d.]+)\s+data required time", line)
        if match and result["required"] is None:
            result["required"] = float(match.group(1))
            continue
        match = re.match(r"^\s+(-?[\d.]+)\s+slack", line)
        if match:
            result["slack"] = float(match.group(1))
            continue
        match = PIN_LINE.match(line) or IN_OUT.match(line)
        if match:
            increment, total, pin = float(match.group(1)), float(match.group(2)), match.group(3)
            if side == "launch":
                if result["launch"] is None and pin.startswith(result["start"] + "/"):
                    result["launch"] = total
                is_hold = re.fullmatch(r"hold\d+/Y", pin) is not None
                if is_hold:
                    result["buffers"].append(pin[:-2])
                    result["buffer_delay"] += increment
                elif re.fullmatch(r"hold\d+/A", pin) and previous_hold:
                    result["buffer_delay"] += increment
                previous_hold = is_hold
                last_pin = pin
            elif result["capture"] is None and result["end"] and pin.startswith(result["end"] + "/"):
                result["capture"] = total
            last_total = total
    return result


def classify(path):
    start, end, pin = path["start"], path["end"], path["end_pin"] or ""
    clocks = {path["start_clock"], path["end_clock"]}
    start_port = "/" not in start
    end_is_macro = end.endswith("u_macro")
    start_is_macro = start.endswith("u_macro")
    if pin.endswith("/SI"):
        if clocks == {"clk_core", "clk_cfg"}:
            return "scan link, clk_core and clk_cfg"
        if start_port:
            return "scan link, scan_in port"
        return "scan link, same clock"
    if start_port and re.match(r"phy_[ab]_rd_", start):
        return "read lane ports to capture flops"
    if "capture_data_q" in start and end_is_macro:
        return "capture flops to FIFO macros"
    if start_port and start.startswith("mesh_"):
        return "mesh inputs to H0" if "u_host/h0" in end else "mesh inputs, other"
    if start_port:
        return "other input ports"
    if clocks == {"clk_core", "clk_cfg"}:
        return "clk_core and clk_cfg, functional"
    if start_is_macro:
        return "macro outputs to registers"
    if end_is_macro:
        return "registers to macro inputs"
    if "/" not in end:
        return "registers to output ports"
    return "other register paths"


def unit(name):
    return name.split("/")[0] if "/" in name else "port"


def main():
    chains_file, hold_reports, setup_report, output = sys.argv[1], sys.argv[2].split(","), sys.argv[3], sys.argv[4]
    chains = json.load(open(chains_file))
    chain_of = {}
    for index, chain in enumerate(chains):
        for name in chain["buffers"]:
            chain_of[name] = index

    setup = {}
    if setup_report != "-":
        for line in open(setup_report):
            words = line.split()
            if len(words) == 6 and words[5] in ("(MET)", "(VIOLATED)") and re.fullmatch(r"-?[\d.]+", words[4]):
                slack = float(words[4])
                setup[words[0]] = min(slack, setup.get(words[0], slack))

    best = {}
    mode_of = {}
    for report in hold_reports:
        mode = re.search(r"_(func|shift)_", report).group(1)
        for path in parse_paths(report):
            if path["slack"] is None:
                continue
            path["mode"] = mode
            path["slack_bare"] = path["slack"] - path["buffer_delay"]
            for name in set(path["buffers"]):
                index = chain_of.get(name)
                if index is None:
                    continue
                if index not in best or path["slack_bare"] < best[index]["slack_bare"]:
                    best[index] = path

    groups = defaultdict(lambda: {"buffers": 0, "area": 0.0, "chains": 0, "measured": 0, "paths": [],
                                  "stages": defaultdict(int), "modes": defaultdict(int), "units": defaultdict(int),
                                  "x2": 0, "x4": 0})
    for index, chain in enumerate(chains):
        path = best.get(index)
        if path is None:
            name = "not on a worst hold path under 150 ps"
        else:
            name = classify(path)
        group = groups[name]
        count = len(chain["buffers"])
        group["buffers"] += count
        group["area"] += chain["area"]
        group["chains"] += 1
        for master, number in chain["masters"].items():
            group["x2" if "BUFx2" in master else "x4"] += number
        for stage, number in chain["stages"].items():
            group["stages"][stage] += number
        if path is not None:
            group["measured"] += 1
            group["modes"][path["mode"]] += count
            group["units"][unit(path["start"]) + " > " + unit(path["end"])] += count
            record = dict(path)
            record["count"] = count
            record["setup"] = setup.get(path["end_pin"]) if path["end_pin"] else None
            group["paths"].append(record)

    def median(values):
        values = [v for v in values if v is not None]
        return statistics.median(values) if values else float("nan")

    def spread(values):
        values = sorted(v for v in values if v is not None)
        if not values:
            return "-"
        return "%.1f / %.1f / %.1f" % (values[len(values) // 10], statistics.median(values), values[(len(values) * 9) // 10])

    lines = []
    total = sum(g["buffers"] for g in groups.values())
    total_area = sum(g["area"] for g in groups.values())
    lines.append("total %d buffers, %.1f um2, %d chains" % (total, total_area, sum(g["chains"] for g in groups.values())))
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["buffers"]):
        paths = group["paths"]
        lines.append("")
        lines.append("== %s: %d buffers (%d BUFx2, %d BUFx4), %.1f um2, %d chains, %d measured" %
                     (name, group["buffers"], group["x2"], group["x4"], group["area"], group["chains"], group["measured"]))
        lines.append("   stages %s, modes %s" % (dict(group["stages"]), dict(group["modes"])))
        top_units = sorted(group["units"].items(), key=lambda item: -item[1])[:6]
        lines.append("   units (start > end, buffers) %s" % top_units)
        if not paths:
            continue
        lines.append("   figures at FF, 10th / median / 90th percentile (ps)")
        lines.append("     launch clock     %s" % spread([p["launch"] for p in paths]))
        lines.append("     capture clock    %s" % spread([p["capture"] for p in paths]))
        lines.append("     capture-launch   %s" % spread([p["capture"] - p["launch"] for p in paths
                                                        if p["capture"] is not None and p["launch"] is not None]))
        lines.append("     input delay      %s" % spread([p["input_delay"] for p in paths]))
        lines.append("     data, buffered   %s" % spread([p["arrival"] - p["launch"] for p in paths if p["launch"] is not None]))
        lines.append("     data, bare       %s" % spread([p["arrival"] - p["launch"] - p["buffer_delay"] for p in paths
                                                        if p["launch"] is not None]))
        lines.append("     hold requirement %s" % spread([p["library"] + p["uncertainty"] + p["crpr"] for p in paths]))
        lines.append("     slack, buffered  %s" % spread([p["slack"] for p in paths]))
        lines.append("     slack, bare      %s" % spread([p["slack_bare"] for p in paths]))
        lines.append("     setup slack SS   %s" % spread([p["setup"] for p in paths]))
        bare_met = sum(p["count"] for p in paths if p["slack_bare"] >= 0)
        lines.append("     buffers whose path meets hold bare: %d; under 12 ps bare: %d; under 0 bare: %d" %
                     (bare_met, sum(p["count"] for p in paths if p["slack_bare"] < 12),
                      sum(p["count"] for p in paths if p["slack_bare"] < 0)))
        for shift in (10, 20, 25, 30, 40, 110):
            saved = sum(p["count"] for p in paths if p["slack_bare"] + shift >= 12)
            lines.append("     a clock or launch change of %3d ps leaves %5d buffers' paths at 12 ps bare" % (shift, saved))
        worst = sorted(paths, key=lambda p: p["slack_bare"])[:3]
        for p in worst:
            lines.append("     e.g. %s -> %s (%s), %s>%s, launch %.1f capture %s bare slack %.1f, %d buffers %.1f ps" %
                         (p["start"], p["end_pin"], p["mode"], p["start_clock"], p["end_clock"], p["launch"] or 0,
                          p["capture"], p["slack_bare"], len(p["buffers"]), p["buffer_delay"]))
    open(output, "w").write("\n".join(lines) + "\n")
    json.dump({name: {k: v for k, v in g.items() if k != "paths"} for name, g in groups.items()},
              open(output.replace(".txt", ".json"), "w"), default=dict)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
