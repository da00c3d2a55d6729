"""Readers for the flow's layout inputs."""

import collections
import re
import sys


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            settings[match.group(1)] = value[1:-1].split()
            continue
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    """Size, class and site of each macro of the LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None, "pin_y": None}
                layer = None
            elif words[0] == "SITE" and name is None:
                site = words[1]
            elif words[0] == "SIZE" and site is not None and name is None:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1].rstrip(";")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer == "M4" and masters[name]["pin_y"] is None:
                masters[name]["pin_y"] = (float(words[2]) + float(words[4])) / 2
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters, sites


def read_netlist(path, top):
    """Ports and leaf instances of the top module of a flat netlist."""
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise SystemExit(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.DOTALL)
    body = re.sub(r"//[^\n]*", "", body)

    ports = []
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]+);", body):
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high = int(match.group(3))
                low = int(match.group(4))
                step = 1 if high >= low else -1
                bits = [f"{name}[{index}]" for index in range(low, high + step, step)]
            else:
                bits = [name]
            ports.append((match.group(1), name, bits))

    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.MULTILINE):
        master = match.group(1)
        if master in ("input", "output", "inout", "wire", "assign", "module", "reg", "logic"):
            continue
        instances.append((master, match.group(2).lstrip("\\")))
    return ports, instances


# Units of a flat netlist
UNIT_OF = {"u_host_in": "ports", "u_dev_in": "ports", "u_birsp_in": "ports", "u_init": "u_reset"}
UNITS = {"u_intake", "u_tracker", "u_recall", "u_region", "u_bank0", "u_bank1", "u_bank2", "u_bank3",
         "u_result", "u_ring", "u_reset"} | set(UNIT_OF)
CLOCK = re.compile(r"^(clkbuf_|clock_trunk|clockgate\$)|_clock(_relay)?$")
REPAIR = re.compile(r"^(rebuffer|hold|input|output|load_slew|split|wire)\d")
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLCELL)")
# Nets of more pins are control fans (scan enable, resets) that tell nothing of a unit
LARGEST_NET = 40


def read_def(path):
    """Die, placed components and the pins of each net, without the wiring."""
    components = {}
    nets = {}
    die = None
    scale = 1000.0
    section = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) / scale for value in re.findall(r"-?\d+", line)[:4]]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)(?: .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+))?", line)
                if match and not SKIPPED.match(match.group(2)):
                    place = (int(match.group(3)) / scale, int(match.group(4)) / scale) if match.group(3) else (None, None)
                    components[match.group(1).replace("\\", "")] = (match.group(2), *place, match.group(5))
            elif section == "nets":
                # keep each net's pin list, which ends where its wiring or options start
                if pending or line.lstrip().startswith("- "):
                    pending += line
                    if "+" in line or ";" in line:
                        head = pending.split("+", 1)[0].split(";", 1)[0]
                        name = head.split()[1]
                        nets[name] = [pin.replace("\\", "") for pin in re.findall(r"\( (\S+) \S+ \)", head)]
                        pending = ""
    if die is None or not components:
        sys.exit(f"{path}: no die area or no cell")
    return die, components, nets


def name_group(name):
    if CLOCK.search(name):
        return "clock"
    head = name.split(".")[0].split("/")[0]
    return UNIT_OF.get(head, head) if head in UNITS else None


def label_cells(components, nets):
    """Group of every cell: by its own name, else by the units of the cells that it shares nets with."""
    labels = {}
    for name in components:
        group = name_group(name)
        if group:
            labels[name] = group
    neighbours = collections.defaultdict(list)
    for net, pins in nets.items():
        cells = [pin for pin in pins if pin in components]
        if len(cells) > LARGEST_NET or any(labels.get(cell) == "clock" for cell in cells):
            continue
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)

    # spread the units over the unnamed cells, nearest first
    for _ in range(50):
        found = {}
        for name in components:
            if name in labels:
                continue
            votes = collections.Counter(labels[other] for other in neighbours[name]
                                        if labels.get(other) not in (None, "clock"))
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)

    # repair buffers keep their own colour once they have passed their unit on
    for name in components:
        if REPAIR.match(name):
            labels[name] = "repair"
    return labels
