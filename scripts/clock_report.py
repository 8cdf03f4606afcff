#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CORNERS = {"slow": "WC", "fast": "BC", "typical": "TC"}
GROUPS = ("registers", "macros")

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


# the kit's Liberty lists as the flow reads them, macros' views included
def libraries(work_home, corners):
    names = [f"{CORNERS[corner]}_NLDM_LIB_FILES" for corner in corners] + ["ADDITIONAL_LIBS"]
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               f"DESIGN_CONFIG={os.path.join(ROOT, 'flow/config.mk')}", f"WORK_HOME={work_home}",
               *[f"print-{name}" for name in names]]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    found = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in names:
            found[name] = value.split()
    if result.returncode != 0 or any(not found.get(name) for name in names):
        raise RuntimeError(f"ORFS gave no Liberty list for {', '.join(names)}:\n{result.stderr[-2000:]}")
    return {corner: found[f"{CORNERS[corner]}_NLDM_LIB_FILES"] + found["ADDITIONAL_LIBS"] for corner in corners}


def parse(log):
    session = {"groups": {}, "trees": {}, "missing": [], "parasitics": None}
    with open(log) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "group" and len(words) == 6:
                clock, group, count = words[1], words[2], int(words[3])
                session["groups"][(clock, group)] = (count, None if count == 0 else float(words[4]),
                                                     None if count == 0 else float(words[5]))
            elif words[0] == "tree" and len(words) == 6:
                session["trees"][words[1]] = (int(words[3]), int(words[5]))
            elif words[0] == "missing" and len(words) > 3:
                session["missing"].append(f"{words[2]} ({words[1]}) {' '.join(words[3:])}")
            elif words[0] == "parasitics":
                session["parasitics"] = " ".join(words[1:])
    return session


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay and skew per clock and corner")
    parser.add_argument("database", help="an .odb after clock tree synthesis")
    parser.add_argument("--spef", help="parasitics of the database; placement estimates without")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "fast", "typical"])
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/garda_ren_func.sdc"))
    parser.add_argument("--work-home", default=os.path.join(ROOT, "build/flow"), help="the flow's work folder")
    parser.add_argument("--ideal", action="store_true", help="allow a database without a tree, reading ideal clocks")
    parser.add_argument("--max-skew", type=float, help="limit in ps on the skew at the register clock pins")
    parser.add_argument("--max-macro-skew", type=float, help="limit in ps on the skew at the macro clock pins")
    parser.add_argument("--max-insertion", type=float, help="limit in ps on the latest clock arrival at any sink")
    parser.add_argument("--out", help="work folder, build/clock_report/<database name> by default")
    args = parser.parse_args()

    database = os.path.abspath(args.database)
    name = os.path.splitext(os.path.basename(database))[0]
    out = os.path.abspath(args.out or os.path.join(ROOT, "build/clock_report", name))
    os.makedirs(out, exist_ok=True)
    for path in [database, args.sdc, args.spef, os.path.join(args.work_home, "setup.mk")]:
        if path and not os.path.exists(path):
            fail(f"{path} not found")
    if failures:
        return 1
    started = time.time()
    lists = libraries(os.path.abspath(args.work_home), args.corners)

    # one openroad session a corner, since a session with several mixes their delays
    sessions = {}
    for corner in args.corners:
        env = dict(os.environ, FLOW_HOME=FLOW_HOME, CLOCK_DB=database, CLOCK_LIBS=" ".join(lists[corner]),
                   CLOCK_SDC=os.path.abspath(args.sdc), CLOCK_SPEF=os.path.abspath(args.spef) if args.spef else "",
                   PLATFORM_DIR=os.path.join(FLOW_HOME, "platforms/asap7"), FLOW_DIR=os.path.join(ROOT, "flow"),
                   CLOCK_IDEAL="1" if args.ideal else "0")
        log = open(os.path.join(out, f"{corner}.log"), "w")
        sessions[corner] = (subprocess.Popen(["openroad", "-exit", "-no_init", "-threads", "1",
                                              os.path.join(ROOT, "scripts/clock_arrivals.tcl")],
                                             stdout=log, stderr=subprocess.STDOUT, env=env, cwd=out), log)
    results = {}
    for corner, (process, log) in sessions.items():
        status = process.wait()
        log.close()
        results[corner] = parse(os.path.join(out, f"{corner}.log"))
        if status != 0:
            fail(f"{corner}: openroad stopped with status {status}, see {os.path.join(out, corner + '.log')}")

    # figures and limits
    rows = []
    for corner in args.corners:
        session = results[corner]
        for missing in session["missing"][:10]:
            fail(f"{corner}: {missing}")
        if len(session["missing"]) > 10:
            fail(f"{corner}: {len(session['missing']) - 10} more clock pins without an arrival")
        for clock in ("core_clk", "cfg_clk"):
            if clock not in session["trees"]:
                fail(f"{corner}: no figures for {clock}")
                continue
            buffered, bare = session["trees"][clock]
            if not args.ideal and buffered == 0:
                fail(f"{corner}: no clock tree on {clock}, its {bare} clock pins hang on unbuffered nets")
            elif not args.ideal and bare > 0:
                print(f"NOTE {corner}: {bare} of {buffered + bare} {clock} clock pins are not driven by a tree buffer")
            for group in GROUPS:
                count, earliest, latest = session["groups"].get((clock, group), (0, None, None))
                if count == 0:
                    if group == "registers":
                        fail(f"{corner}: {clock} reaches no register, so its figures can't be computed")
                    rows.append((corner, clock, group, "0", "-", "-", "-"))
                    continue
                skew = latest - earliest
                rows.append((corner, clock, group, str(count), f"{earliest:.1f}", f"{latest:.1f}", f"{skew:.1f}"))
                limit = args.max_skew if group == "registers" else args.max_macro_skew
                if limit is not None and skew > limit:
                    fail(f"{corner}: {clock} skew at the {group} is {skew:.1f} ps, over the limit of {limit:g} ps")
                if args.max_insertion is not None and latest > args.max_insertion:
                    fail(f"{corner}: {clock} arrives at the {group} after {latest:.1f} ps, over the limit of "
                         f"{args.max_insertion:g} ps")

    parasitics = sorted({results[corner]["parasitics"] or "none" for corner in args.corners})
    clocks = "ideal clocks, no tree: arrivals are not insertion delays" if args.ideal else "propagated clocks"
    print(f"clock report of {database}, {clocks}, parasitics from {', '.join(parasitics)}, no derating")
    header = ("corner", "clock", "sinks", "pins", "earliest ps", "latest ps", "skew ps")
    table = [header] + rows
    sizes = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        print("  ".join(item.ljust(size) for item, size in zip(row, sizes)).rstrip())
    print(f"run time {time.time() - started:.0f} s")
    if failures:
        print(f"clock report FAILED with {len(failures)} faults")
        return 1
    print("clock report passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
