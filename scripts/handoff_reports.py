#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# The finish stage writes the netlist, database and parasitics within seconds of the DEF.
STAGE_WINDOW_SECONDS = 600


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(signoff):
    path = Path(signoff) / "report.json"
    if not path.is_file():
        raise HandoffError(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise HandoffError(f"{path} cannot be read: {error}")


def instances(path):
    found = set()
    for cell, name in INSTANCE.findall(Path(path).read_text()):
        if cell not in KEYWORDS:
            found.add((cell, name))
    return found


def spef_design(path):
    with open(path) as handle:
        for _, line in zip(range(20), handle):
            match = re.match(r'^\*DESIGN\s+"([^"]*)"', line)
            if match:
                return match.group(1)
    return "no design"


def write_if_changed(path, text):
    path = Path(path)
    if path.is_file() and path.read_text() == text:
        return
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


# SOURCES
def sources(args):
    problems = []
    report = read_report(args.signoff)
    inputs = report.get("inputs", {})
    database = Path(args.database)

    # A check that failed only in items on the pending list is open. The hand-off goes on from
    # it, and names each such item with its reason.
    def open_items(name, check):
        missed = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        if missed and all(item.get("pending") for item in missed):
            return [f"{name}:{item.get('name')} ({item['pending'][:60]})" for item in missed]
        return []

    failed = []
    allowed = []
    pending = []
    for name, check in report.get("checks", {}).items():
        if check.get("status") in ("pass", "n/a"):
            continue
        if name in args.allow:
            allowed.append(name)
        elif open_items(name, check):
            pending.extend(open_items(name, check))
        else:
            failed.append(name)
    if failed:
        problems.append(f"sign-off checks failed: {', '.join(failed)}")
    print(f"handoff_sources {args.level}: sign-off verdict {report.get('verdict')}"
          + (f", failed but allowed: {', '.join(allowed)}" if allowed else "")
          + (f", open on the pending list: {'; '.join(pending)}" if pending else ""))

    hashed = [database / "final.def", database / "final.gds"] + [Path(path) for path in args.view + args.constraints]
    for path in hashed:
        key = str(path)
        if key not in inputs:
            problems.append(f"the sign-off run does not list {key}")
        elif not path.is_file():
            problems.append(f"{key} is missing")
        elif sha256(path) != inputs[key]:
            problems.append(f"{key} has changed since the sign-off run")

    stage = database / "final.hash"
    companions = [database / "final.v", database / "final.spef", database / "final.odb"]
    for path in companions + [stage]:
        if not path.is_file():
            problems.append(f"{path} is missing")
    if not problems:
        start = stage.stat().st_mtime
        end = (database / "final.def").stat().st_mtime + STAGE_WINDOW_SECONDS
        for path in companions:
            if not start <= path.stat().st_mtime <= end:
                problems.append(f"{path} was not written by the finish stage that wrote final.def")

    # The sign-off extracts from its own export of the layout, so each SPEF must be written
    # after that export and before the run's report.
    spefs = [Path(args.signoff) / "parasitics" / f"{corner}.spef" for corner in args.parasitics]
    layout = Path(args.signoff) / "layout" / "final.odb"
    report_path = Path(args.signoff) / "report.json"
    for spef in spefs:
        if not spef.is_file():
            problems.append(f"{spef} is missing")
            continue
        design = spef_design(spef)
        if design != args.level:
            problems.append(f"{spef} is of {design}, not {args.level}")
        if layout.is_file() and not layout.stat().st_mtime <= spef.stat().st_mtime <= report_path.stat().st_mtime:
            problems.append(f"{spef} was not written by the sign-off run between {layout} and its report")

    export = Path(args.signoff) / "layout" / "final.v"
    if not export.is_file():
        problems.append(f"{export} is missing")
    elif not problems:
        ours, theirs = instances(database / "final.v"), instances(export)
        if not ours or ours != theirs:
            problems.append(f"{database / 'final.v'} and the sign-off netlist differ in "
                            f"{len(ours ^ theirs)} of {len(ours | theirs)} instances")

    if problems:
        raise HandoffError("; ".join(problems))
    lines = [f"{sha256(path)}  {path}" for path in hashed + companions + spefs + [report_path]]
    write_if_changed(args.out, "\n".join(lines) + "\n")
    print(f"handoff_sources {args.level}: {len(lines) - 1} files match the sign-off run")
    if spefs:
        digests = {line.split()[0] for line in lines[-1 - len(spefs):-1]}
        shared = ", one extraction (the files are equal)" if len(spefs) > 1 and len(digests) == 1 else ""
        print(f"handoff_sources {args.level}: parasitics {', '.join(args.parasitics)} from {args.signoff}{shared}")


# IR
def ir(args):
    report = read_report(args.signoff)
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise HandoffError(f"the sign-off run of {args.level} has no ir check")
    lines = [f"IR drop of {args.level}", "",
             f"sign-off check ir: {check['status']}"]
    for item in check["items"]:
        lines.append(f"  {item['name']}: {item['status']}, {item.get('text', '')}")
    for name, figure in sorted(check.get("figures", {}).items()):
        lines.append(f"  {name}: {figure['value']:.4f}")
    for note in check.get("notes", []):
        lines.append(f"  note: {note}")

    nets = [item["name"].split("/", 1)[1] for item in check["items"] if item["name"].startswith("drop/")]
    if not nets:
        raise HandoffError(f"the ir check of {args.level} names no supply net")
    for net in nets:
        log = Path(args.signoff) / "ir" / f"{net}.log"
        if not log.is_file():
            raise HandoffError(f"{log} is missing")
        text = log.read_text()
        section = re.search(r"^#+ IR report #+$.*?^#+$\n#+ EM analysis #+$.*?^#+$", text, re.S | re.M)
        if not section:
            raise HandoffError(f"{log} has no IR report section")
        lines += ["", f"{log}:"] + section.group(0).splitlines()
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"handoff_ir {args.level}: {', '.join(nets)} from {args.signoff}")


# FRESH-SESSION TIMING AGAINST SIGN-OFF
def read_session(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        values[words[0]] = words[1:]
    return values


def read_flat(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(setup|hold) all wns (-?[0-9.]+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def flat_clocks(path, check):
    clocks = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"^{check} (\S+) wns (-?[0-9.]+)", line)
        if match and match.group(1) != "all":
            clocks[match.group(1)] = float(match.group(2))
    return clocks


def gap_detail(args, mode, corner, check, fresh, flat, gap):
    session = read_session(Path(args.sessions) / f"{mode}_{corner}.txt")
    flat_path = Path(args.flat) / f"flat_{mode}_{corner}.txt"
    clocks = []
    for clock, value in flat_clocks(flat_path, check).items():
        words = session.get(f"{check}_{clock}")
        ours = f"{float(words[0]):.1f}" if words else "absent"
        clocks.append(f"{clock} {ours} against {value:.1f}")
    return (f"{mode} {corner} {check}: hand-off {fresh:.1f} ps, flat check {flat:.1f} ps, gap {gap:+.1f} ps; "
            f"by clock: {', '.join(clocks) or 'none in the flat check'}; paths in "
            f"{Path(args.sessions) / f'{mode}_{corner}.rpt'} and {flat_path.with_suffix('.rpt')}")


def table(args):
    rows = []
    problems = []
    folders = {"dpd_top": args.top_signoff or f"{args.signoff}/dpd_top",
               "dpd_partition": args.partition_signoff or f"{args.signoff}/dpd_partition"}
    reports = {level: read_report(folder)["figures"] for level, folder in folders.items()}
    for mode in ("func", "shift"):
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            session = Path(args.sessions) / f"{mode}_{corner}.txt"
            if not session.is_file():
                problems.append(f"{session} is missing")
                continue
            values = read_session(session)
            if check not in values:
                problems.append(f"{session} has no {check} slack")
                continue
            fresh = float(values[check][0])
            figures = []
            for level in ("dpd_top", "dpd_partition"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in reports[level]:
                    problems.append(f"the sign-off run of {level} has no figure {key}")
                    figures.append(None)
                else:
                    figures.append(reports[level][key] * 1000)
            flat_path = Path(args.flat) / f"flat_{mode}_{corner}.txt"
            flat = None
            if flat_path.is_file():
                flat = read_flat(flat_path).get(check)
                if flat is None:
                    problems.append(f"{flat_path} has no {check} slack over all paths")
            elif args.gap_limit is not None:
                problems.append(f"{flat_path} is missing, so the gap to the flat check is unknown")
            rows.append((mode, corner, check, fresh, *figures, flat))

    if problems:
        raise HandoffError("; ".join(problems))

    def cell(value):
        return "absent" if value is None else f"{value:.1f}"

    header = ("mode", "corner", "check", "handoff", "signoff_top", "signoff_part", "flat_check")
    lines = ["Worst slack in ps. handoff: the hand-off views, flat, one mode and corner a session.",
             "signoff_top: the top's sign-off run, with the partition's Liberty. signoff_part: the",
             "partition's sign-off run. flat_check: the project's flat timing of the sign-off netlists."]
    if args.gap_limit is not None:
        header += ("gap",)
        lines.append(f"gap: handoff less flat_check, which may be at most {args.gap_limit:g} ps either way.")
    lines += ["", "  ".join(f"{word:<12}" for word in header).rstrip()]

    # The slacks are compared as the tables print them, to 0.1 ps.
    beyond = []
    details = []
    for row in rows:
        values = list(row[3:])
        if args.gap_limit is not None:
            gap = round(round(row[3], 1) - round(row[6], 1), 1) + 0.0
            values.append(gap)
            if abs(gap) > args.gap_limit:
                beyond.append(f"{row[0]} {row[1]} {row[2]} {gap:.1f} ps")
                details.append(gap_detail(args, *row[:4], row[6], gap))
        words = list(row[:3]) + [cell(value) for value in values]
        lines.append("  ".join(f"{word:<12}" for word in words).rstrip())
    text = "\n".join(lines) + "\n"
    if beyond:
        print(text + "\n" + "\n".join(details))
        raise HandoffError(f"gap beyond {args.gap_limit:g} ps: {'; '.join(beyond)}")
    Path(args.out).write_text(text)
    if not Path(args.flat).is_dir():
        print(f"handoff_table: no flat timing results under {args.flat}")


def main():
    parser = argparse.ArgumentParser(description="Sources and reports of the hand-off.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sources", help="check that the final databases are the signed-off ones")
    command.add_argument("--level", required=True)
    command.add_argument("--database", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--view", action="append", default=[], help="a view that the sign-off run read")
    command.add_argument("--allow", action="append", default=[], help="a sign-off check that may have failed")
    command.add_argument("--constraints", action="append", default=[], help="a constraint file that the sign-off run read")
    command.add_argument("--parasitics", action="append", default=[], help="a corner whose sign-off SPEF is handed off")
    command.add_argument("--out", required=True)

    command = commands.add_parser("ir", help="the IR report of a level")
    command.add_argument("--level", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("table", help="fresh-session slacks beside the sign-off figures")
    command.add_argument("--sessions", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--top-signoff", help="the top's sign-off run, if not dpd_top under --signoff")
    command.add_argument("--partition-signoff", help="the partition's sign-off run, if not dpd_partition under --signoff")
    command.add_argument("--flat", required=True)
    command.add_argument("--gap-limit", type=float, help="largest gap in ps allowed to the flat check, which must then exist")
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        {"sources": sources, "ir": ir, "table": table}[args.command](args)
    except (HandoffError, OSError) as error:
        print(f"handoff_{args.command} FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
