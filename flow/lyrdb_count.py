"""Count the markers of a KLayout report database by rule.

python3 flow/lyrdb_count.py REPORT.lyrdb
Prints one line per rule with markers, then ANTENNA PASS (none) or ANTENNA
FAIL (exit 1). A missing or unreadable report is a failure.
"""
import collections
import sys
import xml.etree.ElementTree as ET


def main(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as err:
        print(f"antenna: cannot read {path}: {err}")
        print("ANTENNA FAIL")
        return 1
    items = root.find("items")
    if items is None:
        print(f"antenna: {path} has no items section")
        print("ANTENNA FAIL")
        return 1
    counts = collections.Counter()
    for item in items.findall("item"):
        counts[(item.findtext("category") or "?").strip("'")] += 1
    for rule, count in sorted(counts.items()):
        print(f"rule {rule}: {count} markers")
    total = sum(counts.values())
    print(f"antenna: {total} markers")
    print("ANTENNA PASS" if total == 0 else "ANTENNA FAIL")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
