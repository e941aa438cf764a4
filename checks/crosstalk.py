#!/usr/bin/env python3
"""Timing of the routed levels and the flat block under the layout tool's coupling model, with and without
coupling, in sessions of one scope, mode and corner (make check-crosstalk)."""

import argparse
import collections
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = {"slow": ("max", "min"), "fast": ("min",)}
NAMES = {"max": "setup", "min": "hold"}
LIBRARY_GROUPS = ("AO_{vt}_{tag}_nldm_211120.lib.gz", "INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
                  "OA_{vt}_{tag}_nldm_211120.lib.gz", "SIMPLE_{vt}_{tag}_nldm_211120.lib.gz",
                  "SEQ_{vt}_{tag}_nldm_220123.lib")
# tile pins by the bus that feeds them (implementation plan, section Spine)
BUSES = (("bc_dst_", "spine bus: map write"), ("bc_flags_", "spine bus: flag write"), ("wk_", "spine bus: wakeup"),
         ("rs_", "spine bus: restore"), ("op_", "operands into a tile"), ("lane_id", "operands into a tile"),
         ("opd_", "operands out of a tile"), ("ro_", "readout"), ("scan_", "scan"), ("rst", "reset"))


class Failure(Exception):
    pass


def libraries(platform, corner):
    tag = CORNERS[corner]
    return [os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + group.format(vt=vt, tag=tag))
            for vt in ("RVT", "LVT", "SLVT") for group in LIBRARY_GROUPS]


def run(tool, script, environment, log):
    with open(log, "w") as stream:
        done = subprocess.run(shlex.split(tool) + [script], env=dict(os.environ, **environment),
                              stdout=stream, stderr=subprocess.STDOUT)
    return done.returncode


def extract(args, level, database):
    folder = os.path.join(args.out, "extraction")
    environment = {
        "XT_DB": database, "XT_RULES": os.path.join(args.platform, "rcx_patterns.rules"),
        "XT_RC": os.path.join(args.platform, "setRC.tcl"), "XT_LAYER_RC": args.top_layer_rc if level == "rename" else "",
        "XT_SPEF": os.path.join(folder, f"{level}.spef"), "XT_CLOCK_SPEF": os.path.join(folder, f"{level}_clock.spef"),
        "XT_CLOCK_NETS": os.path.join(folder, f"{level}_clock.txt"), "XT_NETLIST": os.path.join(folder, f"{level}.v")}
    log = os.path.join(folder, f"{level}.log")
    status = run(args.tool, args.extract_script, environment, log)
    for key in ("XT_SPEF", "XT_CLOCK_SPEF", "XT_NETLIST"):
        if status or not os.path.exists(environment[key]):
            raise Failure(f"the extraction of {level} from {database} failed (exit {status}), see {log}")
    return environment


def session(args, scope, mode, corner, extracted):
    name = f"{scope}_{mode}_{corner}"
    tile, top = extracted["rename_tile"], extracted.get("rename")
    libs = libraries(args.platform, corner)
    environment = {"XT_CHECKS": " ".join(CHECKS[corner]), "XT_PATHS": str(args.paths), "XT_CLOCK": "clk",
                   "XT_REFERENCE": args.reference, "XT_BARE": str(args.bare),
                   "XT_FIGURES": os.path.join(args.out, f"{name}.txt"), "XT_REPORT": os.path.join(args.out, f"{name}.rpt")}
    if scope == "tile":
        environment.update(XT_DB=tile["XT_DB"], XT_NETLISTS=tile["XT_NETLIST"], XT_TOP="rename_tile", XT_SPEF=tile["XT_SPEF"],
                           XT_CLOCK_SPEF=tile["XT_CLOCK_SPEF"], XT_SDC=os.path.join(args.constraints, f"rename_tile_{mode}.sdc"))
    elif scope == "top":
        libs.append(os.path.join(args.tile_views, f"rename_tile_{corner}.lib"))
        environment.update(XT_DB=top["XT_DB"], XT_NETLISTS=top["XT_NETLIST"], XT_TOP="rename", XT_SPEF=top["XT_SPEF"],
                           XT_CLOCK_SPEF=top["XT_CLOCK_SPEF"], XT_SDC=os.path.join(args.constraints, f"rename_{mode}.sdc"))
    else:
        # linked from Verilog and Liberty alone, so that the tiles stay instances and each takes the tile's
        # parasitics by its path
        environment.update(XT_NETLISTS=f"{tile['XT_NETLIST']} {top['XT_NETLIST']}", XT_TOP="rename",
                           XT_SPEF=top["XT_SPEF"], XT_CLOCK_SPEF=top["XT_CLOCK_SPEF"], XT_BLOCK="rename_tile",
                           XT_BLOCK_SPEF=tile["XT_SPEF"], XT_BLOCK_CLOCK_SPEF=tile["XT_CLOCK_SPEF"],
                           XT_SDC=os.path.join(args.constraints, f"rename_{mode}.sdc"))
    environment.update(XT_LIBS=" ".join(libs))
    if os.path.exists(environment["XT_FIGURES"]):
        os.remove(environment["XT_FIGURES"])
    log = os.path.join(args.out, f"{name}.log")
    status = run(args.tool, args.timing_script, environment, log)
    return name, status, environment["XT_FIGURES"], log


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")


def parse(path):
    """The session's lines by kind; every line must be known and the last one 'done'."""
    found = collections.defaultdict(list)
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1] != "done":
        raise Failure(f"{path}: the session did not finish its lines")
    for index, line in enumerate(lines[:-1], 1):
        words = line.split()
        where = f"{path}:{index}"
        kind = words[0]
        if kind == "coupling" and len(words) == 6:
            # wire, coupled to named nets plus coupled to nets that the report cannot name, tiles read in
            found[kind].append((words[1], number(words[2], where), number(words[3], where) + number(words[5], where),
                                int(words[4])))
        elif kind == "slack" and len(words) == 6:
            found[kind].append((words[1], number(words[2], where), number(words[3], where), int(words[4]), int(words[5])))
        elif kind == "fail" and len(words) == 5:
            found[kind].append((words[1], number(words[2], where), words[3], words[4]))
        elif kind == "sides" and len(words) == 14:
            found[kind].append((words[1], [number(word, where) for word in words[2:12]], words[12], words[13]))
        elif kind == "path" and len(words) == 10:
            found[kind].append((words[1], [number(word, where) for word in words[2:8]], words[8], words[9]))
        elif kind == "stage" and len(words) == 6:
            found[kind].append((words[1], words[2], number(words[3], where), words[4], words[5]))
        elif kind == "net" and len(words) in (4, 5):
            found[kind].append((words[1], number(words[2], where), number(words[3], where),
                                words[4].split(",") if len(words) == 5 else []))
        elif kind == "lost" and len(words) == 4:
            found[kind].append(tuple(words[1:]))
        elif kind == "held" and len(words) == 3:
            found[kind].append((int(words[1]), int(words[2])))
        elif kind == "reference" and len(words) == 7:
            found[kind].append((words[1], [number(word, where) for word in words[2:6]], words[6]))
        elif kind == "bare" and len(words) == 6:
            found[kind].append((words[1], number(words[2], where), number(words[3], where), words[4], words[5]))
        else:
            raise Failure(f"{where}: line not understood: {line}")
    return found


def pin_class(pin):
    base = pin.rsplit("/", 1)[-1]
    for prefix, name in BUSES:
        if base.startswith(prefix):
            return name
    return "other tile pins"


def path_class(scope, check, start, end):
    if check == "min":
        return "hold paths"
    if scope == "tile":
        return "tile wires"
    start_tile = re.match(r"u_tile_\d+/", start)
    end_tile = re.match(r"u_tile_\d+/", end)
    if re.match(r"dec_", start) or re.match(r"dsp_", end):
        return "port wires on M7 across a tile row (decode, dispatch)"
    for pin in (start, end):
        if "/" not in pin:
            return f"port wires ({pin.split('_')[0]}_*)"
    if scope == "top":
        if "/" in end and end.startswith("u_tile_") and end.count("/") == 1:
            return pin_class(end)
        if "/" in start and start.startswith("u_tile_") and start.count("/") == 1:
            return pin_class(start)
        return "top logic"
    if start_tile and end_tile and start_tile.group(0) == end_tile.group(0):
        return "tile wires"
    if end_tile and not start_tile:
        return "top to tile"
    if start_tile and not end_tile:
        return "tile to top"
    if start_tile and end_tile:
        return "tile to tile"
    return "top logic"


def judge(args, results):
    problems = []
    table = []
    classes = collections.defaultdict(lambda: [0, None])
    clock_shares = collections.defaultdict(list)
    sums = {}
    for name, found in sorted(results.items()):
        scope, mode, corner = name.split("_")
        for level, wire, coupled, blocks in found["coupling"]:
            print(f"coupling: {name}: {level}{f' with {blocks} tiles' if blocks else ''}: wire {wire:.1f} fF, coupled {coupled:.1f} fF")
            if coupled <= 0:
                problems.append(f"{name}: the coupled capacitance of {level} reads {coupled:.1f} fF")
            sums[scope] = (wire, coupled, blocks)
        if not found["coupling"]:
            problems.append(f"{name}: no coupled capacitance reported")
        moved = False
        checks_seen = set()
        for check, plain, coupled, plain_failing, coupled_failing in found["slack"]:
            checks_seen.add(check)
            target = args.setup_target if check == "max" else args.hold_target
            verdict = "pass" if coupled >= target else "FAIL"
            table.append((scope, mode, corner, NAMES[check], plain, coupled, plain_failing, coupled_failing, verdict))
            if coupled < target:
                problems.append(f"{name}: {NAMES[check]} slack under coupling {coupled:+.1f} ps, below {target:+.1f} ps")
            if abs(plain - coupled) > 1e-3:
                moved = True
        for check in CHECKS[corner]:
            if check not in checks_seen:
                problems.append(f"{name}: no {NAMES[check]} slack")
        for check, values, start, end in found["path"]:
            if abs(values[0] - values[1]) > 1e-3:
                moved = True
            if check == "max":
                clock_shares[(scope, mode)].append(((values[3] - values[2]) - (values[5] - values[4]), values[1], start, end))
        if not moved:
            problems.append(f"{name}: no slack moved between the timing without and with coupling")
        for check, values, start, end in found["sides"]:
            launch, launch_c, data, data_c, capture, capture_c, crpr, crpr_c, slack, slack_c = values
            later = 1 if check == "max" else -1
            moves = []
            for side, before, after, expected in (("launching clock", launch, launch_c, later), ("data", data, data_c, later),
                                                  ("capturing clock", capture, capture_c, -later)):
                change = after - before
                word = "later" if change > 1e-3 else "earlier" if change < -1e-3 else "unchanged"
                moves.append(f"{side} {change:+.1f} ps ({word})")
                if change * expected <= 1e-3:
                    problems.append(f"{name}: {NAMES[check]}: the {side} from {start} to {end} moved {change:+.1f} ps, "
                                    f"not {'later' if expected > 0 else 'earlier'}")
            print(f"sides: {name}: {NAMES[check]}, {start} to {end}: {', '.join(moves)}; pessimism given back "
                  f"{crpr:.1f} -> {crpr_c:.1f} ps; slack {slack:+.1f} -> {slack_c:+.1f} ps")
        if args.reference == "held" and not found["held"]:
            problems.append(f"{name}: the port budgets were not held as numbers")
        for ports, references in found["held"]:
            print(f"reference: {name}: {references} reference arrivals held, {ports} port slacks equal with the pin and with its arrival")
        if not found["reference"]:
            problems.append(f"{name}: no reference arrival reported")
        for side, (plain, used_low, used_high, own), pin in found["reference"]:
            worst = max(abs(used_low - plain), abs(used_high - plain))
            print(f"reference: {name}: {'late' if side == 'max' else 'early'} arrival at {pin}: {plain:.1f} ps without coupling, "
                  f"{used_low:.1f} to {used_high:.1f} ps as the coupled timing counts the budgets (its own clock under coupling {own:.1f} ps)")
            if worst > args.reference_tolerance:
                problems.append(f"{name}: the budgets' reference {pin} ({'late' if side == 'max' else 'early'}) moved {worst:.2f} ps under coupling")
        for check in CHECKS[corner]:
            bare = [item for item in found["bare"] if item[0] == check]
            if not bare:
                problems.append(f"{name}: no {NAMES[check]} port path was timed with no coupled net")
            for _, plain, coupled, start, end in bare:
                if abs(coupled - plain) > args.reference_tolerance:
                    problems.append(f"{name}: {NAMES[check]} from {start} to {end}, with no coupled net: {coupled:+.2f} ps "
                                    f"under coupling against {plain:+.2f} ps without")
            if bare:
                spread = max(abs(coupled - plain) for _, plain, coupled, _, _ in bare)
                print(f"bare: {name}: {NAMES[check]}: {len(bare)} port paths with no coupled net (their register's clock and data without coupling, other clocks coupled), slacks within {spread:.3f} ps of the timing without coupling")
        for check, start, end in found["lost"]:
            print(f"note: {name}: the {NAMES[check]} path from {start} to {end} was not found again without coupling")
        for check, slack, start, end in found["fail"]:
            key = (scope, mode, corner, path_class(scope, check, start, end))
            classes[key][0] += 1
            if classes[key][1] is None or slack < classes[key][1]:
                classes[key][1] = slack

    # flat timing must hold the top's nets and each tile's, with their couplings
    if "flat" in sums and "tile" in sums and "top" in sums:
        wire, coupled, blocks = sums["flat"]
        for index, label in ((0, "wire"), (1, "coupled")):
            expected = sums["top"][index] + blocks * sums["tile"][index]
            if abs([wire, coupled][index] - expected) > 0.005 * expected:
                problems.append(f"flat: {label} capacitance {[wire, coupled][index]:.1f} fF, not the top's and {blocks} tiles' {expected:.1f} fF")
            else:
                print(f"coupling: flat holds the top's and {blocks} tiles' {label} capacitance ({expected:.1f} fF)")

    print()
    print(f"{'scope':6} {'mode':6} {'corner':6} {'check':6} {'plain ps':>10} {'coupled ps':>11} {'failing':>16}")
    for scope, mode, corner, check, plain, coupled, plain_failing, coupled_failing, verdict in table:
        print(f"{scope:6} {mode:6} {corner:6} {check:6} {plain:+10.1f} {coupled:+11.1f} {plain_failing:7d} -> {coupled_failing:6d} {verdict}")

    print()
    print("failing ends under coupling by class: scope mode corner class count worst")
    for (scope, mode, corner, name), (count, worst) in sorted(classes.items()):
        print(f"class: {scope} {mode} {corner} {name}: {count} ends, worst {worst:+.1f} ps")
    for (scope, mode), shares in sorted(clock_shares.items()):
        shares.sort(reverse=True)
        turned = sum(1 for share, slack, _, _ in shares if slack < 0 <= slack + share)
        share, slack, start, end = shares[0]
        print(f"class: {scope} {mode} slow clock nets: launch later and capture earlier cost up to {share:.1f} ps "
              f"({start} to {end}); without it {turned} of the {len(shares)} worst setup paths would meet")

    print()
    for name, found in sorted(results.items()):
        nets = {net: (wire, coupled, aggressors) for net, wire, coupled, aggressors in found["net"]}
        for check in CHECKS[name.split("_")[2]]:
            stages = {}
            for stage_check, net, change, pin, end in found["stage"]:
                if stage_check == check and (net not in stages or change * (1 if check == "max" else -1) > stages[net][0] * (1 if check == "max" else -1)):
                    stages[net] = (change, end)
            ranked = sorted(stages.items(), key=lambda item: item[1][0], reverse=(check == "max"))[:args.victims]
            for net, (change, end) in ranked:
                wire, coupled, aggressors = nets.get(net, (0.0, 0.0, []))
                print(f"victim: {name} {NAMES[check]}: {net}: {change:+.1f} ps, coupled {coupled:.2f} of {wire:.2f} fF, "
                      f"aggressors {', '.join(aggressors) or '(none)'}; path to {end}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tool", required=True, help="the layout tool's command line, to which a script is added")
    parser.add_argument("--extract-script", required=True)
    parser.add_argument("--timing-script", required=True)
    parser.add_argument("--platform", required=True, help="the platform's folder: rules, wire values, LEF, Liberty")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--tile-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--tile-views", required=True, help="folder with the tile's LEF and Liberty views")
    parser.add_argument("--tile-spef", default="", help="the tile's parasitics in place of the check's extraction")
    parser.add_argument("--top-layer-rc", default="", help="script with the top's extra layer values")
    parser.add_argument("--scopes", default="tile,top,flat")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--setup-target", type=float, default=0.0)
    parser.add_argument("--hold-target", type=float, default=0.0)
    parser.add_argument("--paths", type=int, default=50, help="worst paths of each check whose stages are compared")
    parser.add_argument("--victims", type=int, default=10)
    parser.add_argument("--reference", choices=("held", "moving"), default="held",
                        help="port budgets from the reference's arrival without coupling, or from its own coupled clock")
    parser.add_argument("--reference-tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("--bare", type=int, default=5, help="port paths of each kind and check timed with their own nets as ground")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--extract-only", action="store_true", help="stop after the extraction")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        os.makedirs(os.path.join(args.out, "extraction"), exist_ok=True)
        scopes = args.scopes.split(",")
        databases = {"rename_tile": args.tile_db}
        if "top" in scopes or "flat" in scopes:
            databases["rename"] = args.top_db
        for level, database in databases.items():
            if not os.path.exists(database):
                raise Failure(f"no routed database of {level}: {database}")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            extracted = dict(zip(databases, pool.map(lambda item: extract(args, *item), databases.items())))
            if args.extract_only:
                print(f"crosstalk: extracted {', '.join(databases)} into {os.path.join(args.out, 'extraction')}")
                return 0
            if args.tile_spef:
                print(f"note: the tile's parasitics are {args.tile_spef}, not the check's extraction")
                extracted["rename_tile"].update(XT_SPEF=args.tile_spef, XT_CLOCK_SPEF=args.tile_spef)
            jobs = [(scope, mode, corner) for scope in scopes for mode in args.modes.split(",")
                    for corner in args.corners.split(",")]
            done = list(pool.map(lambda job: session(args, *job, extracted), jobs))
        results = {}
        problems = []
        for name, status, figures, log in done:
            if status or not os.path.exists(figures):
                problems.append(f"{name}: the timing session failed (exit {status}), see {log}")
                continue
            results[name] = parse(figures)
        if not results and not problems:
            raise Failure("no timing session ran")
        problems += judge(args, results)
    except Failure as failure:
        print(f"FAIL crosstalk: {failure}")
        return 1
    print()
    if problems:
        for problem in problems:
            print(f"FAIL crosstalk: {problem}")
        return 1
    print(f"crosstalk: {len(results)} sessions, every check at its target under coupling")
    return 0


if __name__ == "__main__":
    sys.exit(main())
