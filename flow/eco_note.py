#!/usr/bin/env python3
"""ECO note of one level."""

import argparse
import json
import math
import os
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parent.parent
WIDTH = 116
LEVELS = {
    "kite_zs": "the ZS slice partition",
    "kite_fe": "the fill/evict partition",
    "kite_zc": "the top level",
}

# revised margins of the next stepping, and the limits that still hold
HOLD_UNCERTAINTY_PS = 10.0
MAX_TRANSITION_PS = 110.0
CHANGED_LIMIT_PCT = 3.0
MOVED_LIMIT_PCT = 1.0
SLVT_LIMIT_PCT = 28.0
HOLD_BUFFER_LIMIT_PCT = 10.0

CELL_FIGURES = ("cells_added", "cells_resized", "cells_moved", "cells_removed")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
SLEW_ROW = re.compile(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+\((MET|VIOLATED)\)$")
SLEW_HEADER = re.compile(r"^Pin\s+Limit\s+Slew\s+Slack$")
DROP_TEXT = re.compile(rf"^({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV\b")
CHECK_LINE = re.compile(r"^check (SLVT share|hold buffers)\s+(PASS|FAIL)\s+(.*)$")
SLVT_TEXT = re.compile(r"^(\d+\.?\d*)% \((\d+) of (\d+) cells")
HOLD_BUFFER_TEXT = re.compile(r"^(\d+\.?\d*)% of (\d+\.?\d*) um2 cell area, (\d+) buffers")


class NoteError(Exception):
    pass


class NotRead:
    """A figure that could not be read, with the reason."""

    def __init__(self, reason):
        self.reason = reason


def progress(text):
    print(f"eco_note: {text}", flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise NoteError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise NoteError(f"{where}: '{text}' is not a finite number")
    return value


def shown(path):
    # keep the build folder's own name, which may be a link
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def read_slacks(path):
    """Hold figures of one sta.tsv: min-delay slacks per endpoint, and the margins the run was timed at."""
    if not path.is_file():
        raise NoteError(f"{path}: not found")
    hold = {}
    roles = set()
    worst = None
    uncertainty = []
    transition = None

    # read the slack, worst and constraint lines
    with open(path, errors="replace") as source:
        for number_of_line, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number_of_line}"
            if fields[0] == "slack":
                if len(fields) < 6 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") \
                        or not fields[2] or not fields[5]:
                    raise NoteError(f"{where}: cannot parse the slack line '{line.strip()}'")
                slack = number(fields[4], where)
                if fields[1] == "min":
                    roles.add(fields[2])
                    endpoint = fields[5]
                    hold[endpoint] = min(slack, hold.get(endpoint, slack))
            elif fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise NoteError(f"{where}: cannot parse the worst line '{line.strip()}'")
                if fields[1] == "min":
                    worst = number(fields[2], where)
            elif fields[0] == "sdc" and len(fields) > 1 and fields[1] == "set_clock_uncertainty":
                options = fields[2:]
                if "-setup" in options and "-hold" not in options:
                    continue
                values = [float(option) for option in options if re.fullmatch(NUMBER, option)]
                if len(values) != 1:
                    raise NoteError(f"{where}: cannot parse the uncertainty line '{line.strip()}'")
                uncertainty.append(values[0] * 1000.0)
            elif fields[0] == "sdc" and len(fields) > 1 and fields[1] == "set_max_transition":
                if len(fields) == 4 and fields[3] == ":":
                    transition = number(fields[2], where) * 1000.0

    # check the endpoint lines against the tool's own worst slack
    if not hold:
        raise NoteError(f"{path}: no min-delay slack line")
    if worst is None:
        raise NoteError(f"{path}: no 'worst min' line")
    lowest = min(hold.values())
    if abs(lowest - worst) > 1e-5 + 1e-4 * abs(worst):
        raise NoteError(f"{path}: the worst min-delay slack of the endpoints, {lowest} ns, "
                        f"differs from the file's worst line, {worst} ns")
    negative = [slack for slack in hold.values() if slack < 0]
    return {
        "worst_ps": lowest * 1000.0,
        "total_ps": sum(negative) * 1000.0,
        "failing": len(negative),
        "endpoints": len(hold),
        "roles": roles,
        "uncertainty_ps": uncertainty,
        "transition_ps": transition,
    }


def read_slew(path):
    """Pins over the transition limit and the worst pin, from report_check_types -max_slew."""
    if not path.is_file():
        raise NoteError(f"{path}: not found")
    sections = []
    rows = None
    for number_of_line, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        text = line.strip()
        where = f"{path}:{number_of_line}"
        if not text or set(text) == {"-"} or SLEW_HEADER.match(text):
            continue
        if text == "max slew":
            rows = []
            sections.append(rows)
            continue
        match = SLEW_ROW.match(text)
        if not match or rows is None:
            raise NoteError(f"{where}: cannot parse the line '{text}'")
        pin, limit, slew, slack, state = match.groups()
        limit, slew, slack = (number(value, where) for value in (limit, slew, slack))
        if (state == "VIOLATED") != (slack < 0):
            raise NoteError(f"{where}: slack {slack} disagrees with {state}")
        rows.append({"pin": pin, "limit_ps": limit * 1000.0, "slew_ps": slew * 1000.0, "state": state})

    # the first section is the worst pin, the second (only with violators) every violating pin
    if not sections or len(sections[0]) != 1:
        raise NoteError(f"{path}: the report does not begin with one worst pin")
    worst = sections[0][0]
    violators = sections[1] if len(sections) > 1 else []
    if len(sections) > 2 or any(row["state"] != "VIOLATED" for row in violators) \
            or (worst["state"] == "VIOLATED") != bool(violators):
        raise NoteError(f"{path}: the list of violating pins does not agree with the worst pin")
    return {"count": len({row["pin"] for row in violators}), "worst": worst}


def read_check_log(path):
    """SLVT and hold-buffer shares from a log of flow/check_final.py."""
    shares = {}
    if path is None:
        reason = "no log of flow/check_final.py was given"
        return {"slvt": NotRead(reason), "hold_buffers": NotRead(reason)}
    path = Path(path)
    if not path.is_file():
        raise NoteError(f"{path}: not found")
    for number_of_line, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        match = CHECK_LINE.match(line.strip())
        if not match:
            continue
        name, state, detail = match.groups()
        key = "slvt" if name == "SLVT share" else "hold_buffers"
        if key in shares:
            raise NoteError(f"{path}:{number_of_line}: a second 'check {name}' line")
        pattern = SLVT_TEXT if key == "slvt" else HOLD_BUFFER_TEXT
        found = pattern.match(detail)
        if found:
            shares[key] = float(found.group(1))
        elif state == "FAIL":
            shares[key] = NotRead(f"flow/check_final.py gives '{detail}'")
        else:
            raise NoteError(f"{path}:{number_of_line}: cannot parse the line '{line.strip()}'")
    for key, name in (("slvt", "SLVT share"), ("hold_buffers", "hold buffers")):
        if key not in shares:
            shares[key] = NotRead(f"{shown(path)} has no 'check {name}' line")
    return shares


def check_reason(report, name):
    """Why a check gave no figure: its error, its pending row, or its notes."""
    if name in report.get("not_run", []):
        return f"the {name} check was not run"
    check = report["checks"].get(name)
    if check is None:
        return f"report.json has no {name} check"
    errors = [item for item in check.get("items", []) if item.get("status") in ("error", "fail")]
    if errors:
        item = errors[0]
        pending = ", on a 'tool:' pending row" if str(item.get("pending", "")).startswith("tool:") else ""
        return f"the {name} check is {check.get('status')} with '{item.get('text', '')}'{pending}"
    notes = "; ".join(check.get("notes", []))
    return f"the {name} check is {check.get('status')}" + (f" ({notes})" if notes else "")


def figure(report, name, check):
    value = report["figures"].get(name)
    if isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value):
        return value
    return NotRead(f"report.json has no such figure, and {check_reason(report, check)}")


def read_drops(report):
    """Static IR drop per rail from the ir check's drop/NET items."""
    drops = {}
    rails = []
    for item in report["checks"].get("grid", {}).get("items", []):
        if "/" in item.get("name", "") and item["name"].split("/")[0] in ("fed", "connected"):
            rails.append(item["name"].split("/", 1)[1])
    for item in report["checks"].get("ir", {}).get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise NoteError(f"report.json: cannot parse the ir item {item['name']}: '{item.get('text')}'")
        drops[rail] = {"pct": float(match.group(1)), "limit_pct": float(match.group(2)),
                       "mv": float(match.group(3))}
        rails.append(rail)
    reason = check_reason(report, "ir")
    rails = list(dict.fromkeys(rails))
    return {rail: drops.get(rail, NotRead(reason)) for rail in rails}, reason


def read_run(folder, level):
    folder = Path(folder)
    progress(f"reading {shown(folder)}")
    path = folder / "report.json"
    if not path.is_file():
        raise NoteError(f"{path}: not found")
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise NoteError(f"{path}: cannot be read: {error}") from None
    missing = [key for key in ("name", "verdict", "figures", "checks") if key not in report]
    if missing:
        raise NoteError(f"{path}: no {', '.join(missing)}")
    if report.get("top", level) != level:
        raise NoteError(f"{path}: the run is of {report['top']}, not {level}")

    run = {"folder": folder, "report": report, "hold": {}}
    for corner in ("SS", "FF"):
        run["hold"][corner] = read_slacks(folder / "timing" / "func" / corner / "sta.tsv")
    run["slew"] = read_slew(folder / "timing" / "func" / "SS" / "max_slew.rpt")
    run["setup"] = {mode: figure(report, f"setup_slack_{mode}_SS_ns", "slack") for mode in ("func", "shift")}
    run["drops"], run["drop_reason"] = read_drops(report)
    databases = [name for name in report.get("inputs", []) if str(name).endswith(".odb")]
    run["database"] = databases[0] if len(databases) == 1 else None
    return run


def read_cells(report):
    """Cell changes of the revision, from the frozen check's figures."""
    counts = {name: figure(report, name, "frozen") for name in CELL_FIGURES}
    placed = figure(report, "placed_cells", "placement")
    counts["changed"] = combine(counts["cells_added"], counts["cells_resized"])
    counts["moved_or_removed"] = combine(counts["cells_moved"], counts["cells_removed"])
    shares = {}
    for name, count in counts.items():
        if isinstance(count, NotRead):
            shares[name] = count
        elif isinstance(placed, NotRead):
            shares[name] = placed
        elif placed <= 0:
            shares[name] = NotRead(f"placed_cells is {placed}")
        else:
            shares[name] = 100.0 * count / placed
    return counts, shares


def combine(first, second):
    for value in (first, second):
        if isinstance(value, NotRead):
            return value
    return first + second


class Note:
    """Table cells, with each unread figure numbered under 'Left unchecked' by its reason."""

    def __init__(self):
        self.reasons = {}

    def cell(self, value, form, label, column):
        if isinstance(value, NotRead):
            entry = self.reasons.setdefault(value.reason, {"number": len(self.reasons) + 1, "labels": {},
                                                           "columns": {}})
            entry["labels"][label] = True
            entry["columns"][column] = True
            return f"not read ({entry['number']})"
        return form(value)

    def unchecked(self):
        lines = []
        for reason, entry in self.reasons.items():
            labels = ", ".join(entry["labels"])
            columns = " and ".join(entry["columns"])
            lines.append(f"({entry['number']}) Not read, {labels} ({columns}): {reason}.")
        return lines


def picoseconds(value):
    return f"{value:.1f} ps"


def count_text(value):
    return f"{int(value):,}"


def percent(value):
    return f"{value:.2f}%"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border]
    for row in [header] + rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
        if row is header:
            lines.append(border)
    return lines + [border, ""]


def paragraph(text, bullet=False):
    if bullet:
        return textwrap.wrap(text, WIDTH, initial_indent="- ", subsequent_indent="  ", break_on_hyphens=False)
    return textwrap.wrap(text, WIDTH, break_on_hyphens=False)


def pins_over(run):
    # a run timed at another limit counts the pins over that limit, and says so
    limit = run["slew"]["worst"]["limit_ps"]
    text = count_text(run["slew"]["count"])
    return text if abs(limit - MAX_TRANSITION_PS) < 0.05 else f"{text} (over {limit:.1f} ps)"


def margins(run):
    """Hold uncertainty at SS and FF and the design's max transition, in ps, as the run was timed."""
    hold = sorted({round(value, 3) for corner in ("SS", "FF") for value in run["hold"][corner]["uncertainty_ps"]})
    return hold, run["hold"]["SS"]["transition_ps"]


def margin_flag(run, column):
    """Whether a run was timed at other than the revised margins."""
    hold, transition = margins(run)
    limit = run["slew"]["worst"]["limit_ps"]
    hold_ok = bool(hold) and all(abs(value - HOLD_UNCERTAINTY_PS) < 0.05 for value in hold)
    transition_ok = transition is not None and abs(transition - MAX_TRANSITION_PS) < 0.05 \
        and abs(limit - MAX_TRANSITION_PS) < 0.05
    if hold_ok and transition_ok:
        return []
    hold_text = " and ".join(f"{value:.1f} ps" for value in hold) or "none"
    transition_text = "none" if transition is None else f"{transition:.1f} ps"
    return [f"The {column} run was timed with a hold uncertainty of {hold_text} and a max transition of "
            f"{transition_text} (worst pin against {limit:.1f} ps), not at the revised margins."]


def write_note(options, before, after):
    note = Note()
    level = options.level
    runs = ((before, "before"), (after, "after"))
    title = f"ECO note: {level}, revision B"
    lines = ["=" * len(title), title, "=" * len(title), "",
             f".. Generated by flow/eco_note.py from {shown(before['folder'])} and {shown(after['folder'])}; "
             "do not edit by hand.", ""]

    # describe the revision and its runs
    flags = margin_flag(before, "before") + margin_flag(after, "after")
    timed = "both timed at those margins" if not flags else "each timed at the margins in the table of runs"
    roles = sorted(set().union(*(run["hold"][corner]["roles"] for run, _ in runs for corner in ("SS", "FF"))))
    lines += paragraph(
        f"Revision B (variant ``revb``) of ``{level}``, {LEVELS[level]}, is an ECO on the signed-off base layout "
        f"to the revised margins of the next stepping: hold uncertainty {HOLD_UNCERTAINTY_PS:.0f} ps at SS and "
        f"FF, and max transition {MAX_TRANSITION_PS:.0f} ps on every signal net. The first column is the base "
        f"layout and the second the revision, {timed}. Hold and transition are those of the functional mode, and "
        f"hold covers every min-delay endpoint ({', '.join(roles)}).") + [""]
    rows = []
    for (run, column), commit in zip(runs, (options.commit_before, options.commit_after)):
        hold, transition = margins(run)
        report = run["report"]
        rows.append([column.capitalize(), f"``{shown(run['folder'])}``", f"{report['name']}, {report['verdict']}",
                     f"``{commit}``", " and ".join(f"{value:.1f} ps" for value in hold) or "none found",
                     "none found" if transition is None else f"{transition:.1f} ps"])
    lines += table(["Column", "Sign-off run", "Configuration, verdict", "Commit", "Hold uncertainty",
                    "Max transition"], rows)
    if before["database"] and after["database"]:
        lines += paragraph(f"The runs read ``{before['database']}`` (before) and ``{after['database']}`` "
                           "(after).") + [""]

    # tabulate hold and transition
    rows = []
    for corner in ("SS", "FF"):
        rows.append([f"Worst hold slack, {corner}",
                     *(picoseconds(run["hold"][corner]["worst_ps"]) for run, _ in runs), "at least 0 ps"])
    for corner in ("SS", "FF"):
        rows.append([f"Total negative hold slack, {corner}",
                     *(picoseconds(run["hold"][corner]["total_ps"]) for run, _ in runs), "0 ps"])
    for corner in ("SS", "FF"):
        rows.append([f"Endpoints with negative hold slack, {corner}",
                     *(f"{run['hold'][corner]['failing']:,} of {run['hold'][corner]['endpoints']:,}"
                       for run, _ in runs), "0"])
    rows.append([f"Pins over {MAX_TRANSITION_PS:.0f} ps transition, SS", *(pins_over(run) for run, _ in runs), "0"])
    rows.append(["Worst transition pin, SS",
                 *(f"``{run['slew']['worst']['pin']}`` {run['slew']['worst']['slew_ps']:.1f} ps" for run, _ in runs),
                 f"{MAX_TRANSITION_PS:.0f} ps"])
    lines += table(["Hold and transition", "Before", "After", "Limit"], rows)

    # tabulate the cell changes, with the base layout itself as the first column
    counts, shares = read_cells(after["report"])
    rows = []
    labels = {"cells_added": "added", "cells_resized": "resized", "cells_moved": "moved",
              "cells_removed": "removed", "changed": "added or resized", "moved_or_removed": "moved or removed"}
    limits = {"changed": f"at most {CHANGED_LIMIT_PCT:.0f}%", "moved_or_removed": f"at most {MOVED_LIMIT_PCT:.0f}%"}
    for name, label in labels.items():
        count = note.cell(counts[name], count_text, f"cells {label}", "after")
        share = note.cell(shares[name], percent, f"cells {label}", "after")
        rows.append([f"Cells {label}", "0 (base layout)", count, share, limits.get(name, "")])
    lines += table(["Cell changes", "Before", "After", "After, share of placed cells", "Limit"], rows)

    # tabulate setup and the limits that still hold
    logs = (read_check_log(options.check_before), read_check_log(options.check_after))
    rows = []
    for mode in ("func", "shift"):
        rows.append([f"Worst setup slack, {mode} SS",
                     *(note.cell(run["setup"][mode], lambda value: picoseconds(value * 1000.0),
                                 f"setup slack {mode} SS", column) for run, column in runs),
                     "at least 0 ps, no loss"])
    rows.append(["SLVT share of cells",
                 *(note.cell(log["slvt"], percent, "SLVT share", column) for log, (_, column) in zip(logs, runs)),
                 f"at most {SLVT_LIMIT_PCT:.0f}%"])
    rows.append(["Hold buffers, share of cell area",
                 *(note.cell(log["hold_buffers"], percent, "hold-buffer share", column)
                   for log, (_, column) in zip(logs, runs)),
                 f"under {HOLD_BUFFER_LIMIT_PCT:.0f}%"])
    rails = list(dict.fromkeys(list(before["drops"]) + list(after["drops"])))
    for rail in rails or ["each rail"]:
        cells = []
        limit = ""
        for run, column in runs:
            drop = run["drops"].get(rail, NotRead(run["drop_reason"]))
            if not isinstance(drop, NotRead):
                limit = f"at most {drop['limit_pct']:g}%"
            cells.append(note.cell(drop, lambda value: f"{value['pct']:.2f}% ({value['mv']:.1f} mV)",
                                   f"IR drop {rail}", column))
        rows.append([f"Static IR drop, {rail}", *cells, limit])
    lines += table(["Setup and other limits", "Before", "After", "Limit"], rows)

    # list what was left unchecked
    items = list(options.unchecked) + flags
    if os.path.samefile(before["folder"], after["folder"]):
        items.append("Both columns come from the same run, so the note compares nothing.")
    items += note.unchecked()
    lines += ["Left unchecked", "==============", ""]
    for item in items:
        lines += paragraph(item, bullet=True)
    if not items:
        lines.append("Nothing beyond what the sign-off runs' own notes list.")
    lines.append("")
    return "\n".join(lines), note


def arguments():
    parser = argparse.ArgumentParser(description="One-page ECO note of a level from its sign-off runs")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--before", required=True, help="sign-off run of the base layout at the revised margins")
    parser.add_argument("--after", required=True, help="sign-off run of the revision")
    parser.add_argument("--check-before", help="log of flow/check_final.py on the base layout")
    parser.add_argument("--check-after", help="log of flow/check_final.py on the revision")
    parser.add_argument("--commit-before", required=True)
    parser.add_argument("--commit-after", required=True)
    parser.add_argument("--unchecked", action="append", default=[], help="an item left unchecked (repeatable)")
    parser.add_argument("--output", help="default doc/eco_LEVEL.rst")
    return parser.parse_args()


def main():
    options = arguments()
    output = Path(options.output) if options.output else ROOT / "doc" / f"eco_{options.level}.rst"
    try:
        before = read_run(options.before, options.level)
        after = read_run(options.after, options.level)
        text, note = write_note(options, before, after)
    except NoteError as error:
        print(f"eco_note: error: {error}", file=sys.stderr)
        return 1
    output.write_text(text)
    progress(f"{len(note.reasons)} reasons for unread figures; wrote {output} ({len(text.splitlines())} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
