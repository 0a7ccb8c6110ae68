#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rclk_tree.py  Read clock trees of a routed DEF, level by level
# ------------------------------------------------------------------------------

import re
import sys
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from hold_chains import read_lefs, components  # noqa: E402

UNITS = 1000.0


def routed_nets(path, wanted):
    """net -> (pins, routed length in um) for nets in wanted, or all clock-tree nets"""
    found = {}
    section = False
    name = None
    for line in open(path):
        if not section:
            section = line.startswith("NETS")
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            words = stripped.split()
            name = words[1]
            keep = wanted(name)
            if keep:
                found[name] = [[], 0.0]
            tail = words[2:]
        else:
            if name not in found:
                continue
            tail = stripped.split()
        if name not in found:
            continue
        record = found[name]
        pins_part = True
        index = 0
        while index < len(tail):
            word = tail[index]
            if word in ("+", "NEW") or word.startswith("+"):
                pins_part = False
            if pins_part and word == "(":
                record[0].append((tail[index + 1], tail[index + 2]))
                index += 4
                continue
            if not pins_part and word == "(" and index + 2 < len(tail):
                # a wire segment: ( x y ) ( x' y' ) with * for a repeated value
                if index + 6 < len(tail) and tail[index + 3] == ")" and tail[index + 4] == "(":
                    x0, y0 = tail[index + 1], tail[index + 2]
                    x1, y1 = tail[index + 5], tail[index + 6]
                    if re.fullmatch(r"-?\d+", x0) and re.fullmatch(r"-?\d+", y0):
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        if re.fullmatch(r"-?\d+", x1) and re.fullmatch(r"-?\d+", y1):
                            record[1] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / UNITS
                    index += 8
                    continue
            index += 1
    return found


def main():
    final_def = sys.argv[1]
    cells = components(final_def)
    nets = routed_nets(final_def, lambda name: "rclk" in name or name.startswith("macro_clock"))
    by_pin = {}
    for net, (pins, length) in nets.items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = net
    for lane in ("a", "b"):
        port = f"rclk_{lane}"
        start = [n for n, (pins, _) in nets.items() if ("PIN", port) in pins]
        print(f"lane {lane}: port net {start}")
        queue = [(start[0], 0)]
        seen = set()
        levels = Counter()
        while queue:
            net, level = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            pins, length = nets[net]
            loads = [(i, p) for i, p in pins if i != "PIN" and p != "Y"]
            driver = [i for i, p in pins if p == "Y"]
            sinks = Counter()
            for inst, pin in loads:
                master = cells[inst][0]
                if re.match(r"BUF|INV", master):
                    child = by_pin.get((inst, "Y"))
                    if child:
                        queue.append((child, level + 1))
                    sinks["buffer"] += 1
                elif master.startswith("fake"):
                    sinks["macro"] += 1
                else:
                    sinks["flop"] += 1
            drive = driver[0] if driver else "port"
            master = cells[drive][0] if drive in cells else "port"
            place = cells[drive][1:] if drive in cells else ("", "")
            place = tuple(p / UNITS for p in place) if place[0] != "" else place
            levels[(level, master)] += 1
            print(f"  level {level} {drive:32s} {master:22s} at {place} wire {length:7.1f} um loads {dict(sinks)}")
        print(f"  cells by level and master: {sorted(levels.items())}")


if __name__ == "__main__":
    main()
