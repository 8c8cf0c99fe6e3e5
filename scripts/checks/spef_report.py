# usage: python3 scripts/checks/spef_report.py LABEL NETLIST.v DESIGN REPORT SPEF_SS SPEF_TT SPEF_FF
# Holds each corner's SPEF against the flat netlist it was extracted from, as set out in "Reading a SPEF File"
# (Standard SPEF File Sections) and "What is inside a SPEF file, and what do you check in it?" (What To Check).
import hashlib
import os
import re
import sys
import traceback
from collections import defaultdict

CORNERS = ("SS", "TT", "FF")
UNITS = {"T_UNIT": "1 NS", "C_UNIT": "1 PF", "R_UNIT": "1 OHM", "L_UNIT": "1 HENRY"}
HEADER = ("SPEF", "DESIGN", "PROGRAM", "VERSION", "DESIGN_FLOW", "DIVIDER", "DELIMITER", "BUS_DELIMITER", *UNITS)
SUPPLIES = {"VDD", "VSS"}
TINY_PF = 1e-6
SHOWN = 5

label = sys.argv[1] if len(sys.argv) > 1 else ""
report = []


def finish(verdict):
    report.append(verdict)
    os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
    with open(report_path, "w") as file:
        file.write("\n".join(report) + "\n")
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


def fail(reason):
    finish(f"FAIL  check-spef {label}  {reason}")


def crash(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    print(f"FAIL  check-spef {label}  crashed on {kind.__name__}: {error}")


sys.excepthook = crash

if len(sys.argv) != 8:
    print("FAIL  check-spef  usage: spef_report.py LABEL NETLIST.v DESIGN REPORT SPEF_SS SPEF_TT SPEF_FF")
    sys.exit(1)
netlist, design, report_path = sys.argv[2:5]
spefs = dict(zip(CORNERS, sys.argv[5:8]))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def shown(names, count=SHOWN):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


for path in (netlist, *spefs.values()):
    if not os.path.isfile(path):
        fail(f"missing file {path}")

# netlist tokens
text = open(netlist, errors="replace").read()
if not text.strip():
    fail(f"empty file {netlist}")
pattern = re.compile(r"(\s+|//[^\n]*|/\*.*?\*/)|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][\w?]+|\d+)|(.)", re.S)
statements = [[]]
line = 1
for match in pattern.finditer(text):
    space, escaped, word, number, mark = match.groups()
    if space is not None:
        line += space.count("\n")
    elif escaped is not None:
        statements[-1].append(("name", unescape(escaped), line))
    elif word is not None:
        statements[-1].append(("word", word, line))
    elif number is not None:
        statements[-1].append(("number", number, line))
    if word == "endmodule" or mark == ";":
        statements.append([])
    elif mark is not None:
        statements[-1].append(("mark", mark, line))

# one module of the netlist, bit by bit
vectors = {}
ports = []
supplies = set(SUPPLIES)
declared = set()
aliases = []
tied = set()
pins = []
cells = {}
constant_pins = 0
modules = []
inside = False


class Unparsed(Exception):
    pass


def take(tokens, at, mark):
    if at >= len(tokens) or tokens[at][1] != mark:
        raise Unparsed
    return at + 1


def span(high, low):
    step = 1 if low >= high else -1
    return range(high, low + step, step)


def number_at(tokens, at):
    if at >= len(tokens) or tokens[at][0] != "number" or not tokens[at][1].isdigit():
        raise Unparsed
    return int(tokens[at][1])


def expression(tokens, at):
    if at >= len(tokens):
        raise Unparsed
    kind, value, _ = tokens[at]
    if value == "{" and kind == "mark":
        found = []
        at += 1
        while True:
            part, at = expression(tokens, at)
            found += part
            if at < len(tokens) and tokens[at][1] == "}":
                return found, at + 1
            at = take(tokens, at, ",")
    if kind == "number":
        size = value.split("'")[0] if "'" in value else ""
        return [None] * (int(size) if size else 1), at + 1
    if kind not in ("name", "word"):
        raise Unparsed
    at += 1
    if at < len(tokens) and tokens[at][1] == "[":
        high = low = number_at(tokens, at + 1)
        at += 2
        if tokens[at][1] == ":":
            low = number_at(tokens, at + 1)
            at += 2
        at = take(tokens, at, "]")
        return [f"{value}[{index}]" for index in span(high, low)], at
    if value in vectors:
        return [f"{value}[{index}]" for index in span(*vectors[value])], at
    return [value], at


def declaration(tokens):
    at = 1
    if at < len(tokens) and tokens[at][1] in ("wire", "reg"):
        at += 1
    bounds = None
    if at < len(tokens) and tokens[at][1] == "[":
        bounds = (number_at(tokens, at + 1), number_at(tokens, at + 3))
        at = take(tokens, at + 2, ":") + 1
        at = take(tokens, at, "]")
    names = []
    while at < len(tokens):
        if tokens[at][0] not in ("name", "word"):
            raise Unparsed
        names.append(tokens[at][1])
        at += 1
        if at < len(tokens):
            at = take(tokens, at, ",")
    if not names:
        raise Unparsed
    bits = []
    for name in names:
        if bounds:
            vectors[name] = bounds
            bits += [f"{name}[{index}]" for index in span(*bounds)]
        else:
            bits.append(name)
    return bits


for tokens in statements:
    if not tokens:
        continue
    head = tokens[0][1] if tokens[0][0] == "word" else None
    try:
        if head == "module":
            inside = len(tokens) > 1 and tokens[1][1] == design
            modules.append(tokens[1][1] if len(tokens) > 1 else "")
        elif head == "endmodule":
            inside = False
        elif not inside:
            continue
        elif head in ("input", "output", "inout"):
            ports += declaration(tokens)
        elif head in ("wire", "tri", "supply0", "supply1"):
            bits = declaration(tokens)
            declared.update(bits)
            if head.startswith("supply"):
                supplies.update(bits)
        elif head == "assign":
            left, at = expression(tokens, 1)
            at = take(tokens, at, "=")
            right, at = expression(tokens, at)
            if at != len(tokens) or len(left) != len(right) or None in left:
                raise Unparsed
            for target, source in zip(left, right):
                if source is None:
                    tied.add(target)
                else:
                    aliases.append((target, source))
        elif len(tokens) > 2 and tokens[1][0] in ("name", "word") and tokens[2][1] == "(":
            instance = tokens[1][1]
            cells[instance] = tokens[0][1]
            at = 3
            while tokens[at][1] != ")":
                at = take(tokens, at, ".")
                pin = tokens[at][1]
                at = take(tokens, at + 1, "(")
                bits = []
                bus = tokens[at][1] == "{"
                if tokens[at][1] != ")":
                    bits, at = expression(tokens, at)
                at = take(tokens, at, ")")
                if tokens[at][1] == ",":
                    at += 1
                bus = bus or len(bits) > 1
                for index, net in zip(range(len(bits) - 1, -1, -1), bits):
                    if net is None:
                        constant_pins += 1
                    else:
                        pins.append((net, instance, f"{pin}[{index}]" if bus else pin))
            if at != len(tokens) - 1:
                raise Unparsed
        else:
            raise Unparsed
    except (Unparsed, IndexError, ValueError):
        fail(f"{netlist} line {tokens[0][2]} unparsed: {' '.join(token[1] for token in tokens[:6])}")

if design not in modules:
    fail(f"{netlist} holds no module {design} (modules: {shown(modules) or 'none'})")

# nets joined by assign statements
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for target, source in aliases:
    if root(target) != root(source):
        parent[root(target)] = root(source)

every_name = declared | set(ports) | tied | {net for net, _, _ in pins} | {name for pair in aliases for name in pair}
group_of = {name: root(name) for name in every_name}
names_of = defaultdict(set)
links_of = defaultdict(set)
for name, group in group_of.items():
    names_of[group].add(name)
for port in ports:
    links_of[group_of[port]].add(("P", port))
for net, instance, pin in pins:
    links_of[group_of[net]].add(("I", instance, pin))

# A net tied to a constant by assign is left out only while it reaches no cell pin, as it then has no wire to
# extract; once it reaches a pin it is routed like any other net and must have its D_NET.
supply_groups = {group_of[name] for name in supplies if name in group_of}
pinned = {group for group, links in links_of.items() if any(link[0] == "I" for link in links)}
tied_groups = {group_of[name] for name in tied} - pinned
connected = {group for group, links in links_of.items() if len(links) >= 2}
required = connected - supply_groups - tied_groups

report.append(f"check-spef {label}: netlist {netlist}, design {design}")
report.append(f"  {len(cells)} instances, {len(set(ports))} port bits, {len(names_of)} nets after {len(aliases)} assign aliases")
report.append(f"  {len(required)} nets of two or more pins or ports, to be annotated")
report.append("  left out, a net falling under one or more of:")
supply_names = shown(name for group in supply_groups for name in names_of[group])
tied_names = shown(name for group in tied_groups for name in names_of[group])
report.append(f"    supply nets VDD, VSS and supply0/supply1: {supply_names or 'none in this netlist'}")
report.append(f"    nets tied to a constant by assign with no cell pin: {tied_names or 'none'}")
report.append(f"    nets of one connection or none: {len(names_of) - len(connected)}")
report.append(f"  {constant_pins} cell pins tied to a constant in the netlist itself, with no net")
if len(modules) > 1:
    report.append(f"  other modules in the file, not read: {shown(set(modules) - {design})}")


def read_spef(path):
    header = {}
    names = {}
    spef_ports = set()
    nets = {}
    duplicates = []
    instance_cells = {}
    section = "header"
    current = None
    delimiter = ":"
    number, line = 0, ""

    def unparsed():
        fail(f"{path} line {number} unparsed: {line.strip()[:80]}")

    def mapped(token):
        if token.startswith("*"):
            if token not in names:
                unparsed()
            return names[token]
        return unescape(token)

    with open(path, errors="replace") as file:
        for number, line in enumerate(file, 1):
            if section == "body":
                if line.startswith("*END"):
                    section = "between"
                elif line.startswith("*D_NET"):
                    fail(f"{path} line {number}: D_NET {current} has no *END")
                continue
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]

            if section in ("dnet", "conn") and key == "*D_NET":
                fail(f"{path} line {number}: D_NET {current} has no *END")
            if key == "*D_NET":
                if len(words) != 3:
                    unparsed()
                current = mapped(words[1])
                try:
                    capacitance = float(words[2])
                except ValueError:
                    unparsed()
                if current in nets:
                    duplicates.append(current)
                nets[current] = [capacitance, set(), False]
                section = "dnet"
            elif section == "dnet" and key == "*CONN":
                section = "conn"
            elif section in ("dnet", "conn") and key in ("*CAP", "*RES", "*INDUC"):
                section = "body"
            elif section in ("dnet", "conn") and key == "*END":
                section = "between"
            elif section == "conn" and key in ("*I", "*P"):
                if len(words) < 3 or words[2] not in ("I", "O", "B"):
                    unparsed()
                links, loaded = nets[current][1], words[2] == "B"
                if key == "*P":
                    links.add(("P", mapped(words[1])))
                    loaded = loaded or words[2] == "O"
                else:
                    split = re.fullmatch(rf"(.*[^\\]){re.escape(delimiter)}(.+)", words[1])
                    if not split:
                        unparsed()
                    instance = mapped(split.group(1))
                    links.add(("I", instance, unescape(split.group(2))))
                    loaded = loaded or words[2] == "I"
                    if "*D" in words[3:-1]:
                        instance_cells[instance] = words[words.index("*D") + 1]
                nets[current][2] = nets[current][2] or loaded
            elif section in ("dnet", "conn", "between"):
                unparsed()
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif section == "map" and re.fullmatch(r"\*\d+", key) and len(words) == 2:
                names[key] = unescape(words[1])
            elif section == "ports" and not key.startswith("*") and len(words) >= 2:
                spef_ports.add(mapped(key))
            elif section == "header" and key.startswith("*"):
                header[key[1:]] = line.strip()[len(key):].strip()
                if key == "*DELIMITER" and len(words) == 2:
                    delimiter = words[1]
            else:
                unparsed()
    if section in ("dnet", "conn"):
        fail(f"{path} ends inside D_NET {current}")
    return header, spef_ports, nets, duplicates, instance_cells


# each distinct file read once
digests = {}
for corner, path in spefs.items():
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    digests[corner] = digest.hexdigest()
    if os.path.getsize(path) == 0:
        fail(f"empty file {path}")
readings = {}
for corner, digest in digests.items():
    if digest not in readings:
        readings[digest] = read_spef(spefs[corner])

reasons = defaultdict(list)
figures = {}
for corner, path in spefs.items():
    header, spef_ports, nets, duplicates, instance_cells = readings[digests[corner]]
    problems = []
    report.append("")
    report.append(f"{corner}  {path}  (corner from the argument order; the SPEF header has no corner field)")
    for key in HEADER:
        report.append(f"  *{key} {header[key]}" if key in header else f"  *{key} missing")
    for key, value in header.items():
        if key not in HEADER:
            report.append(f"  *{key} {value}")

    # header lines and units
    absent = [key for key in HEADER if key not in header]
    if absent:
        problems.append(f"no *{' *'.join(absent)} line")
    for key, wanted in UNITS.items():
        words = header.get(key, "").split()
        try:
            right = len(words) == 2 and float(words[0]) == 1.0 and words[1] == wanted.split()[1]
        except ValueError:
            right = False
        if key in header and not right:
            problems.append(f"*{key} {header[key]}, wanted {wanted}")
    spef_design = header.get("DESIGN", "").strip('"')
    if "DESIGN" in header and spef_design != design:
        problems.append(f"*DESIGN {spef_design}, netlist design {design}")
    if "BUS_DELIMITER" in header and header["BUS_DELIMITER"] != "[]":
        problems.append(f"*BUS_DELIMITER {header['BUS_DELIMITER']}, the netlist's bus bits are read with []")

    # nets against the netlist
    missing = [group for group in required if not names_of[group] & nets.keys()]
    extra = [name for name in nets if name not in group_of]
    differ = [name for name, (_, links, _) in nets.items() if name in group_of and links != links_of[group_of[name]]]
    resized = [f"{instance} {cell} (netlist {cells.get(instance, 'none')})"
               for instance, cell in instance_cells.items() if cells.get(instance) != cell]
    zero = [name for name, (capacitance, _, _) in nets.items() if capacitance == 0]
    zero_loaded = [name for name in zero if nets[name][2]]
    tiny = [name for name, (capacitance, _, _) in nets.items() if 0 < capacitance < TINY_PF]
    smallest = sorted((capacitance, name) for name, (capacitance, _, _) in nets.items() if capacitance > 0)[:SHOWN]
    total = sum(capacitance for capacitance, _, _ in nets.values())
    netlist_ports = set(ports)
    port_changes = (spef_ports - netlist_ports) | (netlist_ports - spef_ports)

    findings = (
        ([min(names_of[group]) for group in missing], f"of {len(required)} nets of two or more connections with no D_NET"),
        (extra, "D_NET not in the netlist"),
        (duplicates, "D_NET given twice"),
        (differ, "D_NET with other pins or ports than the netlist"),
        (resized, "instances of another cell than the netlist"),
        (port_changes, "ports in only one of SPEF and netlist"),
        (zero_loaded, "D_NET of zero capacitance with a load"),
    )
    report.append(f"  {len(nets)} D_NET, {len(required)} netlist nets of two or more connections")
    report.append(f"  {len(spef_ports)} *PORTS entries, {len(netlist_ports)} netlist port bits")
    for names, text in findings:
        report.append(f"  {len(names)} {text}: {shown(names) or 'none'}")
        if names:
            problems.append(f"{len(names)} {text} ({shown(names, 3)})")
    report.append(f"  {len(zero)} D_NET of zero total capacitance, loaded or not: {shown(zero) or 'none'}")
    report.append(f"  {len(tiny)} D_NET above zero and below {1000 * TINY_PF:g} fF: {shown(tiny) or 'none'}")
    report.append(f"  smallest D_NET: {', '.join(f'{name} {1000 * capacitance:.4f} fF' for capacitance, name in smallest) or 'none'}")
    report.append(f"  total D_NET capacitance {total:.5g} pF, mean {1000 * total / max(len(nets), 1):.3f} fF a net")
    if problems:
        reasons[", ".join(problems)].append(corner)
    report.append(f"  {'; '.join(problems) or 'no findings'}")

    figures[corner] = f"{len(nets)} D_NET, {len(zero)} zero-cap, {total:.5g} pF"
    print(f"{corner}  {path}  *DESIGN {spef_design or 'missing'}, {' '.join(header.get(key, '?') for key in UNITS)}")
    print(f"{corner}  {len(nets)} D_NET, {len(required)} nets to annotate: {len(missing)} missing, {len(extra)} extra,"
          f" {len(zero)} zero-cap ({len(zero_loaded)} loaded), {len(differ)} with other pins; {total:.5g} pF in all")

# same extraction under three names
groups = defaultdict(list)
for corner, digest in digests.items():
    groups[digest].append(corner)
if len(groups) == 1:
    sameness = f"{'/'.join(CORNERS)} byte-identical"
    report.append("")
    report.append(f"{', '.join(CORNERS)} are byte-identical: one extraction written under three corner names,"
                  " not a failure by itself")
else:
    sameness = ", ".join("/".join(corners) for corners in groups.values()) + " differ"
    report.append("")
    report.append(f"corner files: {sameness}")
print(f"corners  {sameness}")

if reasons:
    fail("; ".join(f"{'/'.join(corners)}: {problems}" for problems, corners in reasons.items()))
if len(set(figures.values())) == 1:
    figure = f"{'/'.join(CORNERS)} {figures['SS']}"
else:
    figure = ", ".join(f"{corner} {value}" for corner, value in figures.items())
finish(f"PASS  check-spef {label}  {figure}; {len(required)} nets to annotate, 0 missing, 0 extra; {sameness}")
