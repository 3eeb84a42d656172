#!/usr/bin/env python3
# SELF-TEST OF scripts/route_marks.py
# Draws small GDS files with the M2 metal of one of route-12's zero-area
# end-of-line keep-out marks, writes a router report with that mark, and runs
# route_marks.py on them: the drawn metal must clear the mark, and the same
# metal with one wire moved into the keep-out must count it. A missing
# report must stop the check. Exit 0 when every case gives what it must.
import os
import subprocess
import sys
import tempfile

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
M2 = 20
REPORT = """# box 39.0 73.0 41.0 74.0
violation type: Lef58EolKeepOut
\tsrcs: net:a net:b
\tbbox = (39.9110, 73.2960) - (39.9110, 73.3140) on Layer M2
"""

# route-12's final GDS at (39.911, 73.305): net a on the lower track with its
# line end at x 39.910, net b on the track above with its line end at 39.911.
ROUTED = [
    (39.910, 73.278, 39.947, 73.296),
    (39.811, 73.314, 39.911, 73.332),
    (39.757, 73.278, 39.875, 73.296),
    (39.276, 73.206, 40.446, 73.224),
]


def write_gds(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("meagre_wot")
    layer = layout.layer(M2, 0)
    for box in boxes:
        top.shapes(layer).insert(db.DBox(*box))
    layout.write(path)


def run(report, gds, lef):
    result = subprocess.run([sys.executable, os.path.join(HERE, "route_marks.py"), "--lef", lef, report, gds],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef = os.path.join(flow_home, "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    if not os.path.isfile(lef):
        print(f"route_marks_test: no technology LEF at {lef}")
        return 2
    # net b's wire 8 nm lower: 10 nm above net a, inside the 12.5 nm side
    # extension of net a's line end
    moved = [ROUTED[0], (39.811, 73.306, 39.911, 73.324)] + ROUTED[2:]
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        report = os.path.join(work, "check.rpt")
        with open(report, "w") as stream:
            stream.write(REPORT)
        cases = [
            ("route-12 metal", ROUTED, report, 0, "artifact Lef58EolKeepOut"),
            ("wire moved into the keep-out", moved, report, 1, "inside the keep-out of the M2 line end"),
            ("missing report", ROUTED, os.path.join(work, "none.rpt"), 2, "cannot read the report"),
        ]
        for name, boxes, case_report, want_status, want_text in cases:
            gds = os.path.join(work, "case.gds")
            write_gds(gds, boxes)
            status, output = run(case_report, gds, lef)
            ok = status == want_status and want_text in output
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'} {name}: exit {status} (want {want_status})")
            if not ok:
                print(output)
    print(f"ROUTE MARKS TEST {'PASS' if failures == 0 else 'FAIL'}: {failures} of {len(cases)} cases failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
