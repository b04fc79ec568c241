import csv
import json
import os
import subprocess
import sys
import tempfile

KEPT_EDGES = ("north", "west", "south")


def fail(message):
    print(f"pin compare: FAIL {message}")
    sys.exit(1)


def die_edges(block):
    polygon = block.getDieAreaPolygon()
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    if len(points) < 4:
        box = block.getDieArea()
        points = [(box.xMin(), box.yMin()), (box.xMax(), box.yMin()), (box.xMax(), box.yMax()), (box.xMin(), box.yMax())]
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))

    # outward side of each edge of a counterclockwise outline
    if area < 0:
        points.reverse()
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if y0 == y1:
            side = "south" if x1 > x0 else "north"
            edges.append((side, y0, min(x0, x1), max(x0, x1)))
        elif x0 == x1:
            side = "east" if y1 > y0 else "west"
            edges.append((side, x0, min(y0, y1), max(y0, y1)))
        else:
            fail("the die outline has an edge that is not horizontal or vertical")
    return edges


def edge_of(shape, edges):
    x0, y0, x1, y1 = shape
    for side, at, low, high in edges:
        if side in ("south", "north") and at in (y0, y1) and low <= x0 and x1 <= high:
            return side
        if side in ("west", "east") and at in (x0, x1) and low <= y0 and y1 <= high:
            return side
    return "none"


def dump_pins(path, output):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"cannot read {path}: no block in the database")
    units = block.getDbUnitsPerMicron()
    edges = die_edges(block)
    pins = {}
    supplies = []
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        shapes = []
        for pin in term.getBPins():
            if pin.getPlacementStatus() in ("NONE", "UNPLACED"):
                continue
            for box in pin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes.sort()
        if not shapes:
            pins[name] = {"shapes": [], "edge": "unplaced", "layer": "", "x": None, "y": None}
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        pins[name] = {
            "shapes": shapes,
            "edge": edge_of((x0, y0, x1, y1), edges),
            "layer": "+".join(sorted({shape[0] for shape in shapes})),
            "x": (x0 + x1) / 2 / units,
            "y": (y0 + y1) / 2 / units,
        }
    with open(output, "w") as file:
        json.dump({"units": units, "pins": pins, "supplies": supplies}, file)


# The database is read in an OpenROAD session of its own, because OpenROAD
# aborts on a file that it cannot read, and that must still end in a FAIL line.
def read_pins(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "pins.json")
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__), "dump", path, output]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if result.returncode != 0 or not os.path.isfile(output):
            lines = (result.stdout + result.stderr).splitlines()
            reason = next((line.strip() for line in lines if "what():" in line or "FAIL" in line), "")
            fail(f"cannot read {path}: OpenROAD ended with code {result.returncode} {reason}".rstrip())
        with open(output) as file:
            dump = json.load(file)
    pins = dump["pins"]
    if not pins:
        fail(f"{path} has no signal pins")
    for pin in pins.values():
        pin["shapes"] = [tuple(shape) for shape in pin["shapes"]]

    # order along each edge, west to east and south to north
    for side in ("north", "south", "west", "east"):
        along = "x" if side in ("north", "south") else "y"
        names = sorted((pin[along], name) for name, pin in pins.items() if pin["edge"] == side)
        for index, (_, name) in enumerate(names, 1):
            pins[name]["order"] = index
    return pins, dump["units"], dump["supplies"]


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "dump":
        dump_pins(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 4:
        fail("usage: pin_compare.py REVISION_A.odb REVISION_B.odb TABLE.csv")
    path_a, path_b, table = sys.argv[1:]
    pins_a, units_a, supplies_a = read_pins(path_a)
    pins_b, units_b, supplies_b = read_pins(path_b)
    if units_a != units_b:
        fail(f"database units differ, {units_a} and {units_b} per um")

    failures = []
    rows = []
    for name in sorted(set(pins_a) | set(pins_b)):
        a = pins_a.get(name)
        b = pins_b.get(name)
        problems = []
        if a is None or b is None:
            problems.append(f"{name} is missing in revision {'A' if a is None else 'B'}")
        else:
            for revision, pin in (("A", a), ("B", b)):
                if pin["edge"] in ("unplaced", "none"):
                    problems.append(f"{name} lies on no edge of the die in revision {revision}")
            if a["edge"] in KEPT_EDGES:
                if b["edge"] != a["edge"]:
                    problems.append(f"{name} moved from the {a['edge']} edge to {b['edge']}")
                elif [shape[1:] for shape in a["shapes"]] != [shape[1:] for shape in b["shapes"]]:
                    problems.append(f"{name} moved from ({a['x']:.3f}, {a['y']:.3f}) to ({b['x']:.3f}, {b['y']:.3f}) um")
                if a["layer"] != b["layer"]:
                    problems.append(f"{name} changed layer from {a['layer']} to {b['layer']}")
            elif a["edge"] == "east":
                if b["edge"] != "east":
                    problems.append(f"{name} moved from the east edge to {b['edge']}")
                elif a["order"] != b["order"]:
                    problems.append(f"{name} is east pin {a['order']} in revision A and {b['order']} in revision B")
        failures.extend(problems)

        row = {"pin": name}
        for revision, pin in (("a", a), ("b", b)):
            pin = pin or {"edge": "missing", "layer": "", "x": None, "y": None}
            row[f"edge_{revision}"] = pin["edge"]
            row[f"layer_{revision}"] = pin["layer"]
            row[f"x_{revision}_um"] = "" if pin["x"] is None else f"{pin['x']:.3f}"
            row[f"y_{revision}_um"] = "" if pin["y"] is None else f"{pin['y']:.3f}"
            row[f"order_{revision}"] = pin.get("order", "")
        row["result"] = "fail" if problems else "pass"
        rows.append(row)

    os.makedirs(os.path.dirname(os.path.abspath(table)), exist_ok=True)
    with open(table, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    counts = {side: sum(1 for pin in pins_a.values() if pin["edge"] == side) for side in ("north", "west", "south", "east")}
    print(f"pin compare: {len(rows)} signal pins, north {counts['north']}, west {counts['west']}, "
          f"south {counts['south']}, east {counts['east']} in revision A; table in {table}")
    if supplies_a or supplies_b:
        print(f"pin compare: note, supply terminals not compared: {' '.join(sorted(set(supplies_a) | set(supplies_b)))}")
    for problem in failures:
        print(f"pin compare: FAIL {problem}")
    if failures:
        print(f"pin compare: FAIL {len(failures)} differences")
        sys.exit(1)
    print("pin compare: PASS north, west and south pins in place on their layers, east pins in order")


main()
