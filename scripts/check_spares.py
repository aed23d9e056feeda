# ------------------------------------------------------------------
# check_spares.py  Spare cell islands of a placed layout
# ------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import defaultdict

AREA_MIN    = 1.0     # percent of the standard-cell area
AREA_MAX    = 2.0
REACH       = 30.0    # um, any flip-flop to any spare gate
CORE_REACH  = 10.0    # um, core_clk control flip-flop to a core island
APB_REACH   = 15.0
SMP_REACH   = 15.0
APB_GATES   = 40      # gates of all apb islands together
CORE_SLVT   = 2       # SLVT gates in every core island
TIE_MASTER  = "TIELOx1_ASAP7_75t_R"

CORE_REGISTERS = {
    "u_core.u_regs":   ["bus_read_data", "bus_ack", "bus_error", "request_valid",
                        "request_write", "request_word", "state"],
    "u_core.u_solver": ["state", "phase", "pass_cycle", "pass", "pass_last",
                        "bin_cycle", "tap_cycle", "full_passes", "done"],
}
APB_REGISTERS = {
    "u_bridge": ["state", "ready", "apb_pslverr", "request_toggle"],
}
SMP_REGISTERS = {
    "u_capture": ["armed", "running", "finished", "done_flip", "cap_done_toggle",
                  "sample_count", "write_address", "settle", "since_strobe",
                  "request_toggle_seen"],
    "u_tap_out": ["announce", "slot", "tap_strobe", "update_pending",
                  "update_toggle_seen"],
}

RULES = ["gates", "area", "reach", "core", "apb", "smp", "ties"]

SPARE_NAME  = re.compile(r"^spare_(grid_\d+_\d+|(?:core|smp|apb)[1-9]\d*)_(\d\d|tie)$")
FLIP_FLOP   = re.compile(r"^(DFF|SDF)")
SEQUENTIAL  = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE         = re.compile(r"^TIE(HI|LO)")
FILL        = re.compile(r"^(FILLER|DECAP)")
TAP         = re.compile(r"^TAPCELL")
SLVT        = re.compile(r"_SL$")
LIST_SHOWN  = 5


class InputError(Exception):
    pass


# ------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = None
        self.height = None
        self.inputs = []
        self.outputs = []
        self.clocked = False


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        found = 0
        block = None
        site = None
        macro = None
        pin = None
        direction = use = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if block:
                if words[:2] == ["END", block]:
                    block = None
                continue
            if site is not None:
                if words[0] == "SIZE":
                    try:
                        sites[site] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}: unreadable SIZE of site {site}")
                elif words[:2] == ["END", site]:
                    site = None
                continue
            if macro is None:
                if words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                    block = words[0]
                elif words[0] == "SITE" and len(words) > 1:
                    site = words[1]
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = Master(words[1])
                continue
            if pin is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            macro.inputs.append(pin)
                        elif direction == "OUTPUT":
                            macro.outputs.append(pin)
                        elif direction is not None:
                            macro.inputs.append(pin)
                            macro.outputs.append(pin)
                        else:
                            raise InputError(f"{path}: pin {macro.name}/{pin} has no DIRECTION")
                        macro.clocked |= use == "CLOCK"
                    pin = None
                elif words[0] == "DIRECTION":
                    direction = words[1]
                elif words[0] == "USE":
                    use = words[1]
                continue
            if words[0] == "PIN":
                pin, direction, use = words[1], None, None
            elif words[0] == "CLASS":
                macro.cls = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                try:
                    macro.width, macro.height = float(words[1]), float(words[3])
                except (IndexError, ValueError):
                    raise InputError(f"{path}: unreadable SIZE of {macro.name}")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                if macro.width is None:
                    raise InputError(f"{path}: macro {macro.name} has no SIZE")
                masters[macro.name] = macro
                found += 1
                macro = None
        if macro is not None:
            raise InputError(f"{path}: macro {macro.name} is not closed")
        if not found:
            raise InputError(f"{path}: no macro read")
    return masters, sites


# ------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------
class Component:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.centre = None


def section(text, keyword, required=True):
    start = re.search(rf"^{keyword}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^END {keyword}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        if required:
            raise InputError(f"no {keyword} section")
        return None, None
    return int(start.group(1)), text[start.end():end.start()]


def read_components(text):
    declared, body = section(text, "COMPONENTS")
    components = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unparsed component: {' '.join(words[:6])}")
        name, master = words[1], words[2]
        at = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        if at is None:
            raise InputError(f"component {name} is not placed")
        try:
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        except (IndexError, ValueError):
            raise InputError(f"unreadable placement of {name}: {' '.join(words[at:at + 6])}")
        if name in components:
            raise InputError(f"component {name} appears twice")
        components[name] = Component(name, master, x, y, orient)
    if len(components) != declared:
        raise InputError(f"COMPONENTS declares {declared}, {len(components)} read")
    return components


# Only the nets that name a spare keep their connections, and the routing
# is skipped, but every statement is counted against the header.
def read_nets(text):
    declared, body = section(text, "NETS", required=False)
    if body is None:
        return None
    nets = {}
    count = 0
    words = None
    for line in body.splitlines():
        if words is None:
            stripped = line.lstrip()
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise InputError(f"unparsed line in NETS: {stripped[:60]}")
            words, depth, open_head = [], 0, True
        if open_head:
            for word in line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
                if depth == 0 and word in ("+", ";"):
                    open_head = False
                    break
                depth += {"(": 1, ")": -1}.get(word, 0)
                words.append(word)
        if not line.rstrip().endswith(";"):
            continue
        count += 1
        if depth != 0 or len(words) < 2:
            raise InputError(f"unparsed net: {' '.join(words[:8])}")
        if any(word.startswith("spare_") for word in words):
            pins = []
            at = 2
            while at < len(words):
                if words[at] != "(" or ")" not in words[at:]:
                    raise InputError(f"unparsed connection of net {words[1]}")
                close = words.index(")", at)
                if close - at < 3:
                    raise InputError(f"unparsed connection of net {words[1]}")
                pins.append((words[at + 1], words[at + 2]))
                at = close + 1
            nets[words[1]] = pins
        words = None
    if words is not None:
        raise InputError("NETS ends inside a statement")
    if count != declared:
        raise InputError(f"NETS declares {declared}, {count} read")
    return nets


# ------------------------------------------------------------------
# Nearest spare gate
# ------------------------------------------------------------------
class Index:
    def __init__(self, points, bucket=10.0):
        self.bucket = bucket
        self.cells = defaultdict(list)
        for point in points:
            self.cells[self._cell(point[0], point[1])].append(point)
        keys = list(self.cells)
        self.span = max((max(abs(i), abs(j)) for i, j in keys), default=0) + 1

    def _cell(self, x, y):
        return int(math.floor(x / self.bucket)), int(math.floor(y / self.bucket))

    def nearest(self, x, y):
        if not self.cells:
            return math.inf, None
        ci, cj = self._cell(x, y)
        best, found = math.inf, None
        ring = 0
        while ring <= self.span + abs(ci) + abs(cj):
            for i in range(ci - ring, ci + ring + 1):
                for j in range(cj - ring, cj + ring + 1):
                    if max(abs(i - ci), abs(j - cj)) != ring:
                        continue
                    for point in self.cells.get((i, j), ()):
                        distance = math.hypot(point[0] - x, point[1] - y)
                        if distance < best:
                            best, found = distance, point
            # anything beyond this ring is at least ring buckets away
            if best <= ring * self.bucket:
                break
            ring += 1
        return best, found


# ------------------------------------------------------------------
# Design view
# ------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


# u_core.u_regs.state\[1\]$_SDFFE_PP0P_ is bit 1 of u_core.u_regs.state
def register_of(name):
    base = plain(name).split("$")[0]
    return re.sub(r"\[\d+\]$", "", base)


def expand(groups):
    return [f"{unit}.{register}" for unit, registers in groups.items() for register in registers]


class Design:
    def __init__(self, def_path, lef_paths):
        self.masters, self.sites = read_lefs(lef_paths)
        try:
            text = open(def_path).read()
        except OSError as error:
            raise InputError(f"cannot read DEF {def_path}: {error.strerror}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not units:
            raise InputError("no UNITS DISTANCE MICRONS")
        self.dbu = float(units.group(1))
        self.components = read_components(text)

        for component in self.components.values():
            master = self.masters.get(component.master)
            if master is None:
                raise InputError(f"master {component.master} of {component.name} is in no LEF")
            width, height = master.width, master.height
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            component.centre = (component.x / self.dbu + width / 2, component.y / self.dbu + height / 2)

        self.spares = {name: c for name, c in self.components.items() if name.startswith("spare_")}
        self.nets = read_nets(text)
        self.islands = defaultdict(lambda: {"gates": [], "ties": []})
        self.misnamed = []
        for name in sorted(self.spares):
            match = SPARE_NAME.match(name)
            if not match:
                self.misnamed.append(name)
                continue
            island, slot = match.groups()
            self.islands[island]["ties" if slot == "tie" else "gates"].append(self.spares[name])
        self.gates = [gate for island in self.islands.values() for gate in island["gates"]]
        self.flip_flops = [c for name, c in self.components.items()
                           if FLIP_FLOP.match(c.master) and name not in self.spares]

    def island_of(self, component):
        return SPARE_NAME.match(component.name).group(1)

    def index(self, kind=None):
        points = [(gate.centre[0], gate.centre[1], gate) for island, members in self.islands.items()
                  if kind is None or island.startswith(kind) for gate in members["gates"]]
        return Index(points)

    def registers(self, groups):
        wanted = expand(groups)
        found = defaultdict(list)
        for flip_flop in self.flip_flops:
            register = register_of(flip_flop.name)
            if register in wanted:
                found[register].append(flip_flop)
        missing = [register for register in wanted if register not in found]
        return [flip_flop for register in wanted for flip_flop in found[register]], missing


# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------
def listed(items):
    shown = "; ".join(items[:LIST_SHOWN])
    more = len(items) - LIST_SHOWN
    return shown + (f"; and {more} more" if more > 0 else "")


def rule_gates(design, table):
    problems = [f"{name} breaks the naming" for name in design.misnamed]
    for island, members in sorted(design.islands.items()):
        for gate in members["gates"]:
            master = design.masters[gate.master]
            if FLIP_FLOP.match(gate.master):
                kind = "flip-flop"
            elif SEQUENTIAL.match(gate.master) or master.clocked:
                kind = "latch or clock gate"
            elif TIE.match(gate.master):
                kind = "tie cell"
            elif FILL.match(gate.master) or TAP.match(gate.master) or master.cls != "CORE":
                kind = f"not a gate ({master.cls})"
            elif not master.inputs or not master.outputs:
                kind = "not a gate (no input or output)"
            else:
                continue
            problems.append(f"{gate.name} is {gate.master}, {kind}")
        ties = members["ties"]
        if len(ties) != 1:
            problems.append(f"island {island} has {len(ties)} tie cells")
        for tie in ties:
            if tie.master != TIE_MASTER:
                problems.append(f"{tie.name} is {tie.master}, not {TIE_MASTER}")
        if not members["gates"]:
            problems.append(f"island {island} has no gate")
    if not design.islands:
        problems.append("no spare island")
    detail = f"{len(design.gates)} gates in {len(design.islands)} islands, every one combinational with one tie cell"
    return problems, detail


def rule_area(design, table):
    def area(component):
        master = design.masters[component.master]
        return master.width * master.height

    cells = [c for name, c in design.components.items()
             if design.masters[c.master].cls.startswith("CORE") and name not in design.spares
             and not FILL.match(c.master) and not TAP.match(c.master)]
    ties = [tie for members in design.islands.values() for tie in members["ties"]]
    cell_area = sum(area(c) for c in cells)
    spare_area = sum(area(c) for c in design.gates + ties)
    if not cell_area:
        return ["no standard cell"], ""
    share = 100.0 * spare_area / cell_area
    detail = (f"spares {spare_area:.2f} um2 of {cell_area:.2f} um2 standard cells, {share:.2f}% "
              f"(limits {AREA_MIN:.1f}% to {AREA_MAX:.1f}%); {len(design.islands)} islands, "
              f"{len(design.gates)} gates, {len(ties)} tie cells")
    problems = []
    if not AREA_MIN <= share <= AREA_MAX:
        problems.append(detail)
    return problems, detail


def reach(design, flip_flops, index, limit, what):
    if not index.cells:
        return ["no spare gate"], ""
    worst = None
    over = []
    for flip_flop in flip_flops:
        distance, point = index.nearest(*flip_flop.centre)
        island = design.island_of(point[2]) if point else "none"
        entry = (distance, plain(flip_flop.name), island)
        if worst is None or distance > worst[0]:
            worst = entry
        if distance > limit:
            over.append(entry)
    if worst is None:
        return [f"no {what}"], ""
    over.sort(reverse=True)
    problems = [f"{name} {distance:.2f} um from {island}" for distance, name, island in over]
    if problems:
        problems.insert(0, f"{len(over)} of {len(flip_flops)} {what} over {limit:g} um")
    detail = (f"worst {worst[1]} {worst[0]:.2f} um from {worst[2]} (limit {limit:g} um), "
              f"{len(flip_flops)} {what}")
    return problems, detail


def rule_reach(design, table):
    return reach(design, design.flip_flops, design.index(), REACH, "flip-flops")


def rule_core(design, table):
    flip_flops, missing = design.registers(CORE_REGISTERS)
    problems = [f"register {register} not found" for register in missing]
    islands = {island: members for island, members in design.islands.items() if island.startswith("core")}
    if not islands:
        return problems + ["no core island"], ""
    found, detail = reach(design, flip_flops, design.index("core"), CORE_REACH, "control flip-flops")
    problems += found
    slvt = sorted((sum(1 for gate in members["gates"] if SLVT.search(gate.master)), island)
                  for island, members in islands.items())
    problems += [f"{island} holds {count} SLVT gates" for count, island in slvt if count < CORE_SLVT]
    detail += f"; fewest SLVT gates {slvt[0][0]} in {slvt[0][1]} (at least {CORE_SLVT}), {len(islands)} islands"
    return problems, detail


def rule_apb(design, table):
    flip_flops, missing = design.registers(APB_REGISTERS)
    problems = [f"register {register} not found" for register in missing]
    gates = sum(len(members["gates"]) for island, members in design.islands.items() if island.startswith("apb"))
    if not gates:
        return problems + ["no apb island"], ""
    if gates < APB_GATES:
        problems.append(f"apb islands hold {gates} gates (at least {APB_GATES})")
    found, detail = reach(design, flip_flops, design.index("apb"), APB_REACH, "flip-flops")
    problems += found
    return problems, f"{gates} gates (at least {APB_GATES}); " + detail


def rule_smp(design, table):
    flip_flops, missing = design.registers(SMP_REGISTERS)
    problems = [f"register {register} not found" for register in missing]
    if not any(island.startswith("smp") for island in design.islands):
        return problems + ["no smp island"], ""
    found, detail = reach(design, flip_flops, design.index("smp"), SMP_REACH, "control flip-flops")
    return problems + found, detail


def pins_on_nets(design):
    where = defaultdict(list)
    for net, pins in design.nets.items():
        for component, pin in pins:
            if component in design.spares:
                where[(component, pin)].append(net)
    return where


def rule_ties_base(design, table):
    if design.nets is None:
        return ["the DEF has no NETS section"], ""
    if not design.islands:
        return ["no spare island"], ""
    where = pins_on_nets(design)
    problems = []
    tied = 0
    for island, members in sorted(design.islands.items()):
        low = f"spare_{island}_low"
        if low not in design.nets:
            problems.append(f"no net {low}")
        allowed = set()
        for tie in members["ties"]:
            for pin in design.masters[tie.master].outputs:
                allowed.add((tie.name, pin))
                if where.get((tie.name, pin)) != [low]:
                    problems.append(f"{tie.name} {pin} is on {where.get((tie.name, pin), 'no net')}, not {low}")
        for gate in members["gates"]:
            master = design.masters[gate.master]
            for pin in master.inputs:
                allowed.add((gate.name, pin))
                nets = where.get((gate.name, pin), [])
                if nets == [low]:
                    tied += 1
                else:
                    problems.append(f"{gate.name} {pin} is on {', '.join(nets) or 'no net'}, not {low}")
            for pin in master.outputs:
                if (gate.name, pin) in where:
                    problems.append(f"{gate.name} {pin} drives {', '.join(where[(gate.name, pin)])}")
        for component, pin in design.nets.get(low, []):
            if (component, pin) not in allowed:
                problems.append(f"{low} holds {plain(component)} {pin}")
    for (component, pin), nets in where.items():
        master = design.masters[design.spares[component].master]
        if pin not in master.inputs + master.outputs:
            problems.append(f"{component} has no pin {pin} but is on {', '.join(nets)}")
    detail = f"{tied} spare inputs on the tie nets of {len(design.islands)} islands, no spare output connected"
    return problems, detail


def rule_ties_used(design, table):
    if design.nets is None:
        return ["the DEF has no NETS section"], ""
    if not design.islands:
        return ["no spare island"], ""
    where = pins_on_nets(design)
    by_island = defaultdict(lambda: [0, 0])
    by_master = defaultdict(lambda: [0, 0])
    notes = []
    for island, members in sorted(design.islands.items()):
        low = f"spare_{island}_low"
        for gate in members["gates"]:
            master = design.masters[gate.master]
            driven = [pin for pin in master.outputs if (gate.name, pin) in where]
            tied = [pin for pin in master.inputs if where.get((gate.name, pin)) == [low]]
            moved = [pin for pin in master.inputs if (gate.name, pin) in where and where[(gate.name, pin)] != [low]]
            open_pins = [pin for pin in master.inputs if (gate.name, pin) not in where]
            used = bool(driven or moved)
            by_island[island][0 if used else 1] += 1
            by_master[gate.master][0 if used else 1] += 1
            if used and tied and moved:
                notes.append(f"note {gate.name}: {', '.join(tied)} still on {low} beside "
                             f"{', '.join(f'{pin} on {where[(gate.name, pin)][0]}' for pin in moved)}")
            if used and open_pins:
                notes.append(f"note {gate.name}: {', '.join(open_pins)} on no net")

    table.append("")
    table.append(f"{'island':16s} {'gates':>6s} {'used':>6s} {'left':>6s}")
    for island, (used, left) in sorted(by_island.items()):
        table.append(f"{island:16s} {used + left:6d} {used:6d} {left:6d}")
    table.append("")
    table.append(f"{'master':28s} {'gates':>6s} {'used':>6s} {'left':>6s}")
    for master, (used, left) in sorted(by_master.items()):
        table.append(f"{master:28s} {used + left:6d} {used:6d} {left:6d}")
    used = sum(counts[0] for counts in by_island.values())
    left = sum(counts[1] for counts in by_island.values())
    table.append("")
    table.append(f"total used {used}, left {left}")
    table.extend(notes)
    table.append("")
    return [], f"{used} spare gates used, {left} left, notes {len(notes)}"


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Spare cell islands of a placed layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--base", action="store_true", help="spares as inserted, default")
    mode.add_argument("--used", action="store_true", help="spares after a metal change, table of use")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    failed = 0
    try:
        design = Design(args.def_path, args.lef)
    except InputError as error:
        design = None
        lines.append(f"FAIL input {error}")
        lines += [f"FAIL {rule:6s} not run" for rule in RULES]
        failed = len(RULES)

    if design is not None:
        checks = [rule_gates, rule_area, rule_reach, rule_core, rule_apb, rule_smp,
                  rule_ties_used if args.used else rule_ties_base]
        for rule, check in zip(RULES, checks):
            table = []
            problems, detail = check(design, table)
            if problems:
                failed += 1
                lines.append(f"FAIL {rule:6s} {listed(problems)}")
                if args.report:
                    table += [f"  {problem}" for problem in problems]
            else:
                lines.append(f"ok {rule:6s} {detail}")
            lines += table
    lines.append(f"check_spares: {failed} rules failed")

    # every problem goes to the report, the first few to the rule's line
    print("\n".join(line for line in lines if not line.startswith("  ")))
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
