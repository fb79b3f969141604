# Markers and layer densities of one run of the kit's density deck
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

report_path, log_path = sys.argv[1:3]


def fail(reason):
    print("DENSITY CHECK FAILED: " + reason)
    sys.exit(1)


# Layer densities from the deck's log
try:
    with open(log_path, encoding="utf-8", errors="replace") as log_file:
        log = log_file.read()
except OSError as error:
    fail("no log of the deck (%s)" % error)

if not re.search(r"density table completed in [0-9.]+ seconds", log):
    fail("the deck's log %s does not reach its end" % log_path)

chip_area = re.search(r"Total area of the design is ([0-9.e+]+) um\^2", log)
chip_source = "layout extent"
if "Using prBoundary" in log:
    chip_source = "prBoundary"
elif "Using EdgeSeal" in log:
    chip_source = "EdgeSeal boundary"
densities = re.findall(r"(\w+)\s+Density % =\s*([0-9.]+)%\s*(\[[^\]]*\])?", log)
if chip_area is None or not densities:
    fail("no layer densities in the deck's log %s" % log_path)

print("Global density over the %s, %.0f um2" % (chip_source, float(chip_area.group(1))))
for layer, percent, bounds in densities:
    bounds = bounds.strip("[]").replace(",  ", ", ") if bounds else "no bound"
    print("  %-10s %6s%%   %s" % (layer, percent, bounds))

# Markers from the result database
try:
    root = ElementTree.parse(report_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail("report %s does not parse (%s)" % (report_path, error))

items = root.find("items")
if root.tag != "report-database" or items is None or root.find("categories") is None:
    fail("report %s is not a marker database" % report_path)

markers = defaultdict(list)
for item in items.findall("item"):
    rule = (item.findtext("category") or "").strip().strip("'")
    values = {}
    for value in item.iter("value"):
        field = re.match(r"text: '(\w+)\s*: ([0-9.]+)(?: \((\w+)\))?", value.text or "")
        if field:
            values[field.group(1)] = (float(field.group(2)), field.group(3))
    markers[rule].append(values)

if not markers:
    print("No density markers")
    sys.exit(0)

# One line per rule, with the worst window where the deck gives its figures
print("Rules with markers")
for rule in sorted(markers):
    found = markers[rule]
    line = "  %-10s %5d %-8s" % (rule, len(found), "marker" if len(found) == 1 else "markers")
    ratios = [values["ratio_percent"][0] for values in found if "ratio_percent" in values]
    limit = next((values["limit_percent"] for values in found if "limit_percent" in values), None)
    if ratios and limit:
        worst = min(ratios) if limit[1] == "min" else max(ratios)
        line += "density %6.2f%% against %s %.2f%%" % (worst, limit[1], limit[0])
        if len(ratios) > 1:
            line += " (worst of %d windows)" % len(ratios)
    print(line)

total = sum(len(found) for found in markers.values())
fail("%d markers in %d rules" % (total, len(markers)))
