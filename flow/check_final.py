"""Routed design against the targets that sign-off does not measure.

openroad -python -exit flow/check_final.py [LEVEL FINAL.odb] [--spef FILE] [--sdc FILE]
    [--slow-lib FILE ...] [--fast-lib FILE ...] [--limits FILE]
With no level it checks DESIGN_NAME's 6_final.odb and 6_final.spef in RESULTS_DIR, in the environment of the
level's ORFS settings, as `make run` exports them; the Liberty of each corner then comes from SLOW_LIB_FILES
and FAST_LIB_FILES.
"""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tomllib

import odb

FLOW = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW)
sys.path.insert(0, FLOW)

import check_place as place  # noqa: E402

CHANNEL_LIMIT = 10.0
# the top's own logic fills the strip along this edge, which is no channel
STRIP_SIDE = "north"
ASPECT_RATIO = 1.6
# "about 1.6:1" in the requirements; the tolerance is this script's choice
ASPECT_TOLERANCE = 0.05
SLVT_LIMIT = 28.0
SLVT_CELLS = "*_SL"
HOLD_BUFFER_LIMIT = 10.0
# repair_timing names each buffer that it inserts for hold "hold" and a number (OpenROAD 26Q2)
HOLD_BUFFER_NAME = re.compile(r"(^|/)hold[0-9]+$")
UNIT_SCALE = {"ps": 1.0, "ns": 1000.0}




class FinalChecker(place.Checker):
    def cells(self):
        """Standard cells that serve the function: no macro, fill, decap or tap."""
        found = []
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
                continue
            found.append(inst)
        return found

    def area(self, inst):
        master = inst.getMaster()
        return self.um(master.getWidth()) * self.um(master.getHeight())

    def utilization(self):
        # fill and decap cells take the free sites of a routed row
        core = self.block.getCoreArea()
        used = sum(self.area(inst) for inst in self.block.getInsts()
                   if inst.getMaster().getType() != "CORE_SPACER")
        percent = 100.0 * used / (self.um(core.dx()) * self.um(core.dy()))
        if self.level == "kite_zc":
            self.result("utilization", True, f"{percent:.1f}% (top level, no target)")
            return
        target = place.UTILIZATION
        tolerance = place.UTILIZATION_TOLERANCE
        ok = abs(percent - target) <= tolerance
        self.result("utilization", ok, f"{percent:.1f}% without fill, target {target:.0f} +- {tolerance:.0f}")

    def facing(self, box, side, others, core):
        """What one side of a box faces, stretch by stretch: (partition or None for the core edge, gap in dbu)."""
        if side in ("west", "east"):
            span = lambda other: (other.yMin(), other.yMax())
        else:
            span = lambda other: (other.xMin(), other.xMax())
        distance = {
            "east": lambda other: other.xMin() - box.xMax(),
            "west": lambda other: box.xMin() - other.xMax(),
            "north": lambda other: other.yMin() - box.yMax(),
            "south": lambda other: box.yMin() - other.yMax(),
        }[side]
        to_core = {
            "east": core.xMax() - box.xMax(), "west": box.xMin() - core.xMin(),
            "north": core.yMax() - box.yMax(), "south": box.yMin() - core.yMin(),
        }[side]
        start, end = span(box)

        # neighbours beyond this side that share part of its length, nearest first
        candidates = []
        for other in others:
            low, high = span(other.getBBox())
            gap = distance(other.getBBox())
            if gap >= 0 and low < end and high > start:
                candidates.append((gap, other, low, high))
        candidates.sort(key=lambda item: item[0])

        # A partition further off faces this side only along a stretch that no nearer one covers. Where that
        # stretch is shorter than a channel's mouth (the top's upper slices end 12 nm above the fill/evict
        # partition, since each is snapped to its own rows), it is no channel of its own.
        mouth = CHANNEL_LIMIT * self.dbu
        open_stretches = [(start, end)]
        found = []
        for gap, other, low, high in candidates:
            remaining = []
            covered = False
            for first, last in open_stretches:
                if low < last and high > first:
                    if not found or min(last, high) - max(first, low) > mouth:
                        covered = True
                    if first < low:
                        remaining.append((first, low))
                    if high < last:
                        remaining.append((high, last))
                else:
                    remaining.append((first, last))
            if covered:
                found.append((other, gap))
            open_stretches = remaining

        # A stretch between two neighbours, or one shorter than the limit, is the mouth of a channel that
        # crosses; that channel is measured between its own partitions.
        facing_core = [(first, last) for first, last in open_stretches
                       if last - first > mouth and (first == start or last == end)]
        if facing_core and to_core != 0:
            found.append((None, to_core))
        return found

    def channels(self):
        if self.level != "kite_zc":
            return
        core = self.block.getCoreArea()
        partitions = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        if len(partitions) < 2:
            self.result("channels", False, f"{len(partitions)} partition instances found")
            return
        gaps = {}
        strip = []
        for part in partitions:
            others = [other for other in partitions if other is not part]
            for side in ("west", "east", "south", "north"):
                for other, gap in self.facing(part.getBBox(), side, others, core):
                    if other is None and side == STRIP_SIDE:
                        strip.append(self.um(gap))
                        continue
                    if other is None:
                        key = (part.getName(), f"the core's {side} edge")
                    else:
                        key = tuple(sorted((part.getName(), other.getName())))
                    gaps[key] = self.um(gap)
        wide = [f"{first} to {second} {gap:.2f} um" for (first, second), gap in sorted(gaps.items())
                if gap > CHANNEL_LIMIT]
        wide += [f"{first} passes {second} by {-gap:.3f} um" for (first, second), gap in sorted(gaps.items())
                 if gap < 0]
        if not gaps:
            self.result("channels", False, "no gap between partitions found")
            return
        widest = max(gaps.items(), key=lambda item: item[1])
        strip_text = f"; strip {min(strip):.2f} to {max(strip):.2f} um along the {STRIP_SIDE} edge" if strip else ""
        self.result("channels", not wide,
                    f"{len(gaps)} gaps, widest {widest[1]:.2f} um ({widest[0][0]} to {widest[0][1]}), "
                    f"limit {CHANNEL_LIMIT:.0f} um{strip_text}" if not wide else "; ".join(wide))

    def aspect(self):
        if self.level != "kite_zc":
            return
        die = self.block.getDieArea()
        width = self.um(die.dx())
        height = self.um(die.dy())
        ratio = max(width, height) / min(width, height)

        # a rectangle has the four corners of its bounding box and no other
        points = {(point.getX(), point.getY()) for point in self.block.getDieAreaPolygon().getPoints()}
        box = {(x, y) for x in (die.xMin(), die.xMax()) for y in (die.yMin(), die.yMax())}
        corners = len(points)
        ok = abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE and points == box
        self.result("aspect ratio", ok, f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1 with {corners} corners, "
                    f"target {ASPECT_RATIO} +- {ASPECT_TOLERANCE} and a rectangle")

    def slvt(self):
        cells = self.cells()
        slvt = [inst for inst in cells if fnmatch.fnmatchcase(inst.getMaster().getName(), SLVT_CELLS)]
        if not cells:
            self.result("SLVT share", False, "no standard cells found")
            return
        percent = 100.0 * len(slvt) / len(cells)
        self.result("SLVT share", percent <= SLVT_LIMIT,
                    f"{percent:.2f}% ({len(slvt)} of {len(cells)} cells without fill, decap and taps), "
                    f"limit {SLVT_LIMIT:.0f}%")

    def hold_buffers(self):
        cells = self.cells()
        total = sum(self.area(inst) for inst in cells)
        if total == 0:
            self.result("hold buffers", False, "no standard cells found")
            return
        buffers = [inst for inst in cells if HOLD_BUFFER_NAME.search(inst.getName())]
        area = sum(self.area(inst) for inst in buffers)
        masters = {}
        for inst in buffers:
            masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
        kinds = ", ".join(f"{count} {name}" for name, count in sorted(masters.items())) or "none"
        percent = 100.0 * area / total
        self.result("hold buffers", percent < HOLD_BUFFER_LIMIT,
                    f"{percent:.2f}% of {total:.1f} um2 cell area, {len(buffers)} buffers of {area:.1f} um2 "
                    f"({kinds}), limit under {HOLD_BUFFER_LIMIT:.0f}%")

    def clocks(self, options):
        limit = skew_limit(options.limits)
        if isinstance(limit, str):
            self.result("clock skew", False, limit)
            return
        if options.spef and not os.path.isfile(options.spef):
            self.result("clock skew", False, f"SPEF {options.spef} not found")
            return
        if not os.path.isfile(options.sdc):
            self.result("clock skew", False, f"constraints {options.sdc} not found")
            return
        for corner, libraries in (("SS", options.slow_lib), ("FF", options.fast_lib)):
            print(f"check: clock arrival at {corner}, {'SPEF' if options.spef else 'placement estimate'}",
                  flush=True)
            measured = clock_arrivals(options, corner, libraries)
            if isinstance(measured, str):
                self.result(f"clocks {corner}", False, measured)
                continue
            clocks, unclocked, annotation = measured
            annotation_text = "" if annotation is None else f", {annotation} drivers without parasitics"
            if not clocks:
                self.result(f"clocks {corner}", False, "no clock reaches a register")
            if unclocked:
                self.result(f"clocks {corner}", False, f"{unclocked} register or macro clock pins reach no clock")
            for name, groups in sorted(clocks.items()):
                latest = max(groups.values(), key=lambda figures: figures["latest"])
                earliest = min(groups.values(), key=lambda figures: figures["earliest"])
                skew = latest["latest"] - earliest["earliest"]
                ranges = ", ".join(f"{groups[group]['count']} {group} {groups[group]['earliest']:.1f} to "
                                   f"{groups[group]['latest']:.1f} ps"
                                   for group in ("registers", "macros") if group in groups)
                detail = (f"skew {skew:.1f} ps, insertion of {ranges}, earliest at {earliest['earliest_pin']}, "
                          f"latest at {latest['latest_pin']}{annotation_text}")
                if limit is None:
                    self.report(f"{name} {corner}", f"{detail}, no clock_skew limit")
                else:
                    self.result(f"{name} {corner}", skew <= limit, f"{detail}, limit {limit:.1f} ps")

    def report(self, name, detail):
        print(f"check {name:16s} REPORT  {detail}")


def skew_limit(path):
    """The clock_skew limit in ps, None without one, or the reason it cannot be read."""
    if not os.path.isfile(path):
        return None
    try:
        with open(path, "rb") as source:
            limits = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        return f"{path}: {error}"
    found = []

    # look through tables and arrays of tables, so that no limit is passed over
    def search(table, prefix):
        for key, value in table.items():
            if isinstance(value, dict):
                search(value, f"{prefix}{key}.")
            elif isinstance(value, list) and all(isinstance(item, dict) for item in value):
                for index, item in enumerate(value):
                    search(item, f"{prefix}{key}[{index}].")
            elif "clock_skew" in key:
                found.append((f"{prefix}{key}", value))

    search(limits, "")
    if not found:
        return None
    if len(found) > 1:
        return f"{path}: several clock_skew limits {[key for key, _ in found]}"
    key, value = found[0]
    unit = key.rsplit("_", 1)[-1]
    if unit not in UNIT_SCALE or not isinstance(value, (int, float)):
        return f"{path}: {key} = {value!r} is no number in ps or ns"
    return value * UNIT_SCALE[unit]


def clock_arrivals(options, corner, libraries):
    """Clock figures of one corner from its own OpenSTA session, or the reason there are none."""
    if not libraries:
        return f"no Liberty for {corner}"
    missing = [path for path in libraries if not os.path.isfile(path)]
    if missing:
        return f"Liberty not found: {missing[:3]}"
    executable = os.environ.get("OPENROAD_EXE") or shutil.which("openroad")
    if not executable:
        return "openroad not found"
    environment = dict(os.environ)
    environment.update({
        "KITE_CHECK_DB": options.database,
        "KITE_CHECK_LIBS": " ".join(libraries),
        "KITE_CHECK_SDC": options.sdc,
        "KITE_CHECK_SPEF": options.spef or "",
        "KITE_CHECK_RC": options.rc,
    })
    command = [executable, "-no_init", "-no_splash", "-exit", os.path.join(FLOW, "lib", "check_clocks.tcl")]
    run = subprocess.run(command, env=environment, capture_output=True, text=True)
    lines = [line.split() for line in run.stdout.splitlines() if line.startswith("clock_check ")]
    if run.returncode != 0 or not lines or lines[-1] != ["clock_check", "done"]:
        tail = (run.stdout + run.stderr).strip().splitlines()[-3:]
        return f"OpenSTA session at {corner} ended with status {run.returncode}: {' | '.join(tail)}"
    clocks = {}
    unclocked = None
    annotation = None
    try:
        for fields in lines[:-1]:
            if fields[1] == "unclocked":
                unclocked = int(fields[2])
            elif fields[1] == "sinks":
                name, group, count = fields[2], fields[3], int(fields[4])
                values = dict(zip(fields[5::2], fields[6::2]))
                clock = clocks.setdefault(name, {})
                clock[group] = {
                    "count": count,
                    "latest": float(values["latest"]), "latest_pin": values["latest_pin"],
                    "earliest": float(values["earliest"]), "earliest_pin": values["earliest_pin"],
                }
            elif fields[1] == "annotation":
                annotation = int(fields[2])
    except (KeyError, ValueError, IndexError) as error:
        return f"cannot parse the OpenSTA output at {corner}: {error}"
    if unclocked is None:
        return f"OpenSTA output at {corner} has no count of unclocked registers"
    if options.spef and annotation is None:
        return f"OpenSTA output at {corner} has no count of drivers without parasitics"
    return clocks, unclocked, annotation


def arguments():
    parser = argparse.ArgumentParser(description="Checks of a routed level")
    parser.add_argument("level", nargs="?")
    parser.add_argument("database", nargs="?")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--slow-lib", nargs="+")
    parser.add_argument("--fast-lib", nargs="+")
    parser.add_argument("--limits")
    options = parser.parse_args()
    if options.level is None:
        options.level = os.environ["DESIGN_NAME"]
        results = os.environ["RESULTS_DIR"]
        options.database = os.path.join(results, "6_final.odb")
        options.spef = options.spef or os.path.join(results, "6_final.spef")
    elif options.database is None:
        parser.error("a level needs its database")
    options.database = os.path.abspath(options.database)
    if options.sdc is None:
        options.sdc = re.sub(r"\.odb$", ".sdc", options.database)
    options.slow_lib = options.slow_lib or os.environ.get("SLOW_LIB_FILES", "").split()
    options.fast_lib = options.fast_lib or os.environ.get("FAST_LIB_FILES", "").split()
    if options.limits is None:
        options.limits = os.path.join(ROOT, "signoff", f"{options.level}.limits.toml")
    options.rc = os.environ.get("SET_RC_TCL") or os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "setRC.tcl")
    return options


def main():
    options = arguments()
    print(f"check: {options.level} from {options.database}", flush=True)
    if not os.path.isfile(options.database):
        print(f"check {'database':16s} FAIL  {options.database} not found")
        print("check: 1 failed")
        return 1
    db = odb.dbDatabase.create()
    db = odb.read_db(db, options.database)
    block = db.getChip().getBlock()
    checker = FinalChecker(options.level, block)
    checker.utilization()
    checker.channels()
    checker.aspect()
    checker.pins()
    checker.slvt()
    checker.hold_buffers()
    checker.clocks(options)
    print(f"check: {checker.failures} failed")
    return 1 if checker.failures else 0


sys.exit(main())
