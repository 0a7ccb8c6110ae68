#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_chains.py  Hold buffer chains of a DEF, by stage
# ------------------------------------------------------------------------------

import gzip
import json
import re
import sys
from collections import Counter, defaultdict

KIT = "/opt/orfs/flow/platforms/asap7/lef"
LEFS = [
    f"{KIT}/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{KIT}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{KIT}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{KIT}/fakeram7_64x256.lef",
    f"{KIT}/fakeram7_256x32.lef",
    f"{KIT}/fakeregfile_64x64.lef",
]
HOLD = re.compile(r"^hold\d+$")


def read_lefs():
    size = {}
    direction = {}
    for path in LEFS:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                size[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                direction[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return size, direction


def components(path):
    cells = {}
    section = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if section:
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                x = y = None
                if "(" in words:
                    at = words.index("(")
                    x, y = int(words[at + 1]), int(words[at + 2])
                cells[words[1]] = (words[2], x, y)
    return cells


def nets(path):
    """net name -> list of (instance or PIN, pin name)"""
    found = {}
    section = False
    name = None
    pins = []
    open_net = False
    for line in open(path):
        if not section:
            if line.startswith("NETS"):
                section = True
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            words = stripped.split()
            name = words[1]
            pins = []
            open_net = True
            rest = words[2:]
        elif open_net:
            rest = stripped.split()
        else:
            continue
        index = 0
        while open_net and index < len(rest):
            word = rest[index]
            if word == "(":
                pins.append((rest[index + 1], rest[index + 2]))
                index += 4
                continue
            if word.startswith("+") or word == ";":
                found[name] = pins
                open_net = False
                break
            index += 1
    return found


def main():
    final_def, *stage_defs = sys.argv[1:-1]
    output = sys.argv[-1]
    size, direction = read_lefs()
    cells = components(final_def)
    connections = nets(final_def)

    # stage of each hold buffer: the first stage DEF that has it
    stage_of = {}
    for stage_def in stage_defs:
        stage = stage_def.split("/")[-1].split(".")[0]
        for name in components(stage_def):
            if HOLD.match(name) and name not in stage_of:
                stage_of[name] = stage

    pin_net = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def is_output(inst, pin):
        if inst == "PIN":
            return False
        return direction.get((cells[inst][0], pin)) == "OUTPUT"

    holds = [name for name in cells if HOLD.match(name)]
    hold_set = set(holds)

    # chains: hold buffers joined through nets that one hold buffer drives
    parent = {name: name for name in holds}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in holds:
        net = pin_net.get((name, "Y"))
        for inst, pin in connections.get(net, []):
            if inst in hold_set and pin == "A":
                parent[root(inst)] = root(name)

    chains = defaultdict(list)
    for name in holds:
        chains[root(name)].append(name)

    records = []
    for members in chains.values():
        member_set = set(members)
        heads = [m for m in members
                 if not any(d in member_set for d, p in connections[pin_net[(m, "A")]] if is_output(d, p) or d == "PIN")]
        head_net = pin_net[(heads[0], "A")] if heads else None
        drivers = []
        if head_net:
            for inst, pin in connections[head_net]:
                if inst == "PIN":
                    drivers.append(f"port {pin}")
                elif is_output(inst, pin):
                    drivers.append(f"{inst}/{pin}")
        loads = []
        for m in members:
            for inst, pin in connections.get(pin_net.get((m, "Y")), []):
                if inst in member_set:
                    continue
                if inst == "PIN":
                    loads.append(f"port {pin}")
                else:
                    loads.append(f"{inst}/{pin}")
        records.append({
            "buffers": sorted(members),
            "masters": dict(Counter(cells[m][0] for m in members)),
            "area": sum(size[cells[m][0]] for m in members),
            "stages": dict(Counter(stage_of.get(m, "final") for m in members)),
            "heads": heads,
            "head_net": head_net,
            "drivers": drivers,
            "loads": loads,
            "place": [cells[m][1:] for m in members],
        })

    with open(output, "w") as handle:
        json.dump(records, handle)
    with open(output.replace(".json", ".list"), "w") as handle:
        for index, record in enumerate(records):
            handle.write(f"{index} {' '.join(record['heads'] or record['buffers'][:1])}\n")
    total = Counter()
    area = 0.0
    for record in records:
        total.update(record["masters"])
        area += record["area"]
    stages = Counter()
    for record in records:
        stages.update(record["stages"])
    print(f"hold buffers {sum(total.values())} in {len(records)} chains, area {area:.1f} um2")
    print("masters", dict(total))
    print("stages", dict(stages))


if __name__ == "__main__":
    main()
