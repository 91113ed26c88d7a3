#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

OVERALL = ("setup_slack", "setup_tns", "hold_slack")
BOUNDARY = ("into_blocks_setup_slack", "into_blocks_hold_slack",
            "out_of_blocks_setup_slack", "out_of_blocks_hold_slack")


def run_session(args, view, mode, corner, reference=""):
    log = args.out / f"{view}_{mode}_{corner}.log"
    env = dict(os.environ, LEVEL=args.level, CORNER=corner, BLOCKS=" ".join(args.blocks),
               VIEW=view, FLAT_DIR=str(args.flat_dir), SIGNOFF_MODE=mode, PORT_REFERENCE=reference)
    command = shlex.split(args.sta) + ["-no_init", "-no_splash", "-exit", "-threads", "1",
                                       "flow/common/flat_timing.tcl"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    figures = {}
    references = []
    for line in log.read_text().splitlines():
        match = re.match(r"figure: (\w+) (\S+)$", line)
        if match:
            value = match.group(2)
            figures[match.group(1)] = None if value == "none" else float(value)
        match = re.match(r"reference: (\S+) (\S+)$", line)
        if match:
            references += [match.group(1), match.group(2)]
    return result.returncode, figures, log, references


def show(value):
    return "none" if value is None else f"{value:+.2f}"


def difference(flat, macro):
    if flat is None or macro is None:
        return "none"
    return f"{flat - macro:+.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--flat-dir", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--views", nargs="+", choices=["flat", "macro"])
    args = parser.parse_args()
    views = args.views or (["flat", "macro"] if args.blocks else ["flat"])
    args.out.mkdir(parents=True, exist_ok=True)

    flat_blocks = args.blocks if "flat" in views else []
    needed = [args.flat_dir / f"{name}.{suffix}" for name in [args.level] + flat_blocks
              for suffix in ("v", "spef")]
    needed += [Path(f"build/{name}/abstract/{name}_{corner}.lib")
               for name in args.blocks for corner in args.corners]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        print(f"flat timing: fail, cannot run without {', '.join(missing)}")
        return 1

    # With both views, the macro sessions run first: the register that each
    # of them takes as the ports' reference (nearest the mean clock arrival
    # over the level's own registers, as sign-off counts it, with the blocks
    # as macros) is handed to the flat session of the same mode and corner,
    # whose own mean would take in the blocks' registers too.
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        first = [(view, mode, corner) for mode in args.modes for corner in args.corners for view in views
                 if view == "macro" or len(views) == 1]
        results.update(zip(first, pool.map(lambda session: run_session(args, *session), first)))
        second = [(view, mode, corner) for mode in args.modes for corner in args.corners for view in views
                  if (view, mode, corner) not in results]
        handed = []
        for session in second:
            reference = results[("macro",) + session[1:]][3]
            if not reference:
                failures.append(f"{' '.join(session)}: the macro session gave no port reference")
            handed.append(" ".join(reference))
        results.update(zip(second, pool.map(lambda item: run_session(args, *item[0], item[1]),
                                            zip(second, handed))))

    for session, (code, figures, log, references) in results.items():
        wanted = OVERALL + (BOUNDARY if args.blocks else ())
        absent = [name for name in wanted if name not in figures]
        if code or absent:
            failures.append(f"{' '.join(session)} did not finish (exit {code}, no {' '.join(absent)}), see {log}")

    lines = [f"flat timing of {args.level}" + (f", blocks {' '.join(args.blocks)}" if args.blocks else ""),
             "", f"{'mode':6} {'corner':6} {'view':6} {'WNS':>9} {'TNS':>10} {'hold':>9}"
             + ("".join(f" {name:>26}" for name in BOUNDARY) if args.blocks else "")]
    for mode in args.modes:
        for corner in args.corners:
            for view in views:
                figures = results[(view, mode, corner)][1]
                line = (f"{mode:6} {corner:6} {view:6} {show(figures.get('setup_slack')):>9}"
                        f" {show(figures.get('setup_tns')):>10} {show(figures.get('hold_slack')):>9}")
                if args.blocks:
                    line += "".join(f" {show(figures.get(name)):>26}" for name in BOUNDARY)
                lines.append(line)
                if view == "flat" or len(views) == 1:
                    for name in ("setup_slack", "hold_slack"):
                        value = figures.get(name)
                        if value is not None and value < 0:
                            failures.append(f"{mode} {corner}: {view} {name} {value:+.2f} ps")
            if len(views) == 2:
                flat = results[("flat", mode, corner)][1]
                macro = results[("macro", mode, corner)][1]
                line = (f"{mode:6} {corner:6} {'diff':6} {difference(flat.get('setup_slack'), macro.get('setup_slack')):>9}"
                        f" {difference(flat.get('setup_tns'), macro.get('setup_tns')):>10}"
                        f" {difference(flat.get('hold_slack'), macro.get('hold_slack')):>9}")
                line += "".join(f" {difference(flat.get(name), macro.get(name)):>26}" for name in BOUNDARY)
                lines.append(line)

    lines.append("")
    if len(views) == 2:
        lines.append("diff is flat minus macro, in ps; a negative one means the views are optimistic")
    lines += [f"fail: {failure}" for failure in failures]
    lines.append("flat timing: " + ("fail" if failures else "pass"))
    summary = "\n".join(lines) + "\n"
    (args.out / f"{args.level}_summary.txt").write_text(summary)
    print(summary, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
