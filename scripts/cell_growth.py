#!/usr/bin/env python3
"""Standard-cell area of a level at each stage after placement, by class of cell.

usage: scripts/cell_growth.py LEF_LIST STAGE=DEF [STAGE=DEF ...]

The first DEF is the placed level. Each later one is compared with the one
before it: cells added by name class, cells taken away, and the area that
resizing of kept cells changed. Hold cells are traced to the pins that they
serve. Fill, tap and end cells are left out, as in the utilization figure.
"""
import collections
import re
import sys

CLASSES = [
    ("clock tree", r"^(clkbuf|clkload|clkinv|cts_|delaybuf)"),
    ("hold repair", r"^hold\d"),
    ("setup repair", r"^(rebuffer|split|gate_clone|clone)|_clone\d*$"),
    ("slew, load and fanout repair", r"^(fanout|load_slew|max_length|max_cap|wire\d)"),
    ("antenna diodes", r"^ANTENNA"),
    ("port buffers", r"^(input|output|port_buffer)\d"),
]
LEFT_OUT = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}


def read_lefs(paths):
    sizes = {}
    kinds = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    kinds[name] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, kinds


def read_def(path, want_nets):
    cells = {}
    nets = []
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    fields = statement.split()
                    if fields[0] == "-":
                        cells[fields[1].replace("\\", "")] = fields[2]
                    statement = ""
            elif section == "NETS" and want_nets:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    head = statement.split("+", 1)[0]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    nets.append([(inst.replace("\\", ""), pin) for inst, pin in pins])
                    statement = ""
    if not cells:
        sys.exit(f"cell_growth: no components in {path}")
    return cells, nets


def kind_of(name, master, kinds):
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    return "other"


def counted(cells, sizes, kinds):
    result = {}
    for name, master in cells.items():
        if master not in sizes:
            sys.exit(f"cell_growth: no LEF size for {master}")
        if kinds.get(master, "CORE").startswith("BLOCK") or kinds.get(master) in LEFT_OUT:
            continue
        result[name] = master
    return result


def hold_sinks(cells, nets, new):
    # each new hold cell's output net, followed through further hold cells
    drives = {}
    for pins in nets:
        for inst, pin in pins:
            if inst in cells and re.match(r"^hold\d", inst) and pin in ("X", "Y", "Z", "Q"):
                drives[inst] = pins
    sinks = collections.Counter()
    for inst in drives:
        if inst not in new:
            continue
        seen = {inst}
        todo = [inst]
        while todo:
            current = todo.pop()
            for load, pin in drives[current]:
                if load == current:
                    continue
                if load in drives and load not in seen:
                    seen.add(load)
                    todo.append(load)
                elif load not in drives:
                    master = cells.get(load, "PIN" if load == "PIN" else "?")
                    sinks[sink_group(load, pin, master)] += 1
    return sinks


def sink_group(inst, pin, master):
    if inst == "PIN":
        return "output port"
    if master.startswith("RM_IHPSG13"):
        return f"memory pin {re.sub(r'[0-9]+$', '', pin.split('[')[0])}"
    if master == "kpt_part":
        return "partition input"
    group = re.sub(r"\[\d+\]", "", inst)
    group = re.sub(r"_\d+$", "", group)
    group = ".".join(group.split(".")[:2])
    return f"{group} ({pin})"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    sizes, kinds = read_lefs(sys.argv[1].split())
    stages = [argument.split("=", 1) for argument in sys.argv[2:]]
    previous = None
    previous_name = None
    first_area = None
    for index, (stage, path) in enumerate(stages):
        last = index == len(stages) - 1
        raw, nets = read_def(path, True)
        cells = counted(raw, sizes, kinds)
        area = sum(sizes[m] for m in cells.values())
        if first_area is None:
            first_area = area
            print(f"{stage}: {len(cells)} cells, {area:.0f} um2")
        else:
            added = collections.defaultdict(lambda: [0, 0.0])
            removed = collections.defaultdict(lambda: [0, 0.0])
            resized = [0, 0.0]
            for name, master in cells.items():
                if name not in previous:
                    entry = added[kind_of(name, master, kinds)]
                    entry[0] += 1
                    entry[1] += sizes[master]
                elif previous[name] != master:
                    resized[0] += 1
                    resized[1] += sizes[master] - sizes[previous[name]]
            for name, master in previous.items():
                if name not in cells:
                    entry = removed[kind_of(name, master, kinds)]
                    entry[0] += 1
                    entry[1] += sizes[master]
            print(f"{previous_name} to {stage}: {len(cells)} cells, {area:.0f} um2 "
                  f"({100.0 * (area / first_area - 1):+.2f}% on placement)")
            for label in sorted(set(added) | set(removed)):
                plus = added.get(label, [0, 0.0])
                minus = removed.get(label, [0, 0.0])
                print(f"  {label:30s} +{plus[0]:5d} cells {plus[1]:+10.0f} um2"
                      f"   -{minus[0]:5d} cells {-minus[1]:+10.0f} um2")
            print(f"  {'resized':30s}  {resized[0]:5d} cells {resized[1]:+10.0f} um2")
            new = {n for n in cells if n not in previous}
            sinks = hold_sinks(raw, nets, new)
            if sinks:
                print("  pins served by the new hold cells:")
            for group, count in sinks.most_common(12):
                print(f"  {count:7d} {group}")
        if last:
            holds = [n for n in cells if re.match(r"^hold\d", n)]
            hold_area = sum(sizes[cells[n]] for n in holds)
            masters = collections.Counter(cells[n] for n in holds)
            print(f"hold cells in {stage}: {len(holds)}, {hold_area:.0f} um2, "
                  + ", ".join(f"{count} {m.replace('sg13g2_', '')}" for m, count in masters.most_common()))
        previous = cells
        previous_name = stage


main()
