#!/usr/bin/env python3

import argparse
import json
import os
import shlex
import subprocess
import sys

LEVELS = ("rename_tile", "rename")
STAGES = ("6_final", "5_route", "5_1_grt", "4_cts", "3_6_place_repair_timing", "3_place")
CORNERS = {"slow": ("SS", "WC"), "fast": ("FF", "BC")}
LIBRARY_GROUPS = ("AO_{vt}_{tag}_nldm_211120.lib.gz", "INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
                  "OA_{vt}_{tag}_nldm_211120.lib.gz", "SIMPLE_{vt}_{tag}_nldm_211120.lib.gz",
                  "SEQ_{vt}_{tag}_nldm_220123.lib")


def libraries(library_dir, corner):
    tag = CORNERS[corner][0]
    return [os.path.join(library_dir, "asap7sc7p5t_" + group.format(vt=vt, tag=tag))
            for vt in ("RVT", "LVT", "SLVT") for group in LIBRARY_GROUPS]


def newer(path, than):
    return os.path.exists(path) and (not os.path.exists(than) or os.path.getmtime(path) >= os.path.getmtime(than))


def level_inputs(args, level):
    """Netlist, parasitics by corner, and where they come from: sign-off's extraction, the flow's, or an estimate."""
    folder, variant = (args.top_signoff, args.top_variant) if level == "rename" else (level, "base")
    results = os.path.join(args.pnr, level, "results", "asap7", level, variant)
    if not os.path.isdir(results):
        return None, None, f"{level}: no layout variant {variant} in {os.path.dirname(results)}"
    final_odb = os.path.join(results, "6_final.odb")
    signoff = os.path.join(args.signoff, folder)
    netlist = os.path.join(signoff, "layout", "final.v")
    spefs = {}
    for corner, names in CORNERS.items():
        found = [os.path.join(signoff, "parasitics", f"{name}.spef") for name in names]
        found = [spef for spef in found if newer(spef, final_odb)]
        if found:
            spefs[corner] = found[0]
    if os.path.exists(netlist) and len(spefs) == len(CORNERS):
        return netlist, spefs, f"{level}: sign-off extraction ({', '.join(spefs.values())}) on {netlist}"
    netlist, spef = os.path.join(results, "6_final.v"), os.path.join(results, "6_final.spef")
    if os.path.exists(netlist) and newer(spef, final_odb):
        return netlist, dict.fromkeys(CORNERS, spef), f"{level}: routed, the flow's extraction {spef} on {netlist}"

    database = next((os.path.join(results, f"{stage}.odb") for stage in STAGES
                     if os.path.exists(os.path.join(results, f"{stage}.odb"))), None)
    if database is None:
        return None, None, f"{level}: no database under {results}"
    estimate = os.path.join(args.out, level)
    os.makedirs(estimate, exist_ok=True)
    netlist, spef = os.path.join(estimate, "estimated.v"), os.path.join(estimate, "estimated.spef")
    tile_library = os.path.join(args.pnr, "rename_tile", "results", "asap7", "rename_tile", "base", "rename_tile_slow.lib")
    environment = dict(os.environ, VIEW_ODB=database, VIEW_NETLIST=netlist, VIEW_SPEF=spef, VIEW_RC=args.rc,
                       VIEW_LIBS=" ".join(libraries(args.libraries, "slow") + ([tile_library] if level == "rename" else [])))
    log = os.path.join(estimate, "estimate.log")
    with open(log, "w") as stream:
        done = subprocess.run(shlex.split(args.tool) + [args.views_script], env=environment, stdout=stream,
                              stderr=subprocess.STDOUT)
    if done.returncode or not os.path.exists(spef):
        return None, None, f"{level}: the estimate from {database} failed, see {log}"
    return netlist, dict.fromkeys(CORNERS, spef), f"{level}: estimated from the placement of {database}, not extracted"


def run_session(args, mode, corner, inputs):
    name = f"{mode}_{corner}"
    figures = os.path.join(args.out, f"{name}.txt")
    environment = dict(
        os.environ,
        FLAT_LIBS=" ".join(libraries(args.libraries, corner)),
        FLAT_TILE_NETLIST=inputs["rename_tile"][0], FLAT_TILE_SPEF=inputs["rename_tile"][1][corner],
        FLAT_TOP_NETLIST=inputs["rename"][0], FLAT_TOP_SPEF=inputs["rename"][1][corner],
        FLAT_SDC=args.sdc[mode], FLAT_FIGURES=figures, FLAT_REPORT=os.path.join(args.out, f"{name}.rpt"))
    if os.path.exists(figures):
        os.remove(figures)
    log = os.path.join(args.out, f"{name}.log")
    with open(log, "w") as stream:
        subprocess.run(shlex.split(args.tool) + [args.timing_script], env=environment, stdout=stream,
                       stderr=subprocess.STDOUT)
    if not os.path.exists(figures):
        return None, log
    result = {}
    with open(figures) as stream:
        for line in stream:
            words = line.split()
            if len(words) < 2:
                continue
            try:
                result[words[0]] = float(words[1])
            except ValueError:
                result[words[0]] = words[1]
            if words[0] == "insertion_max_ps" and len(words) > 2:
                result["insertion_max_pin"] = words[2]
            if words[0] == "unshifted" and len(words) > 2:
                result["unshifted_register"] = words[2]
    return result, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--timing-script", required=True)
    parser.add_argument("--views-script", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--pnr", default="build/pnr")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--top-signoff", default="rename", help="the top's sign-off folder under --signoff")
    parser.add_argument("--top-variant", default="base", help="the top's layout variant")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.sdc = {"func": args.func_sdc, "shift": args.shift_sdc}
    os.makedirs(args.out, exist_ok=True)

    failures = []
    sessions = {}
    print(f"{'session':<11} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} "
          f"{'insertion':>10} {'skew':>6}  (ps)")
    inputs = {level: level_inputs(args, level) for level in LEVELS}
    sources = [source for _, _, source in inputs.values()]
    failures += [source for netlist, _, source in inputs.values() if netlist is None]
    for corner in args.corners if not failures else []:
        for mode in args.modes:
            result, log = run_session(args, mode, corner, inputs)
            name = f"{mode}_{corner}"
            if result is None or "unclocked" not in result:
                failures.append(f"{name}: the timing session stopped, see {log}")
                continue
            sessions[name] = result
            print(f"{name:<11} {result['setup_wns_ps']:>10.2f} {result['setup_tns_ps']:>10.2f} "
                  f"{result['hold_wns_ps']:>9.2f} {result['hold_tns_ps']:>9.2f} "
                  f"{result.get('insertion_max_ps', float('nan')):>10.1f} {result.get('skew_ps', float('nan')):>6.1f}")
            if result["tiles"] != 8:
                failures.append(f"{name}: {int(result['tiles'])} tiles linked")
            if result["unclocked"]:
                failures.append(f"{name}: {int(result['unclocked'])} registers without a clock")
            if result["unshifted"]:
                failures.append(f"{name}: {int(result['unshifted'])} scan registers whose scan enable does not follow scan_en, "
                                f"such as {result['unshifted_register']}")
            if result["setup_wns_ps"] < 0:
                failures.append(f"{name}: setup WNS {result['setup_wns_ps']:.2f} ps, TNS {result['setup_tns_ps']:.2f} ps")
            if result["hold_wns_ps"] < 0:
                failures.append(f"{name}: hold WNS {result['hold_wns_ps']:.2f} ps, TNS {result['hold_tns_ps']:.2f} ps")

    for source in sources:
        print(f"  {source}")
    spares = {int(s["spare_flops"]) for s in sessions.values()}
    if spares:
        print(f"  {', '.join(map(str, sorted(spares)))} spare flops left out, each tied on its cluster's tie net")
    with open(os.path.join(args.out, "clock.json"), "w") as stream:
        json.dump({"sources": sources, "sessions": sessions}, stream, indent=1)

    wanted = len(args.modes) * len(args.corners)
    estimated = any("estimated" in source for source in sources)
    note = ", on estimated parasitics" if estimated else ""
    if failures or len(sessions) != wanted:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL flat timing: {len(failures)} faults in {len(sessions)} of {wanted} sessions{note}")
        sys.exit(1)
    setup = min(s["setup_wns_ps"] for s in sessions.values())
    hold = min(s["hold_wns_ps"] for s in sessions.values())
    print(f"PASS flat timing: worst setup slack {setup:.2f} ps and hold slack {hold:.2f} ps "
          f"in {wanted} sessions{note}")


if __name__ == "__main__":
    main()
