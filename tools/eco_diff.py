"""Changed compare points of an ECO, from the equivalence checker's report of the reference netlist
against the released one: each point must differ, and none may be left undecided."""
import json
import re
import sys

report = json.load(open(sys.argv[1]))
out = sys.argv[2]
if report.get("exit_code") == 0:
    sys.exit("eco diff: the reference netlist equals the released one, so the patch changes nothing")
reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
if report.get("exit_code") not in (1, 2) or len(reasons) != 1:
    sys.exit(f"eco diff: the checker ended with {report.get('verdict')} ({report.get('why')}), not with a list of points")
undecided = re.search(r"(\d+) are not decided", reasons[0].get("detail", ""))
if undecided is None or int(undecided.group(1)):
    sys.exit(f"eco diff: points are left undecided: {reasons[0].get('detail')}")
points = []
for item in reasons[0].get("objects", []):
    kind, _, point = item.partition(" ")
    if kind != "differs" or not point.endswith(":data"):
        sys.exit(f"eco diff: a point that is not a register's data differs: {item}")
    points.append(point[:-len(":data")])
if len(points) != reasons[0].get("objects_count"):
    sys.exit("eco diff: the report lists fewer points than it counts")
with open(out, "w") as stream:
    stream.write("# registers whose next state differs between the released and the reference netlist\n")
    stream.writelines(f"{point}\n" for point in sorted(points))
print(f"eco diff: {len(points)} registers differ")
