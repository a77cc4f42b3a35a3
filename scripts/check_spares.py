#!/usr/bin/env python3
"""Spare cells of a layout against the pattern of flow/spares.tcl, and the rule that no later stage touches them."""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORE_CLOCK = "clk_core"
REGISTER = re.compile(r"^(SDFH|DFF)")
CLOCK_PATH_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
LEAF_LOAD = re.compile(r"^SDF|DFF")
ROTATED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "PINS",
    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SCANCHAINS", "GROUPS", "BEGINEXT",
}
STRAP_LAYER = "M5"
STRAP_NETS = ("VDD", "VSS")
SHOWN = 20


class InputError(Exception):
    pass


def tcl_round(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# Settings

def tcl_words(text, script):
    """Commands of a Tcl script as lists of (word, literal) pairs, or the words of a Tcl list."""
    separators = " \t\r" if script else " \t\r\n"
    commands = []
    words = []
    i = 0
    while i < len(text):
        c = text[i]
        if c in separators:
            i += 1
            continue
        if text.startswith("\\\n", i):
            i += 2
            continue
        if script and c in "\n;":
            if words:
                commands.append(words)
            words = []
            i += 1
            continue
        if script and c == "#" and not words:
            while i < len(text) and text[i] != "\n":
                i += 2 if text[i] == "\\" else 1
            continue

        if c == "{":
            depth = 1
            j = i + 1
            while j < len(text) and depth:
                if text[j] == "\\":
                    j += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            if depth:
                raise InputError("unbalanced braces")
            word, literal, end = text[i + 1:j - 1], True, j
        elif c == '"':
            j = i + 1
            while j < len(text) and text[j] != '"':
                j += 2 if text[j] == "\\" else 1
            if j >= len(text):
                raise InputError("unbalanced quotes")
            word, end = text[i + 1:j], j + 1
            literal = not re.search(r"[$\[\\]", word)
        else:
            j = i
            depth = 0
            while j < len(text):
                if text[j] == "\\":
                    j += 2
                    continue
                if text[j] == "[":
                    depth += 1
                elif text[j] == "]" and depth:
                    depth -= 1
                elif not depth and (text[j] in " \t\r\n" or (script and text[j] == ";")):
                    break
                j += 1
            if depth:
                raise InputError("unbalanced brackets")
            word, end = text[i:j], j
            literal = not re.search(r"[$\[\\]", word)
        if end < len(text) and text[end] not in " \t\r\n" + (";" if script else ""):
            raise InputError(f"extra characters after {text[i:end][:40]!r}")
        words.append((word, literal))
        i = end
    if script:
        if words:
            commands.append(words)
        return commands
    return [word for word, _ in words]


class Settings:
    """Plain settings of one or more files, each later file overriding the earlier ones."""

    def __init__(self, paths):
        self.path = " + ".join(str(path) for path in paths)
        self.values = {}
        for path in paths:
            if not path.is_file():
                raise InputError(f"no settings file {path}")
            try:
                commands = tcl_words(path.read_text(), script=True)
            except InputError as error:
                raise InputError(f"{path}: cannot parse: {error}")
            for words in commands:
                if words[0][0] == "set" and len(words) == 3:
                    name, (value, literal) = words[1][0], words[2]
                    self.values[name] = value if literal else None

    def optional_number(self, name):
        return self.number(name) if name in self.values else None

    def text(self, name):
        if name not in self.values:
            raise InputError(f"{self.path}: no setting {name}")
        if self.values[name] is None:
            raise InputError(f"{self.path}: {name} is not a plain value")
        return self.values[name].strip()

    def number(self, name, text=None):
        text = self.text(name) if text is None else text
        try:
            return float(text)
        except ValueError:
            raise InputError(f"{self.path}: {name} is not a number: {text!r}")

    def integer(self, name):
        text = self.text(name)
        if not re.fullmatch(r"\d+", text):
            raise InputError(f"{self.path}: {name} is not a count: {text!r}")
        return int(text)

    def list(self, name, width=None):
        try:
            words = tcl_words(self.text(name), script=False)
        except InputError as error:
            raise InputError(f"{self.path}: {name} cannot be parsed as a list: {error}")
        if width and len(words) % width:
            raise InputError(f"{self.path}: {name} needs {width} words an entry, has {len(words)} words")
        return words


class Plan:
    def __init__(self, settings):
        self.prefix = settings.text("spare_prefix")
        self.cells = []
        words = settings.list("spare_cells", 3)
        for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
            if not re.fullmatch(r"\d+", count):
                raise InputError(f"{settings.path}: spare_cells count of {kind} is not a count: {count!r}")
            self.cells.append((kind, master, int(count)))
        self.tie = settings.text("spare_tie")
        self.pitch = settings.number("spare_pitch")
        words = settings.list("spare_channel_rows")
        self.channel_rows = [settings.number("spare_channel_rows", word) for word in words]
        if len(self.channel_rows) > 2:
            raise InputError(f"{settings.path}: spare_channel_rows has more than the two staggered rows")
        self.pair_groups = settings.integer("spare_pair_groups")
        self.search = settings.number("spare_search")
        self.domain_flops = []
        words = settings.list("spare_domain_flops", 2)
        for clock, where in zip(words[0::2], words[1::2]):
            bounds = tcl_words(where, script=False)
            if len(bounds) != 3:
                raise InputError(f"{settings.path}: spare_domain_flops of {clock} needs x, low y and high y")
            column, low, high = (settings.number("spare_domain_flops", word) for word in bounds)
            self.domain_flops.append((clock, column, low, high))
        self.macro_master = settings.text("macro_master")
        try:
            self.bank_name = re.compile(settings.text("bank_name"))
        except re.error as error:
            raise InputError(f"{settings.path}: bank_name is no regular expression: {error}")
        if self.bank_name.groups < 3:
            raise InputError(f"{settings.path}: bank_name needs groups for the half, pair and slot")
        self.west_width = settings.number("west_width")
        self.row_end_length = settings.number("row_end_length")
        self.strap_clearance = settings.optional_number("spare_strap_clearance")
        self.reach = settings.optional_number("spare_reach")
        self.macro_rows = settings.integer("macro_rows") if "macro_rows" in settings.values else 2

        # spares.tcl gives a domain flip-flop the master that follows the first "dff" in spare_cells.
        kinds = [kind for kind, _, _ in self.cells]
        self.domain_master = self.cells[kinds.index("dff")][1] if "dff" in kinds else None
        if self.domain_flops and self.domain_master is None:
            raise InputError(f"{settings.path}: spare_domain_flops needs a dff entry in spare_cells")

    def members(self, clock):
        members = [("tie", self.tie)]
        for kind, master, count in self.cells:
            members += [(f"{kind}_{k}", master) for k in range(count)]
        if clock:
            members.append((f"dff_{clock.replace('clk_', '')}", self.domain_master))
        return members

    def flop_clock(self, suffix):
        for clock, _, _, _ in self.domain_flops:
            if suffix == f"dff_{clock.replace('clk_', '')}":
                return clock
        return CORE_CLOCK


# LEF

class Master:
    def __init__(self):
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [name for name, (way, use) in self.pins.items() if way == direction and use not in ("POWER", "GROUND")]


def read_lefs(directory):
    files = sorted(directory.glob("*.lef"))
    if not files:
        raise InputError(f"no LEF files in {directory}")
    masters = {}
    sites = {}
    for path in files:
        macro = macro_name = pin = site = None
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) == 2:
                    macro_name = words[1]
                    macro = masters[macro_name] = Master()
                elif key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif key == "PIN" and macro and len(words) == 2:
                    pin = words[1]
                    macro.pins[pin] = [None, "SIGNAL"]
                elif key in ("DIRECTION", "USE") and pin:
                    macro.pins[pin][0 if key == "DIRECTION" else 1] = words[1]
                elif key == "SIZE" and (macro or site) and not pin:
                    try:
                        width, height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot parse: {line.strip()}")
                    if macro:
                        macro.width, macro.height = width, height
                    else:
                        sites[site] = (width, height)
                elif key == "END" and len(words) == 2:
                    if pin and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro_name:
                        if macro.width is None:
                            raise InputError(f"{path}: macro {macro_name} has no SIZE")
                        macro = None
                    elif site and words[1] == site:
                        site = None
    return masters, sites


# DEF

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status, self.x, self.y, self.orient = name, master, status, x, y, orient


class Layout:
    """Die, rows, components and net connections of a DEF."""

    def __init__(self, path, with_nets=True):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.straps = []
        if not path.is_file():
            raise InputError(f"no DEF {path}")
        with open(path) as text:
            self.read(enumerate(text, 1), with_nets)
        if self.dbu is None or self.die is None:
            raise InputError(f"{path}: no UNITS or DIEAREA")

    def error(self, number, line):
        return InputError(f"{self.path}:{number}: cannot parse: {line.strip()[:120]}")

    def read(self, lines, with_nets):
        sections = set()
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "UNITS":
                    self.dbu = int(words[3])
                elif key == "DIEAREA":
                    points = [int(word) for word in words[1:-1] if word not in "()"]
                    self.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif key == "ROW":
                    x, y, orient, count, step = int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])
                    self.rows.append((y, x, x + count * step, orient, words[2]))
            except (IndexError, ValueError):
                raise self.error(number, line)
            if key == "COMPONENTS":
                self.read_components(lines, self.count(words, number, line))
                sections.add(key)
            elif key == "NETS":
                if with_nets:
                    self.read_nets(lines, self.count(words, number, line))
                else:
                    self.skip(lines, key)
                sections.add(key)
            elif key == "SPECIALNETS":
                if with_nets:
                    self.read_straps(lines)
                else:
                    self.skip(lines, key)
            elif key in SKIPPED_SECTIONS:
                self.skip(lines, key)
            elif words == ["END", "DESIGN"]:
                break
        else:
            raise InputError(f"{self.path}: ends before END DESIGN")
        for key in ("COMPONENTS", "NETS"):
            if key not in sections:
                raise InputError(f"{self.path}: no {key}")

    def count(self, words, number, line):
        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
            raise self.error(number, line)
        return int(words[1])

    def skip(self, lines, key):
        for _, line in lines:
            if line.split() == ["END", key]:
                return
        raise InputError(f"{self.path}: no END {key}")

    def read_components(self, lines, expected):
        statement = []
        for number, line in lines:
            words = line.split()
            if words == ["END", "COMPONENTS"]:
                break
            statement += words
            if not statement or statement[-1] != ";":
                if line.rstrip().endswith(";"):
                    raise self.error(number, line)
                continue
            if len(statement) < 4 or statement[0] != "-":
                raise self.error(number, line)
            name, master = statement[1], statement[2]
            status, x, y, orient = "UNPLACED", None, None, None
            i = 3
            while statement[i] != ";":
                if statement[i] != "+" or i + 1 >= len(statement):
                    raise self.error(number, line)
                keyword = statement[i + 1]
                i += 2
                if keyword in PLACEMENTS:
                    place = statement[i:i + 5]
                    if len(place) < 5 or place[0] != "(" or place[3] != ")":
                        raise self.error(number, line)
                    try:
                        x, y = int(place[1]), int(place[2])
                    except ValueError:
                        raise self.error(number, line)
                    status, orient = keyword, place[4]
                    i += 5
                else:
                    while statement[i] not in ("+", ";"):
                        i += 1
            self.components[name] = Component(name, master, status, x, y, orient)
            statement = []
        else:
            raise InputError(f"{self.path}: no END COMPONENTS")
        if statement or len(self.components) != expected:
            raise InputError(f"{self.path}: COMPONENTS declares {expected}, holds {len(self.components)}")

    def read_straps(self, lines):
        # Vertical power straps on STRAP_LAYER as (x centre, y low, y high) in DEF units. They are
        # the only special wiring that the pattern of groups depends on.
        net = None
        for number, line in lines:
            words = line.split()
            if words == ["END", "SPECIALNETS"]:
                return
            if words[:1] == ["-"] and len(words) > 1:
                net = words[1]
                continue
            if words[:1] == ["NEW"]:
                start = 1
            elif words[:1] == ["+"] and words[1:2] in (["ROUTED"], ["FIXED"], ["COVER"]):
                start = 2
            else:
                continue
            if net not in STRAP_NETS or words[start:start + 1] != [STRAP_LAYER]:
                continue
            try:
                width = int(words[start + 1])
                i = start + 2
                while words[i] == "+":
                    i += 3
                points = []
                while i < len(words) and words[i] == "(":
                    end = words.index(")", i)
                    x, y = (points[-1][k] if words[i + 1 + k] == "*" else int(words[i + 1 + k]) for k in (0, 1))
                    points.append((x, y))
                    i = end + 1
            except (IndexError, ValueError):
                raise self.error(number, line)
            if not points or words[i:] not in ([], [";"]):
                if len(points) == 1 and len(words) - i in (1, 2):
                    continue
                raise self.error(number, line)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 == x1 and abs(y1 - y0) > width:
                    left = x0 - width // 2
                    self.straps.append(((2 * left + width) // 2, min(y0, y1), max(y0, y1)))
        raise InputError(f"{self.path}: no END SPECIALNETS")

    def read_nets(self, lines, expected):
        # Only the connections are kept: they stand before the first "+" of a net, and the
        # routing after it is skipped up to the ";" that closes the net.
        name = None
        routing = False
        for number, line in lines:
            if routing:
                routing = not line.rstrip().endswith(";")
                continue
            words = line.split()
            if not words:
                continue
            if words == ["END", "NETS"]:
                break
            if name is None:
                if words[0] != "-" or len(words) < 2:
                    raise self.error(number, line)
                name = words[1]
                self.nets[name] = []
                words = words[2:]
            i = 0
            while i < len(words) and words[i] not in ("+", ";"):
                if words[i] != "(" or i + 3 >= len(words) or words[i + 3] != ")":
                    raise self.error(number, line)
                pin = (words[i + 1], words[i + 2])
                self.nets[name].append(pin)
                self.pin_net[pin] = name
                i += 4
            if i < len(words):
                if ";" in words[i:-1]:
                    raise self.error(number, line)
                routing = words[-1] != ";"
                name = None
        else:
            raise InputError(f"{self.path}: no END NETS")
        if name is not None or len(self.nets) != expected:
            raise InputError(f"{self.path}: NETS declares {expected}, holds {len(self.nets)}")

    def um(self, value):
        return value / self.dbu

    def size(self, component, masters):
        master = masters[component.master]
        width, height = round(master.width * self.dbu), round(master.height * self.dbu)
        return (height, width) if component.orient in ROTATED else (width, height)

    def box_um(self, component, masters):
        width, height = self.size(component, masters)
        return (self.um(component.x), self.um(component.y),
                self.um(component.x + width), self.um(component.y + height))


# Pattern of group centres, as flow/spares.tcl derives it

def group_centres(plan, layout, masters):
    die_x, die_y = layout.um(layout.die[2]), layout.um(layout.die[3])
    if plan.macro_master not in masters:
        raise InputError(f"no LEF macro {plan.macro_master}")
    if plan.macro_rows == 1:
        return one_row_centres(plan, layout, masters), []

    # Regions
    channel_bottom, channel_top = 0.0, die_y
    east_start = 0.0
    pair_boxes = {}
    for component in layout.components.values():
        if component.master != plan.macro_master:
            continue
        if component.x is None:
            raise InputError(f"{layout.path}: macro {component.name} is not placed")
        box = layout.box_um(component, masters)
        east_start = max(east_start, box[2])
        if box[1] > die_y / 2:
            channel_top = min(channel_top, box[1])
        else:
            channel_bottom = max(channel_bottom, box[3])
        match = plan.bank_name.search(component.name.replace("\\", ""))
        if match:
            half, group, slot = match.groups()[:3]
            pair_boxes.setdefault(f"{half}_{group}", {})[slot] = box

    centres = []
    # West and east grids
    for region, x_low, x_high in (("west", 0.0, plan.west_width), ("east", east_start, die_x)):
        columns = max(1, tcl_round((x_high - x_low) / plan.pitch))
        rows = max(1, tcl_round(die_y / plan.pitch))
        step_x = (x_high - x_low) / columns
        step_y = die_y / rows
        for column in range(columns):
            for row in range(rows):
                centres.append((region, x_low + (column + 0.5) * step_x, (row + 0.5) * step_y))

    # Central channel, groups moved clear of the power straps in the bus crossing, from pair 0_2's
    # east slot to the W2 fences
    try:
        crossing_west, crossing_east = pair_boxes["0_2"]["1"][0], east_start - plan.row_end_length
    except KeyError:
        raise InputError(f"{layout.path}: no bank pairs 0_2 and 0_3 to bound the bus crossing")
    straps = []
    for x, y_low, y_high in layout.straps:
        x, y_low, y_high = layout.um(x), layout.um(y_low), layout.um(y_high)
        if y_low < channel_bottom + 1.0 and y_high > channel_top - 1.0 and crossing_west < x < crossing_east:
            straps.append(x)
    if straps and plan.strap_clearance is None:
        raise InputError("no setting spare_strap_clearance for the straps in the bus crossing")
    length = east_start - plan.west_width
    columns = tcl_round(length / plan.pitch)
    if columns == 0:
        raise InputError(f"central channel of {length:.2f} um holds no spare column")
    step_x = length / columns
    for y, offset in zip(plan.channel_rows, (0.25, 0.75)):
        for column in range(columns):
            x = plan.west_width + (column + offset) * step_x
            for strap in straps:
                if abs(x - strap) < plan.strap_clearance:
                    x = strap - plan.strap_clearance if x < strap else strap + plan.strap_clearance
            centres.append(("channel", x, y))

    return centres + pair_centres(plan, pair_boxes), straps


def one_row_centres(plan, layout, masters):
    """A derivative's one macro row on the north edge: grids over the west strip beside the row and the
    band below it, and the bank-pair channels."""
    die_x, die_y = layout.um(layout.die[2]), layout.um(layout.die[3])
    west_width, row_bottom = die_x, die_y
    pair_boxes = {}
    for component in layout.components.values():
        if component.master != plan.macro_master:
            continue
        if component.x is None:
            raise InputError(f"{layout.path}: macro {component.name} is not placed")
        box = layout.box_um(component, masters)
        west_width = min(west_width, box[0])
        row_bottom = min(row_bottom, box[1])
        match = plan.bank_name.search(component.name.replace("\\", ""))
        if match:
            half, group, slot = match.groups()[:3]
            pair_boxes.setdefault(f"{half}_{group}", {})[slot] = box

    centres = []
    for region, x_low, x_high, y_low, y_high in (("west", 0.0, west_width, row_bottom, die_y),
                                                 ("band", 0.0, die_x, 0.0, row_bottom)):
        columns = max(1, tcl_round((x_high - x_low) / plan.pitch))
        rows = max(1, tcl_round((y_high - y_low) / plan.pitch))
        step_x = (x_high - x_low) / columns
        step_y = (y_high - y_low) / rows
        for column in range(columns):
            for row in range(rows):
                centres.append((region, x_low + (column + 0.5) * step_x, y_low + (row + 0.5) * step_y))
    return centres + pair_centres(plan, pair_boxes)


def pair_centres(plan, pair_boxes):
    # spares.tcl takes the pairs in database order. The DEF lists components by name,
    # which gives the same order for this netlist; a different one fails as misplaced groups.
    centres = []
    for pair, slots in pair_boxes.items():
        if "0" not in slots or "1" not in slots:
            raise InputError(f"bank pair {pair} lacks slot 0 or 1")
        a_x0, a_y0, a_x1, a_y1 = slots["0"]
        b_x0, b_y0, b_x1, b_y1 = slots["1"]
        x = (min(a_x1, b_x1) + max(a_x0, b_x0)) / 2
        y_low, y_high = max(a_y0, b_y0), min(a_y1, b_y1)
        step_y = (y_high - y_low) / plan.pair_groups
        for k in range(plan.pair_groups):
            centres.append((f"pair_{pair}", x, y_low + (k + 0.5) * step_y))
    return centres


def domain_of(plan, region, x, y):
    if region not in ("west", "band"):
        return None
    for clock, column, low, high in plan.domain_flops:
        if abs(x - column) < plan.pitch / 2 and low <= y <= high:
            return clock
    return None


class Group:
    def __init__(self, name, region, x, y, members):
        self.name, self.region, self.x, self.y, self.members = name, region, x, y, members


def expected_groups(plan, layout, masters):
    groups = []
    centres, straps = group_centres(plan, layout, masters)
    for index, (region, x, y) in enumerate(centres):
        members = plan.members(domain_of(plan, region, x, y))
        groups.append(Group(f"{plan.prefix}_{index:03d}", region, x, y, members))
    return groups, straps


# Checks

def report(name, problems, figures, shown=SHOWN, notes=()):
    print(f"{name}: {'FAIL' if problems else 'PASS'} {figures}")
    for problem in problems[:shown]:
        print(f"    {problem}")
    if shown is not None and len(problems) > shown:
        print(f"    ... and {len(problems) - shown} more")
    for note in notes:
        print(f"    note: {note}")
    return not problems


def region_counts(groups):
    counts = Counter("pair channels" if group.region.startswith("pair_") else group.region for group in groups)
    return ", ".join(f"{region} {count}" for region, count in counts.items())


def check_mix(groups, straps, spares, masters):
    problems = []
    expected = {f"{group.name}_{suffix}": master for group in groups for suffix, master in group.members}
    for name, master in expected.items():
        if name not in spares:
            problems.append(f"missing {name} ({master})")
        elif spares[name].master != master:
            problems.append(f"{name} is {spares[name].master}, not {master}")
    for name in spares:
        if name not in expected:
            problems.append(f"unexpected {name} ({spares[name].master})")
    for name, component in spares.items():
        if component.master not in masters:
            problems.append(f"{name}: no LEF macro {component.master}")

    area = sum(masters[c.master].width * masters[c.master].height for c in spares.values() if c.master in masters)
    sizes = sorted({len(group.members) for group in groups})
    figures = (f"{len(groups)} groups ({region_counts(groups)}), {len(spares)} cells of {len(expected)} expected, "
               f"{area:.2f} um2, {' or '.join(map(str, sizes))} cells a group")
    if straps:
        figures += f", channel groups kept clear of the {STRAP_LAYER} straps at x = {' '.join(f'{x:g}' for x in sorted(straps))}"
    return report("count and mix", problems, figures)


def check_places(plan, groups, spares, layout, masters, sites):
    problems = []
    worst_x = worst_y = 0.0
    worst_group = None
    present = 0
    for group in groups:
        cells = sorted((spares[f"{group.name}_{suffix}"] for suffix, _ in group.members
                        if f"{group.name}_{suffix}" in spares), key=lambda c: (c.y or 0, c.x or 0))
        if not cells:
            problems.append(f"{group.name}: no cells")
            continue
        present += 1
        unplaced = [c.name for c in cells if c.x is None]
        if unplaced:
            problems.append(f"{group.name}: not placed: {' '.join(unplaced)}")
            continue
        loose = [f"{c.name} {c.status}" for c in cells if c.status != "FIXED"]
        if loose:
            problems.append(f"{group.name}: not FIXED: {', '.join(loose)}")
        if len({c.y for c in cells}) > 1 or len({c.orient for c in cells}) > 1:
            problems.append(f"{group.name}: cells in more than one row or orientation")
            continue
        x0, y = cells[0].x, cells[0].y
        x = x0
        for cell in cells:
            if cell.x != x:
                problems.append(f"{group.name}: {cell.name} at x {layout.um(cell.x):.3f}, "
                                f"not abutting at {layout.um(x):.3f}")
                break
            x += layout.size(cell, masters)[0]
        rows = [row for row in layout.rows if row[0] == y and row[1] <= x0 and x <= row[2]]
        if not rows:
            problems.append(f"{group.name}: not within one row at y {layout.um(y):.3f}")
            continue
        _, row_x, _, row_orient, row_site = rows[0]
        site_width, row_height = sites.get(row_site, (None, None))
        if site_width is None:
            raise InputError(f"no LEF site {row_site}")
        site = round(site_width * layout.dbu)
        if (x0 - row_x) % site or cells[0].orient != row_orient:
            problems.append(f"{group.name}: off the sites or the orientation ({cells[0].orient}) of its row")

        # spares.tcl searches spare_search around the centre and rounds to the site grid.
        offset_x = abs(layout.um(x0 + x) / 2 - group.x)
        offset_y = abs(layout.um(y) + row_height / 2 - group.y)
        if offset_x > plan.search + site_width / 2 + 1e-6 or offset_y > plan.search + 1e-6:
            problems.append(f"{group.name}: {offset_x:.3f} um in x and {offset_y:.3f} um in y from its centre "
                            f"({group.x:.2f}, {group.y:.2f}) in {group.region}")
        if max(offset_x, offset_y) > max(worst_x, worst_y):
            worst_group = group.name
        worst_x, worst_y = max(worst_x, offset_x), max(worst_y, offset_y)
    figures = f"{present} of {len(groups)} groups checked for one row, abutment and FIXED status"
    if worst_group:
        figures += (f"; largest offset from the centre {worst_x:.3f} um in x, {worst_y:.3f} um in y "
                    f"(limit {plan.search:g} um), farthest {worst_group}")
    return report("places", problems, figures)


def read_used(path):
    if not path.is_file():
        raise InputError(f"no list of used spares {path}")
    names = set(path.read_text().split())
    if not names:
        raise InputError(f"{path}: no names")
    return names


def check_used(used, path, groups, spares):
    problems = []
    usable = {f"{group.name}_{suffix}" for group in groups for suffix, _ in group.members if suffix != "tie"}
    for name in sorted(used):
        if name not in usable:
            problems.append(f"{name} is not a spare cell of the pattern")
        elif name not in spares:
            problems.append(f"{name} is not in the final DEF")
    present = len(used & usable & set(spares))
    figures = f"{len(used)} names in {path.name}, {present} of them spare cells in the final DEF"
    return report("used spares", problems, figures)


def check_ties(plan, groups, spares, layout, masters, used=None):
    problems = []
    notes = []
    tied = opened = 0
    accepted = 0
    tie_nets = set()
    for group in groups:
        net_name = f"{group.name}_lo"
        tie_nets.add(net_name)
        if net_name not in layout.nets:
            problems.append(f"{group.name}: no tie net {net_name}")
            continue
        wanted = set()
        for suffix, _ in group.members:
            name = f"{group.name}_{suffix}"
            if name not in spares or spares[name].master not in masters:
                continue
            master = masters[spares[name].master]
            if suffix == "tie":
                wanted |= {(name, pin) for pin in master.signal_pins("OUTPUT")}
                continue
            if used and name in used:
                wanted |= {(name, pin) for pin in master.signal_pins("INPUT") if pin != "CLK"}
                state, pin = connection(layout, master, name, net_name)
                if state == "open":
                    problems.append(f"{name} {pin} is open")
                elif state == "tied":
                    notes.append(f"{name} is listed as used but is still tied")
                else:
                    accepted += 1
                continue
            unlisted = ", not listed as used" if used is not None else ""
            clocked = "CLK" in master.signal_pins("INPUT")
            for pin in master.signal_pins("INPUT"):
                net = layout.pin_net.get((name, pin))
                if clocked and pin == "CLK":
                    continue
                wanted.add((name, pin))
                if net == net_name:
                    tied += 1
                else:
                    problems.append(f"{name} {pin} is on {net or 'no net'}, not {net_name}{unlisted}")
            for pin in master.signal_pins("OUTPUT"):
                net = layout.pin_net.get((name, pin))
                if net is None or layout.nets[net] == [(name, pin)]:
                    opened += 1
                else:
                    others = [f"{i} {p}" for i, p in layout.nets[net] if (i, p) != (name, pin)]
                    problems.append(f"{name} {pin} drives {net} ({', '.join(others[:3])}){unlisted}")

        drivers = []
        for inst, pin in layout.nets[net_name]:
            if is_output(layout, masters, inst, pin):
                drivers.append(f"{inst} {pin}")
            if (inst, pin) not in wanted:
                problems.append(f"{net_name} also holds {inst} {pin}")
        tie_pins = [f"{name} {pin}" for name, pin in wanted if name == f"{group.name}_tie"]
        if sorted(drivers) != sorted(tie_pins) or not tie_pins:
            problems.append(f"{net_name} is driven by {', '.join(drivers) or 'nothing'}, "
                            f"not by {group.name}_tie alone")

    for net in layout.nets:
        if net.startswith(f"{plan.prefix}_") and net not in tie_nets:
            problems.append(f"unexpected net {net}")
    figures = f"{len(tie_nets)} tie nets, {tied} inputs tied, {opened} outputs open"
    if used is not None:
        figures += f", {accepted} listed spares accepted as connected"
    return report("ties", problems, figures, notes=notes)


def connection(layout, master, name, tie_net):
    """Whether a spare is still tied as placed, connected, or has an open input, and the pin that tells."""
    inputs = [pin for pin in master.signal_pins("INPUT") if pin != "CLK"]
    for pin in inputs:
        if layout.pin_net.get((name, pin)) is None:
            return "open", pin
    for pin in inputs:
        if layout.pin_net[(name, pin)] != tie_net:
            return "connected", pin
    for pin in master.signal_pins("OUTPUT"):
        net = layout.pin_net.get((name, pin))
        if net is not None and layout.nets[net] != [(name, pin)]:
            return "connected", pin
    return "tied", None


def is_output(layout, masters, inst, pin):
    component = layout.components.get(inst)
    return bool(component and component.master in masters
                and masters[component.master].pins.get(pin, [None])[0] == "OUTPUT")


def driver_of(layout, masters, net):
    drivers = []
    port = None
    for inst, pin in layout.nets[net]:
        if inst == "PIN":
            port = pin
        elif is_output(layout, masters, inst, pin):
            drivers.append((layout.components[inst], pin))
    return drivers, port


def trace_clock(layout, masters, net):
    """The clock port that a net traces back to through buffers, inverters and clock gates, or a reason."""
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers, port = driver_of(layout, masters, net)
        if not drivers:
            return (port, None) if port else (None, f"{net} has no driver")
        if len(drivers) > 1:
            return None, f"{net} has {len(drivers)} drivers"
        component, pin = drivers[0]
        master = masters[component.master]
        if CLOCK_GATE.match(component.master) and pin == "GCLK":
            following = "CLK"
        elif CLOCK_PATH_CELL.match(component.master) and len(master.signal_pins("INPUT")) == 1:
            following = master.signal_pins("INPUT")[0]
        else:
            return None, f"{net} is driven by {component.name} ({component.master}) {pin}"
        net = layout.pin_net.get((component.name, following))
        if net is None:
            return None, f"{component.name} {following} is open"
    return None, f"loop at {net}"


def is_leaf(layout, driver, net):
    # cts.tcl joins spare flip-flops to leaves only: clkbuf_* buffers that drive register clock pins alone.
    if not driver.name.startswith("clkbuf_") or not driver.master.startswith("BUF"):
        return False
    for inst, pin in layout.nets[net]:
        if inst == driver.name:
            continue
        if inst not in layout.components or pin != "CLK" or not LEAF_LOAD.search(layout.components[inst].master):
            return False
    return True


def check_clocks(plan, groups, spares, layout, masters, used=None):
    problems = []
    flops = Counter()
    leaves = expected = listed = 0
    clocks = {CORE_CLOCK} | {clock for clock, _, _, _ in plan.domain_flops}
    for group in groups:
        for suffix, master in group.members:
            name = f"{group.name}_{suffix}"
            if master not in masters or "CLK" not in masters[master].signal_pins("INPUT"):
                continue
            clock = plan.flop_clock(suffix)
            expected += 1
            if name not in spares:
                problems.append(f"{name} is missing")
                continue
            net = layout.pin_net.get((name, "CLK"))
            if net is None:
                problems.append(f"{name} CLK is open, not on {clock}")
                continue
            port, reason = trace_clock(layout, masters, net)

            # A used flip-flop may sit on any net of any clock tree.
            if used and name in used and port in clocks:
                flops[port] += 1
                drivers = driver_of(layout, masters, net)[0]
                leaf = bool(drivers) and is_leaf(layout, drivers[0][0], net)
                leaves += leaf
                listed += 1
                continue
            if port != clock:
                problems.append(f"{name} CLK on {net} traces to {port or reason}, not {clock}")
                continue
            flops[clock] += 1
            driver = driver_of(layout, masters, net)[0][0][0]
            if is_leaf(layout, driver, net):
                leaves += 1
            else:
                problems.append(f"{name} CLK is on {net} of {driver.name} ({driver.master}), not on a leaf")
    figures = f"{sum(flops.values())} of {expected} flip-flops traced to their clock ports, {leaves} on leaves"
    if used is not None:
        figures += f", {listed} listed ones accepted on any clock net"
    if flops:
        figures += ": " + ", ".join(f"{clock} {count}" for clock, count in sorted(flops.items()))
    return report("clocks", problems, figures)


def vt_of(master):
    match = re.match(r"^(.*)_ASAP7_75t_(\w+)$", master)
    return (match[1], match[2]) if match else (master, "")


def check_unchanged(plan, placed, final):
    problems = []
    before = {name: c for name, c in placed.components.items() if name.startswith(f"{plan.prefix}_")}
    after = {name: c for name, c in final.components.items() if name.startswith(f"{plan.prefix}_")}
    for name, old in before.items():
        new = after.get(name)
        if new is None:
            problems.append(f"removed {name} ({old.master})")
            continue
        if new.master != old.master:
            old_cell, old_vt = vt_of(old.master)
            new_cell, new_vt = vt_of(new.master)
            if old_vt == new_vt:
                change = "resized"
            elif old_cell == new_cell:
                change = "re-thresholded"
            else:
                change = "resized and re-thresholded"
            problems.append(f"{change} {name} {old.master} to {new.master}")
        if (new.x, new.y, new.orient) != (old.x, old.y, old.orient):
            where = [f"({final.um(c.x):.3f}, {final.um(c.y):.3f}) {c.orient}" if c.x is not None else "unplaced"
                     for c in (old, new)]
            problems.append(f"moved {name} from {where[0]} to {where[1]}")
        for stage, component in (("placed", old), ("final", new)):
            if component.status != "FIXED":
                problems.append(f"{name} is {component.status} in the {stage} DEF")
    for name, new in after.items():
        if name not in before:
            problems.append(f"added {name} ({new.master})")
    figures = f"{len(before)} spare cells in {placed.path.name}, {len(after)} in {final.path.name}"
    return report("placed against final", problems, figures, shown=None)


def check_reach(plan, groups, spares, layout, masters, limit):
    centres = []
    for group in groups:
        cells = [spares[f"{group.name}_{suffix}"] for suffix, _ in group.members if f"{group.name}_{suffix}" in spares]
        cells = [c for c in cells if c.x is not None and c.master in masters]
        if cells:
            x0 = min(c.x for c in cells)
            x1 = max(c.x + layout.size(c, masters)[0] for c in cells)
            y0 = min(c.y for c in cells)
            y1 = max(c.y + layout.size(c, masters)[1] for c in cells)
            centres.append((group.name, layout.um(x0 + x1) / 2, layout.um(y0 + y1) / 2))
    problems = []
    registers = 0
    farthest = (-1.0, None, None)
    for component in layout.components.values():
        if component.name.startswith(f"{plan.prefix}_") or not REGISTER.match(component.master):
            continue
        if component.x is None or component.master not in masters:
            problems.append(f"register {component.name} is not placed or has no LEF macro")
            continue
        registers += 1
        width, height = layout.size(component, masters)
        x, y = layout.um(component.x + width / 2), layout.um(component.y + height / 2)
        if not centres:
            continue
        distance, group = min((abs(x - gx) + abs(y - gy), name) for name, gx, gy in centres)
        if distance > farthest[0]:
            farthest = (distance, component.name.replace("\\", ""), group)
    distance, register, group = farthest
    if not centres:
        problems.append("no spare group to measure from")
    elif limit is None:
        problems.append("no reach limit: give --reach or set spare_reach in the settings")
    elif distance > limit:
        problems.append(f"{register} is {distance:.2f} um from the nearest group, above {limit:g} um")
    figures = f"{registers} registers"
    if centres and register:
        figures += f", farthest {register} at {distance:.2f} um from {group}"
    figures += f" (limit {'none' if limit is None else f'{limit:g} um'})"
    return report("reach", problems, figures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", type=Path, nargs="?", default=ROOT / "build/layout/6_detailed_place.def",
                        help="DEF after detailed placement")
    parser.add_argument("final", type=Path, nargs="?", default=ROOT / "build/layout/final.def",
                        help="final DEF")
    parser.add_argument("--settings", type=Path, action="append",
                        help="settings file, given again for a derivative's overlay, which overrides it "
                        "(default flow/settings.tcl)")
    parser.add_argument("--lef-dir", type=Path, default=ROOT / "build/platform/lef")
    parser.add_argument("--reach", type=float, help="largest distance in um from a register to a group centre "
                        "(default spare_reach of the settings)")
    parser.add_argument("--used", type=Path, help="spare instances that a metal-only change connected, "
                        "one a line; their connections are accepted")
    args = parser.parse_args()

    try:
        plan = Plan(Settings(args.settings or [ROOT / "flow/settings.tcl"]))
        masters, sites = read_lefs(args.lef_dir)
        for master in {plan.tie, plan.domain_master, *(master for _, master, _ in plan.cells)} - {None}:
            if master not in masters:
                raise InputError(f"no LEF macro {master} of the settings")
        used = read_used(args.used) if args.used else None
        final = Layout(args.final)
        placed = Layout(args.placed, with_nets=False)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"check_spares: {error}")
        print("check_spares: FAIL")
        return 1

    listed = f", used spares in {args.used}" if used is not None else ""
    print(f"check_spares: {args.final} against {args.placed}{listed}")
    try:
        groups, straps = expected_groups(plan, final, masters)
        spares = {name: c for name, c in final.components.items() if name.startswith(f"{plan.prefix}_")}
        results = [
            check_mix(groups, straps, spares, masters),
            check_places(plan, groups, spares, final, masters, sites),
            check_ties(plan, groups, spares, final, masters, used),
            check_clocks(plan, groups, spares, final, masters, used),
            check_unchanged(plan, placed, final),
            check_reach(plan, groups, spares, final, masters, args.reach if args.reach is not None else plan.reach),
        ]
        if used is not None:
            results.append(check_used(used, args.used, groups, spares))
    except InputError as error:
        print(f"check_spares: {error}")
        results = [False]
    print(f"check_spares: {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
