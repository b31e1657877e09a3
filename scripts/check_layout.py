#!/usr/bin/env python3
"""Cell mix and utilization of a layout stage."""

import argparse
import glob
import os
import re
import sys

STAGES = ("floorplan", "place", "cts", "route", "final")
SLVT_SUFFIX = "_ASAP7_75t_SL"

# limits of the Floorplan and clocking page, section Checks
SLVT_LIMIT = 28.0
START_LOW, START_HIGH = 60.0, 64.0
PLACED_LIMIT = 80.0


class CheckError(Exception):
    pass


def read_halo(path):
    found = re.search(r"^set macro_halo (\S+)\s*$", open(path).read(), re.M)
    if not found:
        raise CheckError("%s sets no macro_halo" % path)
    return float(found.group(1))


def read_lefs(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise CheckError("no LEF file in %s" % lef_dir)
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                kind = name = "PROPERTYDEFINITIONS"
            elif kind == "PROPERTYDEFINITIONS":
                if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    kind = name = None
            elif words[0] == "MACRO" and len(words) > 1:
                kind, name = "macro", words[1]
                masters[name] = {"class": None, "size": None}
            elif words[0] == "SITE" and len(words) > 1 and kind is None:
                kind, name = "site", words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = name = None
            elif words[0] == "CLASS" and kind == "macro" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and kind is not None and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "macro":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
    incomplete = sorted(name for name, master in masters.items() if not master["class"] or not master["size"])
    if incomplete:
        raise CheckError("LEF masters without CLASS or SIZE: %s" % ", ".join(incomplete[:5]))
    return masters, sites, len(paths)


def statements(lines):
    text = []
    for line in lines:
        stripped = line.strip()
        # END lines of sections carry no semicolon
        if not text and stripped.startswith("END "):
            yield stripped
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)[:-1].strip()
            text = []
    if text:
        raise CheckError("DEF ends inside a statement: %s" % " ".join(text)[:80])


def read_def(path):
    units = die = declared = None
    rows = []
    components = []
    ended = False
    with open(path) as handle:
        lines = iter(handle)
        for statement in statements(lines):
            words = statement.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", statement)]
            elif words[0] == "ROW":
                found = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?", statement)
                if not found:
                    raise CheckError("unparsed ROW statement: %s" % statement[:80])
                rows.append(found.groups())
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                for entry in statements(lines):
                    if entry == "END COMPONENTS":
                        break
                    found = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry)
                    if not found:
                        raise CheckError("unparsed COMPONENTS statement: %s" % entry[:80])
                    name, master, rest = found.groups()
                    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                    if place:
                        components.append((name, master, int(place.group(1)), int(place.group(2)), place.group(3)))
                    elif not re.search(r"\b(PLACED|FIXED|FIRM|COVER)\b", rest):
                        components.append((name, master, None, None, None))
                    else:
                        raise CheckError("unparsed placement of %s: %s" % (name, rest.strip()[:80]))
                else:
                    raise CheckError("COMPONENTS has no END COMPONENTS")
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    for present, what in ((units, "UNITS DISTANCE MICRONS"), (die, "DIEAREA"), (rows, "ROW"),
                          (declared is not None, "COMPONENTS"), (ended, "END DESIGN")):
        if not present:
            raise CheckError("DEF has no %s section" % what)
    if declared != len(components):
        raise CheckError("COMPONENTS declares %d entries but holds %d" % (declared, len(components)))
    return {"units": units, "rows": rows, "components": components}


def core_box(rows, sites, units):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError("row site %s is in no LEF" % site)
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        span_x = (int(count_x) - 1) * int(step_x or 0) / units + width
        span_y = (int(count_y) - 1) * int(step_y or 0) / units + height
        boxes.append((x, y, x + span_x, y + span_y))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                keys.add(line.split()[0])
    return keys


class Check:
    def __init__(self, pending=()):
        self.passes = 0
        self.failures = 0
        self.listed = 0
        self.pending = pending

    def expect(self, condition, figure, limit, key=None):
        if condition:
            verdict = "PASS"
            self.passes += 1
        elif key in self.pending:
            verdict = "FAIL, listed as %s" % key
            self.listed += 1
        else:
            verdict = "FAIL"
            self.failures += 1
        print("%-52s %-44s %s" % (figure, limit, verdict))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", choices=STAGES, help="stage of the DEF; by default its file name")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--pending", required=True, help="the project's pending list")
    args = parser.parse_args()

    stage = args.stage or os.path.splitext(os.path.basename(args.def_file))[0]
    if stage not in STAGES:
        raise CheckError("cannot tell the stage of %s: give --stage" % args.def_file)
    halo = read_halo(args.settings)
    masters, sites, lef_count = read_lefs(args.lef_dir)
    print("check_layout: %d masters from %d LEF files in %s" % (len(masters), lef_count, args.lef_dir))
    print("check_layout: reading %s as the %s stage" % (args.def_file, stage))
    design = read_def(args.def_file)
    units = design["units"]

    # sort the components by LEF class
    unknown = sorted({master for name, master, *place in design["components"] if master not in masters})
    if unknown:
        raise CheckError("no LEF defines %d of the masters, such as %s" % (len(unknown), ", ".join(unknown[:3])))
    counted = []
    macros = []
    left_out = {"tap": 0, "fill": 0, "decap": 0}
    for component in design["components"]:
        master = component[1]
        kind = masters[master]["class"].split()
        if kind[0] == "BLOCK":
            macros.append(component)
        elif kind == ["CORE", "WELLTAP"]:
            left_out["tap"] += 1
        elif kind == ["CORE", "SPACER"]:
            left_out["decap" if master.startswith("DECAP") else "fill"] += 1
        elif kind[0] == "CORE" and kind[1:] in ([], ["TIEHIGH"], ["TIELOW"]):
            counted.append(master)
        else:
            raise CheckError("master %s has LEF class %s, which this check does not sort" % (master, " ".join(kind)))
    if not counted:
        raise CheckError("the DEF holds no standard cells")
    print("counted %d standard cells of %d components, leaving out %d tap, %d fill and %d decap cells and %d macros"
          % (len(counted), len(design["components"]), left_out["tap"], left_out["fill"], left_out["decap"], len(macros)))

    # measure the core area that the macros and their halos leave
    core = core_box(design["rows"], sites, units)
    blocked = []
    for name, master, x, y, orient in macros:
        if x is None:
            raise CheckError("macro %s is not placed, so its halo cannot be measured" % name)
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = x / units - halo, y / units - halo
        box = (max(x0, core[0]), max(y0, core[1]), min(x0 + width + 2 * halo, core[2]), min(y0 + height + 2 * halo, core[3]))
        if box[0] < box[2] and box[1] < box[3]:
            blocked.append(box)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked_area = union_area(blocked)
    free_area = core_area - blocked_area
    print("core %.2f x %.2f um (%.0f um2), of which %d macros with their %.1f um halos take %.0f um2, leaving %.0f um2"
          % (core[2] - core[0], core[3] - core[1], core_area, len(macros), halo, blocked_area, free_area))

    check = Check(read_pending(args.pending))

    # count the threshold voltages
    flavors = {}
    for master in counted:
        flavor = master.rsplit("_", 1)[-1] if "_ASAP7_75t_" in master else "other"
        flavors[flavor] = flavors.get(flavor, 0) + 1
    print("cells by threshold voltage: %s" % ", ".join("%s %d" % item for item in sorted(flavors.items())))
    slvt = sum(1 for master in counted if master.endswith(SLVT_SUFFIX))
    share = 100.0 * slvt / len(counted)
    check.expect(share <= SLVT_LIMIT, "SLVT share %.1f %% (%d of %d cells)" % (share, slvt, len(counted)),
                 "the specification's limit: at most %.0f %%" % SLVT_LIMIT)

    # compare the utilization with the stage's limit
    cell_area = sum(masters[master]["size"][0] * masters[master]["size"][1] for master in counted)
    utilization = 100.0 * cell_area / free_area
    figure = "utilization %.1f %% (%.0f of %.0f um2)" % (utilization, cell_area, free_area)
    if stage == "floorplan":
        check.expect(START_LOW <= utilization <= START_HIGH, figure,
                     "the specification's start: %.0f to %.0f %%" % (START_LOW, START_HIGH), "start_utilization")
    else:
        check.expect(utilization <= PLACED_LIMIT, figure,
                     "the specification's limit: at most %.0f %%" % PLACED_LIMIT)

    print("check_layout: %d passed, %d failed, %d failed as listed" % (check.passes, check.failures, check.listed))
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, CheckError) as error:
        print("FAIL  check could not run: %s" % error)
        print("check_layout: 0 passed, 1 failed")
        sys.exit(1)
