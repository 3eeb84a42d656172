#!/usr/bin/env python3
import argparse
import os
import re
import sys
import traceback
from collections import Counter

import klayout.db as db

# GDS LAYERS
GDS_LAYERS = {
    "M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
    "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95,
}
METALS = [name for name in GDS_LAYERS if name.startswith("M")]

# Only the types whose box the router's check draws in the space between two
# shapes on this design. A type not listed here is counted until its box has
# been looked at in the GDS.
SPACING_TYPES = {
    "Metal Spacing",
    "Lef58SpacingEndOfLine",
    "Lef58EolKeepOut",
    "Corner Spacing",
}
END_OF_LINE_TYPES = {"Lef58SpacingEndOfLine", "Lef58EolKeepOut"}

TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"

NUMBER = r"(-?[0-9.]+)"
BOX = re.compile(rf"^bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)$")
ONE_LINE = re.compile(r"^(.+?) \| (srcs:.*?) \| (bbox = .*)$")


class Stop(Exception):
    pass


# REPORT
def read_marks(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Stop(f"cannot read the report: {error}")

    records = []
    headers = 0
    record = None
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("# box "):
            headers += 1
            continue

        # 6_1_eco_persistent_<round>.txt has one mark a line
        joined = ONE_LINE.match(line)
        if joined and record is None:
            records.append((number, joined.group(1), joined.group(2), joined.group(3)))
            continue

        if line.startswith("violation type: ") and record is None:
            record = [number, line[len("violation type: "):]]
        elif line.startswith("srcs:") and record is not None and len(record) == 2:
            record.append(line)
        elif line.startswith("bbox = ") and record is not None and len(record) == 3:
            records.append((*record, line))
            record = None
        else:
            raise Stop(f"{path}:{number}: unparsed line: {line}")
    if record is not None:
        raise Stop(f"{path}:{record[0]}: mark without its srcs or bbox line")

    # A zero-length report is more likely a lost one than a clean die, because
    # the tiled check writes a box header for every tile.
    if not records and not headers:
        raise Stop(f"{path}: no marks and no tile headers")

    marks = Counter()
    for number, kind, sources, box_line in records:
        found = BOX.match(box_line)
        if not found:
            raise Stop(f"{path}:{number}: unparsed bbox: {box_line}")
        x0, y0, x1, y1 = (float(value) for value in found.groups()[:4])
        layer = found.group(5)
        if layer not in GDS_LAYERS:
            raise Stop(f"{path}:{number}: layer {layer} is not in the GDS layer map")
        names = frozenset(sources[len("srcs:"):].split())
        key = (kind.strip(), names, (x0, y0, x1, y1), layer)
        marks[key] += 1
    return marks


# TECHNOLOGY LEF
def without_comments(text):
    kept = []
    quoted = False
    comment = False
    for char in text:
        if comment:
            if char == "\n":
                comment = False
                kept.append(char)
            continue
        if char == '"':
            quoted = not quoted
        elif char == "#" and not quoted:
            comment = True
            continue
        kept.append(char)
    return "".join(kept)


def read_technology(path):
    try:
        with open(path) as stream:
            text = without_comments(stream.read())
    except OSError as error:
        raise Stop(f"cannot read the technology LEF: {error}")
    text = re.sub(r"^\s*PROPERTYDEFINITIONS\b.*?^\s*END\s+PROPERTYDEFINITIONS\b", "", text, flags=re.M | re.S)

    rules = {}
    for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        name, body = block.groups()
        properties = re.findall(r'PROPERTY\s+(\S+)\s+"(.*?)"\s*;', body, flags=re.S)
        plain = re.sub(r'PROPERTY\s+\S+\s+".*?"\s*;', "", body, flags=re.S)
        statements = [statement.split() for statement in plain.split(";")]
        if ["TYPE", "ROUTING"] not in statements:
            continue

        sizes = {}
        for words in statements:
            if len(words) == 2 and words[0] in ("WIDTH", "MINWIDTH"):
                try:
                    sizes[words[0]] = float(words[1])
                except ValueError:
                    raise Stop(f"{path}: layer {name}: unparsed {' '.join(words)}")

        # Line ends are taken at the largest end-of-line width of the layer's
        # rules, so that a doubtful edge counts as a line end.
        line_ends = [float(value) for words in statements if "ENDOFLINE" in words
                     for value in re.findall(r"ENDOFLINE\s+([0-9.]+)", " ".join(words))]
        for key, value_text in properties:
            if key == "LEF58_EOLKEEPOUT":
                line_ends += [float(value) for value in re.findall(r"EOLKEEPOUT\s+([0-9.]+)", value_text)]
            elif key == "LEF58_SPACING":
                line_ends += [float(value) for value in re.findall(r"ENDOFLINE\s+([0-9.]+)", value_text)]
        keep_outs = []
        for key, value_text in properties:
            if key == "LEF58_EOLKEEPOUT":
                keep_outs += read_keep_outs(path, name, value_text)
        rules[name] = {
            "width": sizes.get("MINWIDTH", sizes.get("WIDTH")),
            "line_end": max(line_ends) if line_ends else None,
            "keep_outs": keep_outs,
        }

    for name in METALS:
        if name not in rules or rules[name]["width"] is None:
            raise Stop(f"{path}: no WIDTH for routing layer {name}")
    return rules


# An end-of-line keep-out: EOLKEEPOUT eolWidth EXTENSION backward side forward
# [CORNERONLY]. Any other form stops the check, since it would be read wrongly.
KEEP_OUT = re.compile(r"^EOLKEEPOUT ([0-9.]+) EXTENSION ([0-9.]+) ([0-9.]+) ([0-9.]+)( CORNERONLY)?$")


def read_keep_outs(path, layer, text):
    keep_outs = []
    for statement in text.split(";"):
        words = " ".join(statement.split())
        if not words:
            continue
        found = KEEP_OUT.match(words)
        if not found:
            raise Stop(f"{path}: layer {layer}: unparsed LEF58_EOLKEEPOUT statement: {words}")
        width, backward, side, forward = (float(value) for value in found.groups()[:4])
        keep_outs.append({"eol_width": width, "backward": backward, "side": side, "forward": forward,
                          "corner_only": bool(found.group(5))})
    return keep_outs


# GDS
class Metal:
    def __init__(self, path, top_name, rules):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Stop(f"cannot read the GDS: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise Stop(f"{path} has no cell {top_name}")
        self.dbu = self.layout.dbu
        self.rules = rules

    def box(self, corners):
        return db.Box(*(round(value / self.dbu) for value in corners))

    def size(self, value):
        return round(value / self.dbu)

    def index(self, layer):
        return self.layout.find_layer(GDS_LAYERS[layer], 0)

    def merged(self, layer, box, halo=4):
        index = self.index(layer)
        if index is None:
            return db.Region()
        region = db.Region(self.top.begin_shapes_rec_touching(index, box.enlarged(halo, halo)))
        region.merge()
        return region

    def by_instance(self, layer, box):
        index = self.index(layer)
        groups = {}
        if index is None:
            return groups
        shapes = self.top.begin_shapes_rec_touching(index, box)
        while not shapes.at_end():
            path = shapes.path()
            if path:
                first = path[0]
                owner = (self.layout.cell(first.cell_inst().cell_index).name, str(first.specific_trans()))
            else:
                owner = None
            groups.setdefault(owner, db.Region()).insert(shapes.shape().polygon.transformed(shapes.trans()))
            shapes.next()
        for region in groups.values():
            region.merge()
        return groups

    @staticmethod
    def filled(region, box):
        return not (db.Region(box) & region).is_empty()

    def quadrants(self, region, x, y):
        return sum(self.filled(region, quadrant) for quadrant in (
            db.Box(x - 1, y - 1, x, y), db.Box(x, y - 1, x + 1, y),
            db.Box(x, y, x + 1, y + 1), db.Box(x - 1, y, x, y + 1)))

    def is_vertex(self, region, x, y):
        quadrants = [
            self.filled(region, db.Box(x - 1, y - 1, x, y)),
            self.filled(region, db.Box(x, y - 1, x + 1, y)),
            self.filled(region, db.Box(x, y, x + 1, y + 1)),
            self.filled(region, db.Box(x - 1, y, x, y + 1)),
        ]
        count = sum(quadrants)
        if count in (1, 3):
            return True
        return count == 2 and quadrants[0] == quadrants[2]


# CLASSIFICATION
def is_degenerate(corners):
    x0, y0, x1, y1 = corners
    return x0 == x1 or y0 == y1


def on_boundary(inner, outer):
    x0, y0, x1, y1 = inner
    left, bottom, right, top = outer
    if not (left <= x0 <= x1 <= right and bottom <= y0 <= y1 <= top):
        return False
    return x0 == x1 and x0 in (left, right) or y0 == y1 and y0 in (bottom, top)


def sides(box):
    return [
        db.Edge(box.left, box.bottom, box.right, box.bottom),
        db.Edge(box.right, box.bottom, box.right, box.top),
        db.Edge(box.left, box.top, box.right, box.top),
        db.Edge(box.left, box.bottom, box.left, box.top),
    ]


def edges_of(region):
    return [edge for polygon in region.each() for edge in polygon.each_edge()]


def same_edge(first, second):
    return {first.p1, first.p2} == {second.p1, second.p2}


def judge_corner(metal, region, box):
    diagonals = [
        ((box.left, box.bottom, -1, -1), (box.right, box.top, 1, 1)),
        ((box.left, box.top, -1, 1), (box.right, box.bottom, 1, -1)),
    ]
    verdict = ("counted", "no metal beyond two opposite corners of the box")
    for diagonal in diagonals:
        if not all(metal.filled(region, db.Box(x, y, x + dx, y + dy)) for x, y, dx, dy in diagonal):
            continue
        flat = [(x, y) for x, y, _, _ in diagonal if not metal.is_vertex(region, x, y)]
        if not flat:
            return ("counted", "both corners are vertices of the merged metal")
        x, y = flat[0]
        verdict = ("artifact", f"corner ({x * metal.dbu:.4f}, {y * metal.dbu:.4f}) is not a vertex of the merged metal")
    return verdict


# A Min Width mark is an artifact when the merged polygons that touch its box
# have no width below the layer's minimum within one minimum width of the box.
def judge_width(metal, key):
    _, _, corners, layer = key
    width = metal.size(metal.rules[layer]["width"])
    box = metal.box(corners)
    region = metal.merged(layer, box, 4 * width)
    if not (db.Region(box) - region).is_empty():
        return ("counted", f"merged {layer} does not cover the box")

    touching = region.interacting(db.Region(box))
    narrow = touching.width_check(width).polygons(1).interacting(db.Region(box.enlarged(width, width)))
    if not narrow.is_empty():
        return ("counted", f"merged {layer} narrower than {metal.rules[layer]['width']} at the box")
    return ("artifact", f"merged {layer} at least {metal.rules[layer]['width']} wide around the box")


# An end-of-line mark that starts on the side of a Min Width artifact of one of
# its nets is an artifact when every stub side it touches is no edge of the
# merged metal and lies inside the metal or inside a merged edge at least the
# layer's end-of-line width long, because the router took that side for a line
# end. Metal Spacing and Corner Spacing keep their own rules, since a gap or a
# corner in the merged metal is real whatever stub lies next to it.
def judge_stub_side(metal, key, stubs):
    kind, names, corners, layer = key
    line_end = metal.rules[layer]["line_end"]
    if kind not in END_OF_LINE_TYPES or line_end is None:
        return None
    mark = metal.box(corners)
    for stub_key in stubs:
        _, stub_names, stub_corners, stub_layer = stub_key
        if stub_layer != layer or not names & stub_names:
            continue
        stub = metal.box(stub_corners)
        if mark.overlaps(stub) or not mark.touches(stub):
            continue
        touched = [side for side in sides(stub) if side.clipped(mark) is not None]
        region = metal.merged(layer, stub, 4 * metal.size(metal.rules[layer]["width"]))
        if touched and all(is_inner_side(metal, region, side, line_end) for side in touched):
            return ("artifact", f"starts on the Min Width artifact {format_box(stub_corners)}, "
                                f"whose side is no line end of the merged {layer}")
    return None


def is_inner_side(metal, region, side, line_end):
    holders = [edge for edge in edges_of(region) if edge.contains(side.p1) and edge.contains(side.p2)]
    if not holders:
        across = db.Box(side.p1, side.p2).enlarged(1, 1)
        return (db.Region(across) - region).is_empty()
    return all(not same_edge(side, edge) and edge.length() >= metal.size(line_end) for edge in holders)


# An end-of-line keep-out of one net whose box is a gap between two runs of
# merged metal is an artifact when no merged edge at the box is shorter than
# the layer's end-of-line width, since there is then no line end for the
# keep-out to apply to.
def judge_keep_out_gap(metal, key, region, box):
    kind, names, _, layer = key
    line_end = metal.rules[layer]["line_end"]
    if kind != "Lef58EolKeepOut" or len(names) != 1 or line_end is None:
        return None

    outside = {
        "below": db.Box(box.left, box.bottom - 1, box.right, box.bottom),
        "above": db.Box(box.left, box.top, box.right, box.top + 1),
        "left": db.Box(box.left - 1, box.bottom, box.left, box.top),
        "right": db.Box(box.right, box.bottom, box.right + 1, box.top),
    }
    covered = {name: (db.Region(strip) - region).is_empty() for name, strip in outside.items()}
    if not (covered["below"] and covered["above"] or covered["left"] and covered["right"]):
        return None

    at_box = [edge for edge in edges_of(region) if edge.clipped(box) is not None]
    if any(edge.length() < metal.size(line_end) for edge in at_box):
        return None
    return ("artifact", f"gap between two runs of merged {layer}, no edge at the box shorter than {line_end}")


# A zero-area end-of-line keep-out box holds no metal, so the mark stands or
# falls by the rule itself. Every line end of the merged metal whose keep-out
# window comes within one minimum width of the box is found (an edge shorter than the rule's end-of-line
# width with a convex corner at each end), and the mark is an artifact when no
# other merged metal lies with any area inside any of those windows. The window
# is taken whole (backward, side and forward extensions), also for a rule with
# CORNERONLY, whose corners are only part of it, so that a doubtful place counts.
def judge_keep_out_rule(metal, key):
    kind, names, corners, layer = key
    keep_outs = metal.rules[layer]["keep_outs"]
    if kind != "Lef58EolKeepOut" or not is_degenerate(corners) or not keep_outs:
        return None
    box = metal.box(corners)
    width = metal.size(metal.rules[layer]["width"])
    reach = max(metal.size(max(rule["backward"], rule["forward"]) + rule["side"]) for rule in keep_outs)
    region = metal.merged(layer, box, reach + 2 * width)

    line_ends = []
    for polygon in region.each():
        own = db.Region(polygon)
        others = region - own
        for edge in polygon.each_edge():
            for rule in keep_outs:
                if edge.length() >= metal.size(rule["eol_width"]):
                    continue
                if metal.quadrants(own, edge.p1.x, edge.p1.y) != 1 or metal.quadrants(own, edge.p2.x, edge.p2.y) != 1:
                    continue
                window = keep_out_window(metal, own, edge, rule)
                if window is None or not window.touches(box.enlarged(width, width)):
                    continue
                line_ends.append(edge)
                inside = db.Region(window) & others
                if not inside.is_empty():
                    place = inside.bbox()
                    return ("counted", f"metal at {format_box((place.left * metal.dbu, place.bottom * metal.dbu, place.right * metal.dbu, place.top * metal.dbu))} "
                                       f"inside the keep-out of the {layer} line end {format_edge(metal, edge)}")
    if not line_ends:
        return None
    return ("artifact", f"zero-area box; no other {layer} inside the whole keep-out of the "
                        f"{len(line_ends)} line ends near it")


def keep_out_window(metal, own, edge, rule):
    backward = metal.size(rule["backward"])
    side = metal.size(rule["side"])
    forward = metal.size(rule["forward"])
    x0, x1 = sorted((edge.p1.x, edge.p2.x))
    y0, y1 = sorted((edge.p1.y, edge.p2.y))
    if x0 == x1:
        middle = (y0 + y1) // 2
        outward = -1 if metal.filled(own, db.Box(x0, middle, x0 + 1, middle + 1)) else 1
        near, far = sorted((x0 - outward * backward, x0 + outward * forward))
        return db.Box(near, y0 - side, far, y1 + side)
    if y0 == y1:
        middle = (x0 + x1) // 2
        outward = -1 if metal.filled(own, db.Box(middle, y0, middle + 1, y0 + 1)) else 1
        near, far = sorted((y0 - outward * backward, y0 + outward * forward))
        return db.Box(x0 - side, near, x1 + side, far)
    return None


def format_edge(metal, edge):
    return f"({edge.p1.x * metal.dbu:.4f}, {edge.p1.y * metal.dbu:.4f}) - ({edge.p2.x * metal.dbu:.4f}, {edge.p2.y * metal.dbu:.4f})"


# The router measures from a via pad buried in a cell's pin to the pin's own
# rectangles. A one-net M1 Metal Spacing box is an artifact when it sits empty in
# a concave corner of one cell instance's drawn M1, open on its two far sides,
# and every other shape around it lies inside that drawn M1.
def judge_pin_notch(metal, key, box):
    kind, names, _, layer = key
    if kind != "Metal Spacing" or layer != "M1" or len(names) != 1:
        return None
    width = metal.size(metal.rules[layer]["width"])
    around = box.enlarged(width, width)
    groups = metal.by_instance(layer, around)
    near = db.Region(around)

    for owner, drawn in groups.items():
        if owner is None or metal.filled(drawn, box):
            continue
        others = db.Region()
        for other, region in groups.items():
            if other != owner:
                others += region
        if not ((others - drawn) & near).is_empty():
            continue

        corners = [
            (box.left, box.bottom, 1, 1),
            (box.right, box.bottom, -1, 1),
            (box.right, box.top, -1, -1),
            (box.left, box.top, 1, -1),
        ]
        for x, y, dx, dy in corners:
            into_box = db.Box(x, y, x + dx, y + dy)
            away = [db.Box(x, y, x - dx, y + dy), db.Box(x, y, x - dx, y - dy), db.Box(x, y, x + dx, y - dy)]
            if metal.filled(drawn, into_box) or not all(metal.filled(drawn, quadrant) for quadrant in away):
                continue

            far_x = box.right if x == box.left else box.left
            far_y = box.top if y == box.bottom else box.bottom
            along = [db.Box(x, box.bottom, x - dx, box.top), db.Box(box.left, y, box.right, y - dy)]
            far = [db.Box(far_x, box.bottom, far_x + dx, box.top), db.Box(box.left, far_y, box.right, far_y + dy)]
            if all((db.Region(strip) - drawn).is_empty() for strip in along) \
                    and not any(metal.filled(drawn, strip) for strip in far):
                return ("artifact", f"inner corner of the drawn M1 of {owner[0]}, no routed shape changes it")
    return None


def classify(marks, metal):
    verdicts = {}
    parents = []

    # boxes with area, and Min Width
    for key in marks:
        kind, _, corners, layer = key
        if kind == "Min Width" and layer in metal.rules:
            verdicts[key] = judge_width(metal, key)
            continue
        if kind not in SPACING_TYPES:
            verdicts[key] = ("counted", "not a spacing mark")
            continue
        if is_degenerate(corners):
            continue
        box = metal.box(corners)
        region = metal.merged(layer, box)
        if (db.Region(box) - region).is_empty():
            verdicts[key] = ("artifact", f"merged {layer} covers the box")
            parents.append(key)
            continue
        if kind == "Corner Spacing":
            verdicts[key] = judge_corner(metal, region, box)
            if verdicts[key][0] == "artifact":
                parents.append(key)
            continue
        verdicts[key] = (judge_keep_out_gap(metal, key, region, box)
                         or judge_pin_notch(metal, key, box)
                         or ("counted", f"space in the merged {layer}"))

    # end-of-line marks on stubs
    stubs = [key for key, (verdict, _) in verdicts.items() if key[0] == "Min Width" and verdict == "artifact"]
    for key in marks:
        if key in verdicts and verdicts[key][0] == "counted" and key[0] in END_OF_LINE_TYPES:
            verdicts[key] = judge_stub_side(metal, key, stubs) or verdicts[key]

    # degenerate boxes
    for key in marks:
        if key in verdicts:
            continue
        kind, names, corners, layer = key
        parent = next((other for other in parents
                       if other[1] == names and other[3] == layer and on_boundary(corners, other[2])), None)
        if parent:
            verdicts[key] = ("artifact", f"on the edge of the {parent[0]} mark {format_box(parent[2])}")
        else:
            verdicts[key] = (judge_stub_side(metal, key, stubs)
                             or judge_keep_out_rule(metal, key)
                             or ("counted", "degenerate box on no artifact mark of its sources"))
    return verdicts


# OUTPUT
def format_box(corners):
    x0, y0, x1, y1 = corners
    return f"({x0:.4f}, {y0:.4f}) - ({x1:.4f}, {y1:.4f})"


def main():
    parser = argparse.ArgumentParser(description="Judge the router's check marks against the merged metal of the GDS.")
    parser.add_argument("report", help="drt::check_drc report, tiled or single, or a persistent-mark list")
    parser.add_argument("gds", help="final GDS of the same database")
    parser.add_argument("--top", default="meagre_wot", help="top cell (default meagre_wot)")
    parser.add_argument("--lef", help=f"technology LEF (default $FLOW_HOME/{TECH_LEF})")
    arguments = parser.parse_args()

    try:
        lef = arguments.lef
        if lef is None:
            if not os.environ.get("FLOW_HOME"):
                raise Stop("FLOW_HOME is not set and no --lef was given")
            lef = os.path.join(os.environ["FLOW_HOME"], TECH_LEF)
        rules = read_technology(lef)
        marks = read_marks(arguments.report)
        metal = Metal(arguments.gds, arguments.top, rules)
        verdicts = classify(marks, metal)
    except Stop as error:
        print(f"route_marks: {error}", file=sys.stderr)
        return 2
    except Exception:
        traceback.print_exc()
        return 2

    order = sorted(marks, key=lambda key: (key[3], key[2][0], key[2][1], key[0], sorted(key[1])))
    for key in order:
        kind, names, corners, layer = key
        verdict, reason = verdicts[key]
        print(f"{verdict:8} {kind:22} {layer:3} {format_box(corners)}  {' '.join(sorted(names))}  [{reason}]")

    # SUMMARY
    table = Counter((key[0], verdicts[key][0]) for key in marks)
    print()
    print(f"{'type':22} {'artifact':>9} {'counted':>8}")
    for kind in sorted({key[0] for key in marks}):
        print(f"{kind:22} {table[(kind, 'artifact')]:9} {table[(kind, 'counted')]:8}")
    counted = sum(count for (_, verdict), count in table.items() if verdict == "counted")
    repeated = sum(marks.values()) - len(marks)
    print(f"{len(marks)} marks ({repeated} repeated in tile overlaps and read once), "
          f"{len(marks) - counted} artifacts, {counted} counted")
    return 1 if counted else 0


if __name__ == "__main__":
    sys.exit(main())
