#!/usr/bin/env python3
"""ECO note from small sign-off runs."""

import importlib.util
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent / "flow/eco_note.py"

SDC_REVISED = [
    "sdc\tcreate_clock\t-name\tclk\t-period\t0.943000\tports:clk",
    "sdc\tset_clock_uncertainty\t-setup\t0.030000\tclk",
    "sdc\tset_clock_uncertainty\t-hold\t0.010000\tclk",
    "sdc\tset_max_transition\t0.110000\t:",
]

# Hold slacks in ns: endpoint, role, port flag, slack. The setup lines are negative too, and must not count.
BEFORE_SS = [
    ("u_a.q_reg/D", "hold", "0", "-0.012500"),
    ("u_b.q_reg/D", "hold", "0", "-0.003100"),
    ("u_c.q_reg/D", "hold", "0", "0.004200"),
    ("res_mask[1]", "output hold", "1", "-0.001000"),
    ("u_d.q_reg/D", "hold", "0", "0.020000"),
]
BEFORE_FF = [
    ("u_a.q_reg/D", "hold", "0", "-0.002150"),
    ("u_b.q_reg/D", "hold", "0", "0.000500"),
    ("u_c.q_reg/D", "hold", "0", "0.001000"),
    ("res_mask[1]", "output hold", "1", "0.003000"),
]
AFTER_SS = [
    ("u_a.q_reg/D", "hold", "0", "0.001500"),
    ("u_b.q_reg/D", "hold", "0", "0.004000"),
    ("res_mask[1]", "output hold", "1", "0.006000"),
]
AFTER_FF = [
    ("u_a.q_reg/D", "hold", "0", "0.000700"),
    ("u_b.q_reg/D", "hold", "0", "0.002000"),
    ("res_mask[1]", "output hold", "1", "0.004000"),
]
SETUP = [("u_e.q_reg/D", "setup", "0", "-0.050000"), ("fr_vkey[3]", "output setup", "1", "0.200000")]

SLEW_HEAD = """max slew

Pin                                        Limit        Slew       Slack
------------------------------------------------------------------------
"""
SLEW_BEFORE = (SLEW_HEAD + "u_x/A                                   0.110000    0.131400   -0.021400 (VIOLATED)\n\n"
               + SLEW_HEAD
               + "u_x/A                                   0.110000    0.131400   -0.021400 (VIOLATED)\n"
               + "u_y/B                                   0.110000    0.112000   -0.002000 (VIOLATED)\n"
               + "u_z/A                                   0.110000    0.110500   -0.000500 (VIOLATED)\n\n")
SLEW_AFTER = SLEW_HEAD + "u_y/B                                   0.110000    0.104300    0.005700 (MET)\n\n"

PLACED_CELLS = 40000
CELLS = {"cells_added": 200, "cells_resized": 120, "cells_moved": 40, "cells_removed": 8}
IR_ERROR = "power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero"

failures = []


def check(condition, text):
    print(f"test_eco_note: {'ok  ' if condition else 'FAIL'} {text}", flush=True)
    if not condition:
        failures.append(text)


def sta_lines(hold, sdc):
    lines = list(sdc)
    lines += [f"slack\tmax\t{role}\t{port}\t{slack}\t{end}\tu_s/QN" for end, role, port, slack in SETUP]
    lines.append(f"worst\tmax\t{min(float(row[3]) for row in SETUP):.6f}")
    lines += [f"slack\tmin\t{role}\t{port}\t{slack}\t{end}\tu_s/QN" for end, role, port, slack in hold]
    lines.append(f"worst\tmin\t{min(float(row[3]) for row in hold):.6f}")
    return "\n".join(lines) + "\n"


def grid_check():
    return {"status": "pass", "items": [{"name": "fed/VDD", "status": "pass", "text": "has a way in"},
                                        {"name": "fed/VSS", "status": "pass", "text": "has a way in"}],
            "figures": {}, "notes": []}


def make_run(folder, ss, ff, slew, figures, checks, sdc=SDC_REVISED):
    """A sign-off run folder with the files and formats that the note reads."""
    for corner, hold in (("SS", ss), ("FF", ff)):
        timing = folder / "timing" / "func" / corner
        timing.mkdir(parents=True)
        (timing / "sta.tsv").write_text(sta_lines(hold, sdc))
        (timing / "setup.rpt").write_text("")
        (timing / "hold.rpt").write_text("")
    (folder / "timing" / "func" / "SS" / "max_slew.rpt").write_text(slew)
    report = {"version": "1.6d", "name": "kite_zs_revb", "top": "kite_zs", "verdict": "OPEN", "release": False,
              "not_run": [], "figures": figures, "checks": checks,
              "inputs": [f"build/flow/kite_zs/results/asap7/kite_zs/{folder.name}/6_final.odb"]}
    (folder / "report.json").write_text(json.dumps(report, indent=1))


def make_runs(scratch):
    before = scratch / "before"
    after = scratch / "after"
    open_ir = {"status": "open", "items": [{"name": "run", "status": "error", "text": IR_ERROR,
                                            "pending": "tool: the IR run stops with the power check's error"}],
               "figures": {}, "notes": []}
    make_run(before, BEFORE_SS, BEFORE_FF, SLEW_BEFORE,
             {"placed_cells": 39800, "setup_slack_func_SS_ns": 0.0123, "setup_slack_shift_SS_ns": 2.5},
             {"grid": grid_check(), "ir": open_ir,
              "frozen": {"status": "n/a", "items": [], "figures": {}, "notes": ["the configuration freezes nothing"]}})
    drops = [{"name": "drop/VDD", "status": "pass", "text": "0.91 % (at most 1.5), 6.4 mV at u_x (10.5, 20.1)"},
             {"name": "drop/VSS", "status": "pass", "text": "1.02 % (at most 1.5), 7.1 mV at u_y (30.2, 4.3)"}]
    make_run(after, AFTER_SS, AFTER_FF, SLEW_AFTER,
             {"placed_cells": PLACED_CELLS, "setup_slack_func_SS_ns": 0.0141, "setup_slack_shift_SS_ns": 2.51,
              "ir_drop_pct": 1.02, "ir_drop_mv": 7.1, **CELLS},
             {"grid": grid_check(), "ir": {"status": "pass", "items": drops, "figures": {}, "notes": []},
              "frozen": {"status": "pass", "items": [], "figures": {}, "notes": []}})
    (scratch / "check_before.log").write_text(
        "check: kite_zs from base/6_final.odb\n"
        "check SLVT share       PASS  4.20% (1680 of 40000 cells without fill, decap and taps), limit 28%\n"
        "check hold buffers     PASS  7.10% of 5000.0 um2 cell area, 4000 buffers of 355.0 um2 "
        "(4000 BUFx2_ASAP7_75t_R), limit under 10%\n")
    (scratch / "check_after.log").write_text(
        "check SLVT share       PASS  4.35% (1740 of 40000 cells without fill, decap and taps), limit 28%\n"
        "check hold buffers     PASS  8.90% of 5100.0 um2 cell area, 5000 buffers of 453.9 um2 "
        "(5000 BUFx2_ASAP7_75t_R), limit under 10%\n")
    return before, after


def run_script(scratch, before, after, output, extra=()):
    command = [sys.executable, str(SCRIPT), "--level", "kite_zs", "--before", str(before), "--after", str(after),
               "--check-before", str(scratch / "check_before.log"), "--check-after", str(scratch / "check_after.log"),
               "--commit-before", "1111111", "--commit-after", "2222222", "--output", str(output), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def near(value, expected):
    return abs(value - expected) < 1e-6


def test_parsing(note, before, after, scratch):
    print("test_eco_note: parsing the fake runs", flush=True)
    hold = note.read_slacks(before / "timing/func/SS/sta.tsv")
    check(near(hold["worst_ps"], -12.5), f"before SS worst hold slack {hold['worst_ps']:.3f} ps, expected -12.5")
    check(near(hold["total_ps"], -16.6), f"before SS total negative hold slack {hold['total_ps']:.3f} ps, "
          "expected -16.6 (setup lines left out, output hold in)")
    check(hold["failing"] == 3 and hold["endpoints"] == 5, f"before SS {hold['failing']} of {hold['endpoints']} "
          "endpoints negative, expected 3 of 5")
    check(hold["uncertainty_ps"] == [10.0] and near(hold["transition_ps"], 110.0),
          f"margins read as {hold['uncertainty_ps']} ps hold uncertainty, {hold['transition_ps']} ps transition")
    hold = note.read_slacks(before / "timing/func/FF/sta.tsv")
    check(near(hold["worst_ps"], -2.15) and near(hold["total_ps"], -2.15) and hold["failing"] == 1,
          f"before FF {hold['worst_ps']:.3f} ps worst, {hold['total_ps']:.3f} ps total, {hold['failing']} failing")
    hold = note.read_slacks(after / "timing/func/FF/sta.tsv")
    check(near(hold["worst_ps"], 0.7) and hold["total_ps"] == 0.0 and hold["failing"] == 0,
          f"after FF {hold['worst_ps']:.3f} ps worst, {hold['total_ps']:.3f} ps total, {hold['failing']} failing")

    slew = note.read_slew(before / "timing/func/SS/max_slew.rpt")
    check(slew["count"] == 3, f"before {slew['count']} pins over the limit, expected 3")
    check(slew["worst"]["pin"] == "u_x/A" and near(slew["worst"]["slew_ps"], 131.4),
          f"before worst pin {slew['worst']['pin']} at {slew['worst']['slew_ps']:.1f} ps, expected u_x/A at 131.4")
    slew = note.read_slew(after / "timing/func/SS/max_slew.rpt")
    check(slew["count"] == 0 and slew["worst"]["pin"] == "u_y/B",
          f"after {slew['count']} pins over, worst {slew['worst']['pin']} (MET)")

    shares = note.read_check_log(scratch / "check_before.log")
    check(shares["slvt"] == 4.20 and shares["hold_buffers"] == 7.10,
          f"before SLVT {shares['slvt']}%, hold buffers {shares['hold_buffers']}%")
    missing = note.read_check_log(None)
    check(isinstance(missing["slvt"], note.NotRead), "a log not given reads as not read, never as 0")

    counts, shares = note.read_cells(json.loads((after / "report.json").read_text()))
    expected = {"cells_added": 0.5, "cells_resized": 0.3, "cells_moved": 0.1, "cells_removed": 0.02,
                "changed": 0.8, "moved_or_removed": 0.12}
    check(all(near(shares[name], value) for name, value in expected.items()),
          f"cell shares of {PLACED_CELLS} placed cells: "
          + ", ".join(f"{name} {shares[name]:.3f}%" for name in expected))
    counts, shares = note.read_cells(json.loads((before / "report.json").read_text()))
    check(all(isinstance(value, note.NotRead) for value in list(counts.values()) + list(shares.values())),
          "a run without the frozen check's figures gives no cell count or share")

    drops, _ = note.read_drops(json.loads((after / "report.json").read_text()))
    check(near(drops["VDD"]["pct"], 0.91) and near(drops["VSS"]["mv"], 7.1), f"after IR drop per rail {drops}")
    drops, reason = note.read_drops(json.loads((before / "report.json").read_text()))
    check(all(isinstance(drops[rail], note.NotRead) for rail in ("VDD", "VSS")) and IR_ERROR in reason,
          f"before IR drop not read on VDD and VSS: {reason}")


def test_note(before, after, scratch):
    print("test_eco_note: writing the note", flush=True)
    output = scratch / "note.rst"
    result = run_script(scratch, before, after, output, ["--unchecked", "Antenna rules: the kit has none."])
    check(result.returncode == 0, f"the script ends with status {result.returncode} {result.stderr.strip()}")
    if result.returncode != 0:
        return
    text = output.read_text()
    lines = text.splitlines()
    check(lines[1] == "ECO note: kite_zs, revision B", f"title line '{lines[1]}'")
    check(lines[4].startswith(f".. Generated by flow/eco_note.py from {before}") and "do not edit by hand" in lines[4],
          "the first line under the title names the runs")
    check(len(lines) <= 70, f"{len(lines)} lines, one page")
    rows = {line.split("  ")[0]: line.split() for line in lines}
    check("-12.5" in rows["Worst hold slack, SS"] and "1.5" in rows["Worst hold slack, SS"],
          f"hold row {' '.join(rows['Worst hold slack, SS'])}")
    check("-16.6" in rows["Total negative hold slack, SS"], "total negative hold slack in the note")
    check(" ".join(rows["Endpoints with negative hold slack, SS"][-7:]) == "3 of 5 0 of 3 0",
          f"endpoint row {' '.join(rows['Endpoints with negative hold slack, SS'])}")
    check(rows["Pins over 110 ps transition, SS"][-3:] == ["3", "0", "0"], "pin counts 3 and 0")
    check("131.4" in rows["Worst transition pin, SS"], "worst pin's slew")
    moved = " ".join(rows["Cells moved or removed"])
    check(rows["Cells added"][-2:] == ["200", "0.50%"] and "layout) 48 0.12% at most 1%" in moved,
          f"cell rows {' '.join(rows['Cells added'])}, {moved}")
    check("14.1" in rows["Worst setup slack, func SS"] and "2510.0" in rows["Worst setup slack, shift SS"],
          "setup slack in both modes")
    check("4.20%" in rows["SLVT share of cells"] and "8.90%" in rows["Hold buffers, share of cell area"],
          "SLVT and hold-buffer shares")
    vdd = " ".join(rows["Static IR drop, VDD"])
    check("not read (" in vdd and "0.91% (6.4 mV)" in vdd, f"IR row '{vdd}'")
    unchecked = text.split("Left unchecked", 1)[-1]
    check("Antenna rules" in unchecked and IR_ERROR.split(",")[0] in " ".join(unchecked.split()),
          "'Left unchecked' holds the given item and the IR reason")
    check("not at the revised margins" not in text and "both timed at those margins" in text,
          "runs at the revised margins are not flagged")


def test_unread_cells(before, after, scratch):
    print("test_eco_note: a revision run without cell figures", flush=True)
    bare = scratch / "bare"
    shutil.copytree(after, bare)
    report = json.loads((bare / "report.json").read_text())
    for name in CELLS:
        del report["figures"][name]
    report["checks"]["frozen"] = {"status": "n/a", "items": [], "figures": {},
                                  "notes": ["the configuration freezes nothing"]}
    (bare / "report.json").write_text(json.dumps(report))
    output = scratch / "bare.rst"
    result = run_script(scratch, before, bare, output)
    text = output.read_text() if result.returncode == 0 else ""
    rows = [line for line in text.splitlines() if line.startswith("Cells ")]
    check(len(rows) == 6 and all(line.count("not read (") == 2 for line in rows),
          "every cell count and share reads 'not read'")
    check("freezes nothing" in text.split("Left unchecked", 1)[-1], "the reason is listed under 'Left unchecked'")


def test_old_margins(before, after, scratch):
    print("test_eco_note: a run at the base margins", flush=True)
    old = scratch / "old"
    shutil.copytree(before, old)
    for corner in ("SS", "FF"):
        path = old / "timing/func" / corner / "sta.tsv"
        path.write_text(path.read_text().replace("-hold\t0.010000", "-hold\t0.005000")
                        .replace("set_max_transition\t0.110000", "set_max_transition\t0.150000"))
    (old / "timing/func/SS/max_slew.rpt").write_text(
        SLEW_HEAD + "u_x/A                                   0.150000    0.131400    0.018600 (MET)\n\n")
    output = scratch / "old.rst"
    result = run_script(scratch, old, after, output)
    text = " ".join(output.read_text().split()) if result.returncode == 0 else ""
    check("The before run was timed with a hold uncertainty of 5.0 ps and a max transition of 150.0 ps" in text,
          "a run at other margins is listed under 'Left unchecked'")
    check("Pins over 110 ps transition, SS 0 (over 150.0 ps) 0 0" in text,
          "its pin count names the report's own limit, 150 ps")


def test_refusals(before, after, scratch):
    print("test_eco_note: inputs the script must refuse", flush=True)
    cases = []

    broken = scratch / "no_slew"
    shutil.copytree(after, broken)
    (broken / "timing/func/SS/max_slew.rpt").unlink()
    cases.append(("a missing max_slew.rpt", broken, "max_slew.rpt: not found"))

    broken = scratch / "empty_slew"
    shutil.copytree(after, broken)
    (broken / "timing/func/SS/max_slew.rpt").write_text("")
    cases.append(("an empty max_slew.rpt", broken, "does not begin with one worst pin"))

    broken = scratch / "bad_slew"
    shutil.copytree(before, broken)
    path = broken / "timing/func/SS/max_slew.rpt"
    path.write_text(path.read_text().replace("0.112000", "0.11 2000"))
    cases.append(("a slew row that cannot be parsed", broken, "cannot parse the line"))

    broken = scratch / "bad_slack"
    shutil.copytree(before, broken)
    path = broken / "timing/func/SS/sta.tsv"
    path.write_text(path.read_text().replace("-0.003100", "-0.0O31"))
    cases.append(("a slack that is not a number", broken, "'-0.0O31' is not a number"))

    broken = scratch / "short_slack"
    shutil.copytree(before, broken)
    path = broken / "timing/func/FF/sta.tsv"
    path.write_text(path.read_text().replace("\t0.000500\tu_b.q_reg/D\tu_s/QN", "\t0.000500"))
    cases.append(("a slack line without its endpoint", broken, "cannot parse the slack line"))

    broken = scratch / "no_ff"
    shutil.copytree(before, broken)
    (broken / "timing/func/FF/sta.tsv").unlink()
    cases.append(("a missing sta.tsv at FF", broken, "FF/sta.tsv: not found"))

    broken = scratch / "no_report"
    shutil.copytree(before, broken)
    (broken / "report.json").unlink()
    cases.append(("a missing report.json", broken, "report.json: not found"))

    for text, folder, message in cases:
        output = scratch / f"{folder.name}.rst"
        result = run_script(scratch, folder, after, output)
        check(result.returncode != 0 and message in result.stderr and not output.exists(),
              f"{text} stops the script ({result.returncode}: {result.stderr.strip()})")


def main():
    spec = importlib.util.spec_from_file_location("eco_note", SCRIPT)
    note = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(note)
    with tempfile.TemporaryDirectory() as folder:
        scratch = Path(folder)
        before, after = make_runs(scratch)
        test_parsing(note, before, after, scratch)
        test_note(before, after, scratch)
        test_unread_cells(before, after, scratch)
        test_old_margins(before, after, scratch)
        test_refusals(before, after, scratch)
    if failures:
        print(f"test_eco_note: {len(failures)} failed", flush=True)
        return 1
    print("test_eco_note: all passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
