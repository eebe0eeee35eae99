# ======================================================================
# report_figure.py    One figure from a sign-off report
# ======================================================================

import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: report_figure.py REPORT.json FIGURE")
report = json.load(open(sys.argv[1]))
for check in report.get("checks", {}).values():
    figure = check.get("figures", {}).get(sys.argv[2])
    if figure is not None and figure.get("value") is not None:
        print(figure["value"])
        sys.exit(0)
sys.exit(f"no figure {sys.argv[2]} in {sys.argv[1]}")
