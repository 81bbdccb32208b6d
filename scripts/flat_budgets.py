"""Partition port budgets against flat timing, from the flat timing sessions.

Usage: flat_budgets.py OUT SLICE_RUN TOP_RUN MODE:CORNER ...
"""

import os
import sys
import textwrap

CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
CHECKS = {"slow": ("setup", "hold"), "fast": ("hold",)}
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
GROUP_ORDER = ("hits_i", "frame_i", "rst_n", "cfg_min_layers_i", "cfg_tmpl_en_i", "cand_o",
               "scan_in", "scan_out", "scan_en", "test_mode")
STATUSES = ("within", "over", "untimed", "held", "MISS")

BUDGET_COLUMNS = ("mode", "group", "direction", "bits", "clock", "period_ns", "setup_uncertainty_ns",
                  "hold_uncertainty_ns", "budget_max_ns", "budget_min_ns", "timed_setup", "timed_hold")
SESSION_COLUMNS = ("mode", "corner", "partition", "group", "direction", "check", "budget_ns", "reference_ns",
                   "outside_ns", "margin_ns", "flat_slack_ns", "status", "boundary_pin", "flat_path")

problems = []


def problem(text):
    problems.append(text)


def read_table(path, columns, numbers, optional=()):
    """Rows of a tab-separated table as dicts; every line must parse."""
    if not os.path.isfile(path):
        problem(f"{path} does not exist")
        return []
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != columns:
            problem(f"{path}: header is not {' '.join(columns)}")
            return []
        for number, line in enumerate(handle, start=2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(columns):
                problem(f"{path}: line {number} does not parse: {line.rstrip()}")
                continue
            row = dict(zip(columns, values))
            for key in numbers:
                if row[key] == "" and key in optional:
                    row[key] = None
                    continue
                try:
                    row[key] = float(row[key])
                except ValueError:
                    problem(f"{path}: line {number} has '{row[key]}' for {key}")
            rows.append(row)
    return rows


def signed(value):
    return "-" if value is None else f"{value:+.3f}"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def group_key(group):
    return (GROUP_ORDER.index(group), group) if group in GROUP_ORDER else (len(GROUP_ORDER), group)


if len(sys.argv) < 5:
    sys.exit(__doc__.strip().splitlines()[-1])
out, slice_run, top_run = sys.argv[1:4]
sessions = []
for session in sys.argv[4:]:
    mode, _, corner = session.partition(":")
    if corner not in CORNERS:
        sys.exit(f"flat_budgets: session {session} is not MODE:slow or MODE:fast")
    sessions.append((mode, corner))
table_file = os.path.join(out, "budgets.rst")
if os.path.exists(table_file):
    os.remove(table_file)

# Budgets of each mode
budgets = {}
for mode in sorted({mode for mode, _ in sessions}):
    rows = read_table(os.path.join(out, f"budgets_{mode}.tsv"), BUDGET_COLUMNS,
                      ("period_ns", "setup_uncertainty_ns", "hold_uncertainty_ns", "budget_max_ns", "budget_min_ns"))
    if not rows:
        problem(f"no partition budgets for mode {mode}")
    for row in rows:
        if row["mode"] != mode:
            problem(f"budgets_{mode}.tsv holds mode {row['mode']}")
        budgets[(mode, row["group"])] = row

# Flat figures of each session
# Every session must give one row for each instance, group and check.
figures = {}
for mode, corner in sessions:
    path = os.path.join(out, f"{mode}_{corner}_budgets.tsv")
    rows = read_table(path, SESSION_COLUMNS,
                      ("budget_ns", "reference_ns", "outside_ns", "margin_ns", "flat_slack_ns"),
                      optional=("reference_ns", "outside_ns", "margin_ns", "flat_slack_ns"))
    for row in rows:
        key = (mode, corner, row["partition"], row["group"], row["check"])
        if row["status"] not in STATUSES:
            problem(f"{path}: status '{row['status']}' for {row['partition']} {row['group']}")
        if row["mode"] != mode or row["corner"] != CORNERS[corner]:
            problem(f"{path}: row for {row['mode']} {row['corner']}")
        if key in figures:
            problem(f"{path}: two rows for {row['partition']} {row['group']} {row['check']}")
        figures[key] = row
    for (budget_mode, group), budget in budgets.items():
        if budget_mode != mode:
            continue
        for slice_name in SLICES:
            for check in CHECKS[corner]:
                if (mode, corner, slice_name, group, check) not in figures:
                    problem(f"{path}: no row for {slice_name} {group} {check}")

if problems:
    for text in problems[:20]:
        print(f"flat_budgets: {text}", file=sys.stderr)
    sys.exit(f"flat_budgets: FAIL, {len(problems)} problems, no table written")

# Table
modes = sorted({mode for mode, _ in sessions})
groups = sorted({group for _, group in budgets}, key=group_key)
lines = [
    f".. Generated by scripts/flat_budgets.py from the flat timing sessions in {out}",
    "   (make flat-timing). Do not edit.",
    "",
    "Partition port budgets against flat timing",
    "==========================================",
    "",
    textwrap.fill(
        f"Partition {slice_run}, top {top_run}. Each port group of ``clct_slice`` was closed to the outside "
        "delay below, counted from the mean clock arrival at the partition's registers. Inside is what the "
        "period leaves the partition after the uncertainty and that outside delay. The top's path is the "
        "largest outside delay that the flat sessions measured at the slow corner over the four instances, "
        "each against its own mean arrival, with the boundary wire counted to the top.", 100),
    "",
]

rows = []
for group in groups:
    for mode in modes:
        budget = budgets.get((mode, group))
        if budget is None:
            continue
        inside = budget["period_ns"] - budget["setup_uncertainty_ns"] - budget["budget_max_ns"]
        used = [figures[key]["outside_ns"] for key in figures
                if key[0] == mode and key[1] == "slow" and key[3] == group and key[4] == "setup"
                and figures[key]["outside_ns"] is not None]
        if not any(session == (mode, "slow") for session in sessions):
            used_text = "not run"
        elif used:
            used_text = f"{max(used):.3f}"
        elif budget["timed_setup"] == "held":
            used_text = "held"
        else:
            used_text = "untimed"
        rows.append([group, budget["direction"], budget["bits"], mode,
                     f"{budget['period_ns']:.3f}", f"{budget['setup_uncertainty_ns']:.2f} / {budget['hold_uncertainty_ns']:.2f}",
                     f"{budget['budget_max_ns']:.2f} / {budget['budget_min_ns']:.2f}", f"{inside:.3f}",
                     used_text])
lines += [simple_table(["group", "direction", "bits", "mode", "period", "uncertainty (setup / hold)",
                        "outside (max / min)", "inside", "top's path"], rows), ""]

lines += [
    textwrap.fill(
        "Each cell below gives the margin against the budget and, in brackets, the flat slack of the worst "
        "path through the group (ns). A negative margin means that the top's path takes more than the budget, "
        "which the partition's own slack covers only while the flat slack stays positive. Held groups are held "
        "constant by the mode's case analysis; untimed groups have no path in that mode, as in the partition's "
        "own constraints.", 100),
    "",
]
over = 0
misses = 0
for corner, check in (("slow", "setup"), ("slow", "hold"), ("fast", "hold")):
    if not any(session_corner == corner for _, session_corner in sessions):
        continue
    rows = []
    for group in groups:
        for mode in modes:
            if (mode, corner) not in sessions or (mode, group) not in budgets:
                continue
            cells = []
            for slice_name in SLICES:
                row = figures[(mode, corner, slice_name, group, check)]
                if row["status"] == "over":
                    over += 1
                if row["status"] == "MISS":
                    misses += 1
                if row["status"] in ("untimed", "held", "MISS") and row["margin_ns"] is None:
                    cells.append(row["status"])
                else:
                    cells.append(f"{signed(row['margin_ns'])} ({signed(row['flat_slack_ns'])})")
            rows.append([group, mode] + cells)
    title = f"{check.capitalize()} at {CORNERS[corner]}"
    lines += [title, "-" * len(title), "", simple_table(["group", "mode", *SLICES], rows), ""]

lines += [f"Cells over their budget: {over}. Cells that could not be measured: {misses}.", ""]
with open(table_file, "w") as handle:
    handle.write("\n".join(lines))
print(f"flat_budgets: {len(figures)} rows, {over} over budget, {misses} not measured, table in {table_file}")
