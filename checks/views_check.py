"""Checks the hand-off views of a block against each other.

    python3 checks/views_check.py --views build/views/aml --block aml \
        --corners slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C \
        --sram-corners slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C \
        --sdc sdc/aml_func.sdc sdc/aml_shift.sdc --setup flow/aml/setup.tcl --timing build/views/aml_timing
"""
import argparse
import collections
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopMetal2"]
SIDES = ("west", "north", "east", "south")
TOLERANCE = 0.0005  # um
SLACK_TOLERANCE = 0.025  # ns
ROUNDING = 0.0015  # ns, two budgets written to three decimals


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as text_file:
            return text_file.read()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = read_text(path).replace("\\\n", " ")
    tokens = [token for token in TOKEN.findall(text) if token.strip() and not token.startswith("/*")]
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        position += 1
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attrs[name] = unquote(tokens[position + 1])
                position += 2
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                    continue
                group.attrs.setdefault(name, []).append(values)
            else:
                raise Unreadable("%s: unexpected '%s' after %s" % (path, tokens[position], name))
            if tokens[position] == ";":
                position += 1
        position += 1

    try:
        if tokens[0] != "library":
            raise Unreadable("%s: no library group" % path)
        position = 1
        library = Group("library", arguments())
        body(library)
    except IndexError:
        raise Unreadable("%s: ends inside a group" % path)
    return library


def table(group):
    values = []
    for row in group.attrs.get("values", [[]])[0]:
        values += [float(value) for value in row.split(",")]
    index = group.attrs.get("index_1", [[""]])[0][0]
    return values, index


# Signal pins of the one cell as {name: (direction, timing groups)}, supply pins as {name: pg_type}
def liberty_pins(library):
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable("%d cells in library %s" % (len(cells), library.args))
    cell = cells[0]
    supplies = {pin.args[0]: pin.attrs.get("pg_type") for pin in cell.children("pg_pin")}
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = (pin.attrs.get("direction"), pin.children("timing"))
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.args[0]] = (pin.attrs.get("direction", bus.attrs.get("direction")), pin.children("timing"))
    return pins, supplies


# LEF
def read_lef(path):
    macro = {"name": None, "size": None, "foreign": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro["name"] is not None:
                raise Unreadable("%s holds more than one macro" % path)
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "FOREIGN":
            macro["foreign"] = (words[1], float(words[2]), float(words[3])) if len(words) >= 4 else (words[1], 0.0, 0.0)
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obstruction"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            elif section == "obstruction":
                macro["obstructions"].setdefault(layer, []).append(rect)
        elif words[0] == "END" and len(words) == 2 and section == "pin" and words[1] in macro["pins"]:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obstruction":
            section = None
    if macro["name"] is None or macro["size"] is None:
        raise Unreadable("%s has no MACRO with a SIZE" % path)
    return macro


# NETLIST
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    if len(modules) != 1:
        raise Unreadable("%s holds %d modules, expected the flat block alone" % (path, len(modules)))
    ports = {}
    loaded = set()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*$", statement)
            if not match:
                raise Unreadable("%s: cannot read the declaration '%s'" % (path, statement.strip()))
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
        elif words[0] in ("wire", "module", "endmodule"):
            continue
        elif words[0] == "assign" or "antenna" not in words[0]:
            # Antenna diodes load a port without timing it
            for expression in re.findall(r"\.[\w$\\]+\s*\(([^()]*)\)", statement) or [statement]:
                for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", expression):
                    loaded.add(name)
    return modules[0], ports, loaded


# SDC
def sdc_ports(text, command):
    found = set()
    for line in text.splitlines():
        if re.match(r"\s*%s\b" % command, line):
            for names in re.findall(r"\[get_ports\s+\{?([^\]\}]*)\}?\]", line):
                found.update(names.split())
    return found


# Commands of a Tcl file without its comments, each on one line
def tcl_commands(text, path):
    commands = []
    command = ""
    for line in text.splitlines():
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        command = command + "\n" + line if command else line
        if balanced(command):
            commands.append(" ".join(command.split()))
            command = ""
    if command:
        raise Unreadable("%s ends inside a command: %s" % (path, command.splitlines()[0]))
    return commands


def balanced(text):
    depth = 0
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
    return depth == 0 and not escaped


ARRIVAL = re.compile(r"set (\w+) \[at_mean_arrival (\w+)\]$")
COUNTED_BUDGET = re.compile(r"(set_input_delay|set_output_delay) \{\*\}\$(\w+) ((?:-[a-z_]+ )*)(-?[0-9]*\.?[0-9]+) (\S.*)$")
TREE_BUILT = re.compile(r"if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\}\s*\{(.*)\}$", re.S)
MAX_TRANSITION = re.compile(r"set_max_transition (-?[0-9]*\.?[0-9]+) \[current_design\]$")
PLAIN_BUDGET = re.compile(r"(set_input_delay|set_output_delay) -clock (\w+) -(max|min) ((?:-[a-z_]+ )*)(-?[0-9]*\.?[0-9]+) (\S.*)$")


# Problems of a hand-off SDC against its mode's SDC, and the shift of each clock's budgets by side
def compare_sdc(committed, handoff, label):
    outside = {}
    expected = []
    for command in committed:
        match = ARRIVAL.match(command)
        if match:
            outside[match.group(1)] = match.group(2)
            continue
        if command.startswith("source "):
            continue
        match = TREE_BUILT.match(command)
        if match:
            # The views are of the routed block, so what the SDC does once the tree is built stands alone
            expected.extend((line.strip(), None, None) for line in match.group(1).split("\n") if line.strip())
            continue
        match = COUNTED_BUDGET.match(command)
        if match and match.group(2) in outside:
            delay, name, options, value, objects = match.groups()
            options = options.split()
            sides = [option[1:] for option in options if option in ("-max", "-min")] or ["max", "min"]
            others = sorted(option for option in options if option not in ("-max", "-min"))
            for side in sides:
                expected.append((command, (delay, outside[name], side, others, objects), float(value)))
        else:
            expected.append((command, None, None))
    problems = []
    shifts = collections.defaultdict(list)
    if len(handoff) != len(expected):
        problems.append("%s: %d commands, %d expected from the mode's SDC" % (label, len(handoff), len(expected)))
    for written, (command, budget, value) in zip(handoff, expected):
        if budget is None:
            if written != command:
                problems.append("%s: '%s' where the mode's SDC has '%s'" % (label, written[:80], command[:80]))
                break
            continue
        match = PLAIN_BUDGET.match(written)
        if not match or (match.group(1), match.group(2), match.group(3), sorted(match.group(4).split()),
                         match.group(6)) != budget:
            problems.append("%s: '%s' where the mode's SDC has '%s'" % (label, written[:80], command[:80]))
            break
        sign = 1 if budget[0] == "set_input_delay" else -1
        shifts[budget[1:3]].append((sign * (float(match.group(5)) - value), written))
    for (clock, side), found in sorted(shifts.items()):
        common = collections.Counter(round(shift, 3) for shift, _ in found).most_common(1)[0][0]
        for shift, written in found:
            if abs(shift - common) > ROUNDING:
                problems.append("%s: '%s' moves its budget by %.3f ns, the other %s -%s budgets by %.3f"
                                % (label, written[:80], shift, clock, side, common))
    return problems, shifts


# FILE REFERENCES
ABSOLUTE = re.compile(r"(?:^|(?<=[\s\"'{\[(=,;:]))~?/[\w.+-]+(?:/[\w.+-]*)*", re.M)
ENVIRONMENT = re.compile(r"\$\{?(?:::)?env\b|\$\{?[A-Z][A-Z0-9_]*\b")
TCL_READS = re.compile(r"(?:^|[;\[])[ \t]*(?:source|include|load|read_\w+)\b.*|\{[ \t]*(?:source|include|load)\b.*", re.M)
REFERENCES = {
    ".lib": [re.compile(r"\binclude_file\s*\(.*")],
    ".v": [re.compile(r"`include\b.*"), re.compile(r"\$readmem[hb]\b.*")],
}
TEXT_VIEWS = (".sdc", ".tcl", ".lib", ".lef", ".v", ".spef", ".csv")
BINARY_VIEWS = (".gds",)


# Each place where a view file names another file, as (line, text); large files are read in pieces
def file_references(path):
    kind = os.path.splitext(path)[1]
    patterns = REFERENCES.get(kind, []) + [ABSOLUTE]
    found = []
    if kind in (".sdc", ".tcl"):
        text = read_text(path)
        code = "\n".join("" if line.lstrip().startswith("#") else line for line in text.splitlines())
        for pattern, body in ((TCL_READS, code), (ABSOLUTE, text), (ENVIRONMENT, text)):
            found += [(body.count("\n", 0, match.start()) + 1, match.group(0).strip())
                      for match in pattern.finditer(body)]
        return first_on_line(found)
    line = 1
    rest = ""
    try:
        with open(path, errors="replace") as view:
            while True:
                piece = view.read(1 << 24)
                text = rest + piece
                cut = text.rfind("\n") + 1 if piece else len(text)
                text, rest = text[:cut], text[cut:]
                for pattern in patterns:
                    found += [(line + text.count("\n", 0, match.start()), match.group(0).strip())
                              for match in pattern.finditer(text)]
                line += text.count("\n")
                if not piece:
                    break
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    return first_on_line(found)


def first_on_line(found):
    first = {}
    for line, text in found:
        first.setdefault(line, text)
    return sorted(first.items())


# SDC TIMING
# One openroad session of a mode and corner: the view netlist, the corner's Liberty and SPEF and one SDC.
# It prints the worst setup and hold slack at every port, of every path group and of all paths.
TIMING_SESSION = r"""
source $::env(SETUP)
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
}
read_liberty $cell_dir/lib/sg13g2_stdcell_$::env(CELL_CORNER).lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_$::env(SRAM_CORNER).lib
}
read_verilog $::env(NETLIST)
link_design $::env(CELL)
read_spef $::env(SPEF)

# Any warning while the SDC is read fails the session
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $::env(SDC)} message]
set text [utl::teeStringEnd]
if {$failed} {
    puts "SDC $message"
    exit 1
}
foreach line [split $text "\n"] {
    if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
        puts "SDC $line"
        exit 1
    }
}

proc slack {value} {
    expr {$value eq "INF" || abs($value) > 1e20 ? "none" : [format %.4f $value]}
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set kind [expr {$name in $clock_ports ? "clock" : [get_property $port direction]}]
    puts "port $name $kind [slack [get_property $port slack_max]] [slack [get_property $port slack_min]]"
}
foreach group [sta::path_group_names] {
    set figures {}
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
        lappend figures [expr {[llength $ends] ? [slack [get_property [lindex $ends 0] slack]] : "none"}]
    }
    puts "group [string map {" " _} $group] - [join $figures]"
}
puts "all paths - [slack [worst_slack -max]] [slack [worst_slack -min]]"
puts "end"
"""


def file_digest(path, digests={}):
    if path not in digests:
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for piece in iter(lambda: source.read(1 << 24), b""):
                digest.update(piece)
        digests[path] = digest.hexdigest()
    return digests[path]


# Files that a Tcl file sources, and theirs, for the key of a session
def sourced(path, found=None):
    found = [] if found is None else found
    for match in re.finditer(r"^\s*source\s+(\S+)", read_text(path), re.M):
        name = match.group(1)
        if "$" in name:
            raise Unreadable("%s sources %s, which the check cannot follow" % (path, name))
        if name not in found:
            found.append(name)
            sourced(name, found)
    return found


# A session's result is kept under a key over the script, the environment, the corners and every file
# that it reads, so that a repeated check reruns only the sessions whose inputs changed.
def session_key(settings, sdc):
    inputs = [settings["SETUP"], settings["NETLIST"], settings["SPEF"], sdc]
    inputs += sourced(settings["SETUP"]) + sourced(sdc)
    key = hashlib.sha256()
    key.update(TIMING_SESSION.encode())
    for name in ("CELL", "CELL_CORNER", "SRAM_CORNER", "PDK_ROOT", "FLOW_HOME"):
        key.update(("%s=%s\n" % (name, settings.get(name, os.environ.get(name)))).encode())
    for path in inputs:
        key.update(("%s %s\n" % (os.path.basename(path), file_digest(path))).encode())
    return key.hexdigest()[:24]


# Slacks of one session as {(port direction, clock, group or all; name; setup or hold): ns, None if unconstrained}
def session_slacks(work, key, settings, sdc):
    result = os.path.join(work, key + ".json")
    if os.path.isfile(result):
        with open(result) as saved:
            return {tuple(item[:3]): item[3] for item in json.load(saved)}
    log = os.path.join(work, key + ".log")
    environment = dict(os.environ, SDC=sdc, **settings)
    try:
        with open(log, "w") as output:
            run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(work, "session.tcl")],
                                 env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable("openroad on %s did not run: %s" % (sdc, error))
    lines = read_text(log).splitlines()
    if run.returncode != 0 or "end" not in lines:
        reason = [line for line in lines if line.startswith(("SDC ", "[ERROR", "Error"))][:1]
        raise Unreadable("openroad on %s failed (%s), log %s"
                         % (sdc, reason[0] if reason else "exit %d" % run.returncode, log))
    slacks = {}
    for line in lines:
        words = line.split()
        if len(words) == 5 and words[0] in ("port", "group", "all"):
            kind = words[2] if words[0] == "port" else words[0]
            for check, value in zip(("setup", "hold"), words[3:]):
                slacks[(kind, words[1], check)] = None if value == "none" else float(value)
    if not slacks:
        raise Unreadable("openroad on %s printed no slack, log %s" % (sdc, log))
    with open(result + ".tmp", "w") as saved:
        json.dump([list(name) + [value] for name, value in sorted(slacks.items())], saved)
    os.replace(result + ".tmp", result)
    return slacks


def corner_conditions(corner):
    match = re.match(r"^[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    if not match:
        raise Unreadable("corner name %s does not give voltage and temperature" % corner)
    voltage = float("%s.%s" % (match.group(1), match.group(2)))
    temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
    return voltage, temperature


def nonzero(group, names):
    values = []
    for name in names:
        for child in group.children(name):
            values += table(child)[0]
    return bool(values) and any(value != 0.0 for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--corners", nargs=3, required=True, help="slow, typical and fast cell corners")
    parser.add_argument("--sram-corners", nargs=3, required=True, help="SRAM corners of the same views")
    parser.add_argument("--sdc", nargs="+", required=True, help="committed SDC of every mode, NAME_MODE.sdc")
    parser.add_argument("--model-sdc", required=True, help="the func SDC that the Liberty views were made with")
    parser.add_argument("--setup", required=True, help="the block's flow setup, which names the kit's files")
    parser.add_argument("--timing", required=True, help="folder for the timing sessions' logs and results")
    parser.add_argument("--jobs", type=int, default=4, help="timing sessions at once, one thread each")
    options = parser.parse_args()
    views = options.views
    cell = options.block
    corners = options.corners
    extraction = [corner.split("_")[0] for corner in corners]
    results = []

    def report(name, problems, figure):
        passed = not problems
        results.append((name, passed))
        print("%-4s  %-20s  %s" % ("PASS" if passed else "FAIL", name, figure if passed else problems[0]))
        for problem in problems[1:6]:
            print("      %-20s  %s" % ("", problem))
        if len(problems) > 6:
            print("      %-20s  and %d more" % ("", len(problems) - 6))

    def path(suffix):
        return os.path.join(views, cell + suffix)

    # FILES
    files = [path(suffix) for suffix in [".gds", ".lef", ".v", "_pins.csv"]]
    files += [path("_%s.lib" % corner) for corner in corners] + [path("_%s.spef" % name) for name in extraction]
    modes = {sdc: os.path.basename(sdc)[:-len(".sdc")].split("_")[-1] for sdc in options.sdc}
    handoff = {(sdc, name): path("_%s_%s.sdc" % (mode, name)) for sdc, mode in modes.items() for name in extraction}
    files += list(handoff.values())
    missing = [name for name in files if not os.path.isfile(name) or os.path.getsize(name) == 0]
    report("files", ["missing or empty: " + name for name in missing], "%d views" % len(files))
    if missing:
        print("views check FAILED: a view is missing, so the views cannot be compared")
        return 1

    try:
        lef = read_lef(path(".lef"))
        module, ports, loaded = read_netlist(path(".v"))
        libraries = {corner: read_liberty(path("_%s.lib" % corner)) for corner in corners}
        model_sdc = read_text(options.model_sdc)
    except (Unreadable, ValueError) as error:
        print("FAIL  %-20s  %s" % ("input", error))
        print("views check FAILED: an input is unreadable")
        return 1

    # NAMES
    problems = []
    if lef["name"] != cell or lef["foreign"] is None or lef["foreign"][0] != cell:
        problems.append("LEF macro %s with FOREIGN %s, expected %s" % (lef["name"], lef["foreign"], cell))
    if module != cell:
        problems.append("netlist module %s, expected %s" % (module, cell))
    for corner, library in libraries.items():
        names = [cell_group.args[0] for cell_group in library.children("cell")]
        if library.args != [cell] or names != [cell]:
            problems.append("%s: library %s with cells %s, expected %s" % (corner, library.args, names, cell))
    try:
        import klayout.db

        layout = klayout.db.Layout()
        layout.read(path(".gds"))
        tops = [top.name for top in layout.top_cells()]
        if tops != [cell]:
            problems.append("GDS top cells %s, expected %s" % (tops, cell))
    except (ImportError, RuntimeError) as error:
        problems.append("cannot read the GDS: %s" % error)
    report("cell name", problems, "%s in the GDS, LEF, netlist and the %d Liberty files" % (cell, len(corners)))

    # LEF PINS AGAINST THE NETLIST
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = ["in the netlist only: %s" % name for name in sorted(set(ports) - set(signal_pins))]
    problems += ["in the LEF only: %s" % name for name in sorted(set(signal_pins) - set(ports))]
    problems += ["%s is %s in the LEF and %s in the netlist" % (name, signal_pins[name]["direction"], ports[name])
                 for name in sorted(set(ports) & set(signal_pins)) if signal_pins[name]["direction"] != ports[name]]
    report("lef pins", problems, "%d signal pins equal the netlist's ports" % len(ports))

    # SUPPLY PINS
    problems = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            problems.append("no %s pin %s" % (use.lower(), name))
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != ["TopMetal1"]:
            problems.append("%s has shapes on %s, expected TopMetal1 alone" % (name, layers or "no layer"))
        full = [rect for _, rect in pin["shapes"] if rect[1] <= 0 and rect[3] >= lef["size"][1]]
        if not full:
            problems.append("%s has no strap across the block" % name)
    supplies = [pin for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    report("lef supply", problems, "VDD and VSS on TopMetal1, %d shapes" % sum(len(pin["shapes"]) for pin in supplies))

    # OBSTRUCTIONS
    # Pin shapes lie inside the outline, and the obstructions cover it on every layer that the block uses
    width, height = lef["size"]
    def outside(rect):
        return rect[0] < -TOLERANCE or rect[1] < -TOLERANCE or rect[2] > width + TOLERANCE \
            or rect[3] > height + TOLERANCE

    problems = ["%s has a %s shape outside the outline: %s" % (name, layer, rect)
                for name, pin in sorted(lef["pins"].items()) for layer, rect in pin["shapes"] if outside(rect)]
    problems += ["a %s obstruction lies outside the outline: %s" % (layer, rect)
                 for layer, rects in sorted(lef["obstructions"].items()) for rect in rects if outside(rect)]
    for layer in OBSTRUCTED:
        rects = lef["obstructions"].get(layer, [])
        if not any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in rects):
            problems.append("%s is not obstructed over the whole outline" % layer)
    for layer in CHIP_LAYERS:
        if layer in lef["obstructions"] or any(shape[0] == layer for pin in lef["pins"].values()
                                               for shape in pin["shapes"]):
            problems.append("%s is the chip's layer, but the LEF uses it" % layer)
    report("lef obstructions", problems, "pins and obstructions inside %.2f x %.2f um, %s covered, %s free"
           % (width, height, "-".join([OBSTRUCTED[0], OBSTRUCTED[-1]]), ", ".join(CHIP_LAYERS)))

    # LIBERTY PINS AND CONDITIONS
    pins_by_corner = {}
    problems = []
    conditions_problems = []
    for corner, library in libraries.items():
        pins, supplies = liberty_pins(library)
        pins_by_corner[corner] = pins
        lef_supplies = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}[pin["use"]]
                        for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        if supplies != lef_supplies:
            problems.append("%s: supply pins %s, the LEF's are %s" % (corner, supplies, lef_supplies))
        problems += ["%s: in the netlist only: %s" % (corner, name) for name in sorted(set(ports) - set(pins))]
        problems += ["%s: in the Liberty only: %s" % (corner, name) for name in sorted(set(pins) - set(ports))]
        problems += ["%s: %s is %s in the Liberty and %s in the netlist" % (corner, name, pins[name][0], ports[name])
                     for name in sorted(set(ports) & set(pins)) if pins[name][0] != ports[name]]

        voltage, temperature = corner_conditions(corner)
        groups = {group.args[0]: group for group in library.children("operating_conditions")}
        group = groups.get(corner)
        found = []
        for key, expected in (("nom_voltage", voltage), ("nom_temperature", temperature)):
            try:
                if abs(float(library.attrs.get(key, "nan")) - expected) > 1e-6:
                    found.append("%s %s" % (key, library.attrs.get(key)))
            except ValueError:
                found.append("%s %s" % (key, library.attrs.get(key)))
        if group is None:
            found.append("no operating_conditions %s (groups: %s)" % (corner, ", ".join(groups) or "none"))
        else:
            for key, expected in (("voltage", voltage), ("temperature", temperature)):
                if abs(float(group.attrs.get(key, "nan")) - expected) > 1e-6:
                    found.append("operating_conditions %s %s" % (key, group.attrs.get(key)))
        if library.attrs.get("default_operating_conditions") != corner:
            found.append("default_operating_conditions %s" % library.attrs.get("default_operating_conditions"))
        conditions_problems += ["%s: %s, expected %.2f V and %.0f C" % (corner, item, voltage, temperature)
                                for item in found]
    report("liberty pins", problems, "%d pins equal the netlist's ports and the supply pins the LEF's, at each corner"
           % len(ports))
    report("conditions", conditions_problems, ", ".join(
        "%s %.2f V %.0f C" % ((corner,) + corner_conditions(corner)) for corner in corners))

    # ARCS ON THE CLOCKED PORTS
    # Clocks, ports that the mode holds constant and inputs that only an antenna diode sees have no arcs
    clocks = sdc_ports(model_sdc, "create_clock")
    constant = sdc_ports(model_sdc, "set_case_analysis")
    no_hold = {name for line in model_sdc.splitlines() if re.match(r"\s*set_false_path\s+-hold\s+-from\s+\[get_ports", line)
               for name in sdc_ports(line, "set_false_path")}
    if not clocks:
        report("arcs", ["the model SDC %s creates no clock on a port" % options.model_sdc], "")
    else:
        problems = []
        inputs = outputs = 0
        for corner, pins in pins_by_corner.items():
            for name, direction in sorted(ports.items()):
                base = name.split("[")[0]
                if name in clocks or name in constant or base in constant:
                    continue
                timings = pins.get(name, (None, []))[1]
                kinds = {}
                for timing in timings:
                    related = timing.attrs.get("related_pin")
                    if related not in clocks:
                        problems.append("%s: %s has an arc from %s, which is no clock" % (corner, name, related))
                    kinds.setdefault(timing.attrs.get("timing_type"), []).append(timing)
                if direction == "input":
                    if name not in loaded:
                        continue
                    inputs += 1
                    needed = {"setup": ("setup_rising", "recovery_rising")}
                    if name not in no_hold and base not in no_hold:
                        needed["hold"] = ("hold_rising", "removal_rising")
                    tables = ("rise_constraint", "fall_constraint")
                else:
                    outputs += 1
                    needed = {"clock-to-output": ("rising_edge",)}
                    tables = ("cell_rise", "cell_fall")
                for label, types in needed.items():
                    arcs = [timing for kind in types for timing in kinds.get(kind, [])]
                    if not arcs:
                        problems.append("%s: %s has no %s arc" % (corner, name, label))
                    elif not all(nonzero(timing, tables) for timing in arcs):
                        problems.append("%s: %s has a %s arc of zero" % (corner, name, label))
        report("arcs", problems, "%d clocked inputs with setup (and hold where checked), %d outputs with clock-to-output"
               % (inputs // len(corners), outputs // len(corners)))

    # CLOCK-TO-OUTPUT ACROSS CORNERS
    problems = []
    rising = []
    compared = 0
    result_outputs = 0
    for name, direction in sorted(ports.items()):
        if direction != "output":
            continue
        arcs = []
        for corner in corners:
            timings = [timing for timing in pins_by_corner[corner].get(name, (None, []))[1]
                       if timing.attrs.get("timing_type") == "rising_edge"]
            arcs.append({(timing.attrs.get("related_pin"), kind): table(group)
                         for timing in timings for kind in ("cell_rise", "cell_fall")
                         for group in timing.children(kind)})
        for key in sorted(set(arcs[0]) | set(arcs[1]) | set(arcs[2])):
            if not all(key in arc for arc in arcs):
                problems.append("%s %s from %s is not at every corner" % (name, key[1], key[0]))
                continue
            (slow, slow_index), (typical, typical_index), (fast, fast_index) = [arc[key] for arc in arcs]
            if not slow_index == typical_index == fast_index or not len(slow) == len(typical) == len(fast):
                problems.append("%s %s: the corners' load indexes differ" % (name, key[1]))
                continue
            compared += 1
            result_outputs += name.startswith("res_")
            for slow_value, typical_value, fast_value in zip(slow, typical, fast):
                if not slow_value > typical_value > fast_value:
                    rising.append((not name.startswith("res_"), name, "%s %s: %.3f ns at %s, %.3f at %s and %.3f at %s"
                                   % (name, key[1], slow_value, corners[0], typical_value, corners[1],
                                      fast_value, corners[2])))
                    break
    if rising:
        problems.append("%d of %d tables (%d on res_*) do not fall from slow to fast, first %s"
                        % (len(rising), compared, sum(1 for item in rising if not item[0]), min(rising)[2]))
        problems += [item[2] for item in sorted(rising)[1:]]
    if not result_outputs:
        problems.insert(0, "no res_* output has a clock-to-output arc at every corner")
    report("clock-to-output", problems, "%d tables (%d on res_*) fall from %s to %s at every load"
           % (compared, result_outputs, corners[0], corners[2]))

    # PARASITICS
    problems = []
    units = {}
    for name in extraction:
        with open(path("_%s.spef" % name)) as spef:
            header = spef.read(4000)
        match = re.search(r"^\*C_UNIT\s+([0-9.]+)\s+PF\s*$", header, re.M)
        if not match:
            problems.append("%s has no C_UNIT in PF" % path("_%s.spef" % name))
            continue
        units[name] = float(match.group(1))
    if len(units) == 3:
        slow, typical, fast = (units[name] for name in extraction)
        if not (typical == 1.0 and slow > typical > fast):
            problems.append("C_UNIT %s, expected 1 PF at %s with more at %s and less at %s"
                            % (units, extraction[1], extraction[0], extraction[2]))
    report("spef", problems, ", ".join("%s %g PF" % item for item in units.items()))

    # CONSTRAINTS
    # Each hand-off SDC is its mode's SDC with the budgets of a clock and side all moved by one arrival
    problems = []
    moves = {}
    try:
        for (sdc, name), written in sorted(handoff.items()):
            label = "%s %s" % (modes[sdc], name)
            text = read_text(written)
            header = "# Generated by flow/lib/views_sdc.tcl from %s " % sdc
            if not text.startswith(header):
                problems.append("%s: the first line does not say that %s is generated from %s"
                                % (label, os.path.basename(written), sdc))
            found, shifts = compare_sdc(tcl_commands(read_text(sdc), sdc), tcl_commands(text, written), label)
            problems += found
            moves[(modes[sdc], name)] = {key: values[0][0] for key, values in shifts.items()}
        func = [sdc for sdc in options.sdc if modes[sdc] == "func"]
        if len(func) != 1:
            problems.append("no committed func SDC among %s" % options.sdc)
        else:
            lines = read_text(func[0]).splitlines()
            removed = [line for line in lines if line.startswith("set_driving_cell")]
            if re.search(r"^\s*set_driving_cell", model_sdc, re.M):
                problems.append("the model SDC sets a driving cell")
            if not removed or model_sdc.splitlines() != [line for line in lines if line not in removed]:
                problems.append("the model SDC is not %s without its set_driving_cell line" % func[0])
    except Unreadable as error:
        problems.append(str(error))
    report("sdc", problems, "%d hand-off SDCs equal their mode's SDC but for budgets moved by one arrival per "
           "clock and side, model SDC without set_driving_cell" % len(handoff))

    # DESIGN RULES
    # A hand-off SDC without the transition limit leaves a chip's timer to the cell Liberty's 2.5 ns
    problems = []
    limits = {}
    for (sdc, name), written in sorted(handoff.items()):
        label = "%s %s" % (modes[sdc], name)
        try:
            commands = tcl_commands(read_text(written), written)
        except Unreadable as error:
            problems.append(str(error))
            continue
        values = [float(match.group(1)) for match in map(MAX_TRANSITION.match, commands) if match]
        if len(values) != 1:
            problems.append("%s: %s set_max_transition on the design, one expected"
                            % (label, len(values) if values else "no"))
            continue
        limits[label] = values[0]
    if len(set(limits.values())) > 1:
        problems.append("the max transition differs: %s"
                        % ", ".join("%s %g ns" % item for item in sorted(limits.items())))
    report("max transition", problems, "%d hand-off SDCs hold the design to %s ns of slew"
           % (len(limits), "/".join("%g" % value for value in sorted(set(limits.values())))))

    # FILE REFERENCES
    # No view may name a file: a chip team gets this folder and nothing else
    problems = []
    scanned = 0
    for folder, folders, names in os.walk(views):
        folders[:] = sorted(name for name in folders if name != "logs")
        for name in sorted(names):
            file = os.path.join(folder, name)
            kind = os.path.splitext(name)[1]
            if kind == ".key" or kind in BINARY_VIEWS:
                continue
            if kind not in TEXT_VIEWS:
                problems.append("%s is no kind of view that the check reads" % os.path.relpath(file, views))
                continue
            scanned += 1
            try:
                problems += ["%s line %d: %s" % (os.path.relpath(file, views), line, text[:100])
                             for line, text in file_references(file)]
            except Unreadable as error:
                problems.append(str(error))
    report("file references", problems, "%d text views name no file, no absolute path and no environment" % scanned)

    # SDC TIMING
    # Every hand-off SDC against its mode's SDC, at its corner, on the view netlist and the view SPEF
    problems = []
    largest = (0.0, "")
    compared = {}
    try:
        os.makedirs(options.timing, exist_ok=True)
        with open(os.path.join(options.timing, "session.tcl"), "w") as script:
            script.write(TIMING_SESSION)
        sessions = {}
        for (sdc, name), written in sorted(handoff.items()):
            index = extraction.index(name)
            settings = {"SETUP": options.setup, "NETLIST": path(".v"), "SPEF": path("_%s.spef" % name),
                        "CELL": cell, "CELL_CORNER": corners[index], "SRAM_CORNER": options.sram_corners[index],
                        "THREADS": "1"}
            for role, file in (("handoff", written), ("committed", sdc)):
                sessions[(modes[sdc], name, role)] = (session_key(settings, file), settings, file)
        unique = {key: (settings, file) for key, settings, file in sessions.values()}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            futures = {key: pool.submit(session_slacks, options.timing, key, *values)
                       for key, values in unique.items()}
            errors = [str(future.exception()) for future in futures.values() if future.exception()]
        if errors:
            raise Unreadable(errors[0] + ("" if len(errors) == 1 else " (and %d more)" % (len(errors) - 1)))
        for mode, name in sorted({key[:2] for key in sessions}):
            label = "%s %s" % (mode, name)
            written = futures[sessions[(mode, name, "handoff")][0]].result()
            committed = futures[sessions[(mode, name, "committed")][0]].result()
            compared[(mode, name)] = (written, committed)
            for item in sorted(set(written) | set(committed)):
                ours, theirs = written.get(item, "absent"), committed.get(item, "absent")
                what = "%s %s %s" % (label, " ".join(item[:2]) if item[0] != "all" else "all paths", item[2])
                if ours is None or theirs is None or "absent" in (ours, theirs):
                    if ours != theirs:
                        problems.append("%s: %s with the hand-off SDC, %s with the mode's SDC"
                                        % (what, "unconstrained" if ours is None else ours,
                                           "unconstrained" if theirs is None else theirs))
                    continue
                difference = abs(ours - theirs)
                if difference > largest[0]:
                    largest = (difference, what)
                if difference > SLACK_TOLERANCE:
                    problems.append("%s: slack %.3f ns with the hand-off SDC, %.3f with the mode's SDC"
                                    % (what, ours, theirs))
        summary = "largest slack difference %.4f ns (%s), %d modes and corners" % (
            largest[0], largest[1] or "none", len(compared))
        if problems:
            problems.insert(0, "%d slacks differ by more than %.3f ns or in being timed; %s"
                            % (len(problems), SLACK_TOLERANCE, summary))
    except (Unreadable, OSError) as error:
        problems = [str(error)]
        summary = ""
    report("sdc timing", problems, summary)

    # PIN TABLE AGAINST THE LEF
    # The table is in the frame of the final DEF, whose origin FOREIGN places in the LEF's
    problems = []
    shift_x, shift_y = (-lef["foreign"][1], -lef["foreign"][2]) if lef["foreign"] else (0.0, 0.0)
    text = read_text(path("_pins.csv")).splitlines()
    if not text or not text[0].startswith("# Generated by "):
        problems.append("the first line does not say that the table is generated and by what")
    rows = list(csv.reader(line for line in text if not line.startswith("#")))
    if not rows or rows[0] != ["pin", "side", "layer", "x_um", "y_um", "order"]:
        problems.append("the header is %s" % (rows[0] if rows else "missing"))
        rows = []
    table_pins = {}
    for row in rows[1:]:
        if len(row) != 6:
            problems.append("row %s has %d fields" % (row, len(row)))
            continue
        try:
            table_pins[row[0]] = (row[1], row[2], float(row[3]), float(row[4]), int(row[5]))
        except ValueError:
            problems.append("row %s cannot be read" % row)
    problems += ["in the LEF only: %s" % name for name in sorted(set(signal_pins) - set(table_pins))]
    problems += ["in the table only: %s" % name for name in sorted(set(table_pins) - set(signal_pins))]
    for name in sorted(set(signal_pins) & set(table_pins)):
        shapes = signal_pins[name]["shapes"]
        if len(shapes) != 1:
            problems.append("%s has %d shapes in the LEF" % (name, len(shapes)))
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        touches = [side for side, hit in zip(SIDES, (x0 <= 0, y1 >= height, x1 >= width, y0 <= 0)) if hit]
        side, table_layer, x, y, _ = table_pins[name]
        centre = ((x0 + x1) / 2 + shift_x, (y0 + y1) / 2 + shift_y)
        if touches != [side] or layer != table_layer or abs(x - centre[0]) > TOLERANCE \
                or abs(y - centre[1]) > TOLERANCE:
            problems.append("%s: table %s %s (%.3f, %.3f), LEF %s %s (%.3f, %.3f)"
                            % (name, side, table_layer, x, y, "/".join(touches) or "inside", layer, *centre))
    for side in SIDES:
        along = 2 if side in ("north", "south") else 3
        edge = sorted((pin for pin in table_pins.items() if pin[1][0] == side), key=lambda pin: pin[1][along])
        for order, (name, values) in enumerate(edge, 1):
            if values[4] != order:
                problems.append("%s is number %d on the %s edge, the table says %d" % (name, order, side, values[4]))
    counts = ", ".join("%s %d" % (side, sum(1 for pin in table_pins.values() if pin[0] == side)) for side in SIDES)
    report("pin table", problems, "%d pins equal the LEF's in side, layer and centre (%s)" % (len(table_pins), counts))

    # FIGURES
    print("\nworst arcs by port group, ns (clock-to-output at the smallest load of the table)")
    print("%-16s %-8s %5s %8s %8s %8s %8s" % ("corner", "group", "pins", "setup", "hold", "c2q min", "c2q max"))
    for corner in corners:
        groups = {}
        for name, (direction, timings) in pins_by_corner[corner].items():
            figures = groups.setdefault(name.split("_")[0], {"pins": 0, "setup": [], "hold": [], "c2q": []})
            figures["pins"] += 1
            for timing in timings:
                kind = timing.attrs.get("timing_type")
                if kind in ("setup_rising", "hold_rising"):
                    values = [table(group)[0][0] for table_name in ("rise_constraint", "fall_constraint")
                              for group in timing.children(table_name)]
                    figures[kind.split("_")[0]].append(max(values))
                elif kind == "rising_edge":
                    figures["c2q"] += [table(group)[0][0] for table_name in ("cell_rise", "cell_fall")
                                       for group in timing.children(table_name)]
        for group, figures in sorted(groups.items()):
            if not figures["setup"] + figures["hold"] + figures["c2q"]:
                continue
            def show(values, pick):
                return "%8.3f" % pick(values) if values else "%8s" % "-"
            print("%-16s %-8s %5d %s %s %s %s" % (corner, group, figures["pins"], show(figures["setup"], max),
                                                 show(figures["hold"], max), show(figures["c2q"], min),
                                                 show(figures["c2q"], max)))
    print()

    # Ports that only an antenna diode sees, or that a mode holds constant, show a slack that no path has
    if compared:
        timed = {name for name in ports if (ports[name] != "input" or name in loaded)
                 and name not in constant and name.split("[")[0] not in constant}
        print("worst slack of the port paths with the hand-off SDC, ns, and its difference from the mode's SDC")
        print("%-12s %-8s %17s %17s %17s %17s" % ("mode", "corner", "inputs setup", "inputs hold",
                                                   "outputs setup", "outputs hold"))
        for (mode, name), (written, committed) in sorted(compared.items()):
            cells = []
            for kind, check in (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")):
                pairs = [(written[item], committed.get(item)) for item in written
                         if item[0] == kind and item[1] in timed and item[2] == check and written[item] is not None
                         and committed.get(item) is not None]
                if pairs:
                    ours = min(pair[0] for pair in pairs)
                    cells.append("%8.3f %+8.4f" % (ours, ours - min(pair[1] for pair in pairs)))
                else:
                    cells.append("%17s" % "-")
            print("%-12s %-8s %s" % (mode, name, " ".join(cells)))
        for (mode, name), (written, committed) in sorted(compared.items()):
            print("%-12s %-8s all paths setup %s hold %s" % (mode, name, *[
                "-" if written.get(("all", "paths", check)) is None else "%.3f" % written[("all", "paths", check)]
                for check in ("setup", "hold")]))
        print("\nbudgets moved by, ns (inputs add, outputs subtract)")
        for (mode, name), shifts in sorted(moves.items()):
            print("%-12s %-8s %s" % (mode, name, ", ".join("%s -%s %.3f" % (clock, side, shift)
                                                          for (clock, side), shift in sorted(shifts.items()))))
        print()

    failed = [name for name, passed in results if not passed]
    if failed:
        print("views check FAILED: %d of %d checks (%s)" % (len(failed), len(results), ", ".join(failed)))
        return 1
    print("views check passed: %d checks" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
