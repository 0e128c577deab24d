import collections
import sys
import xml.etree.ElementTree as ET


def main(path, label="ANTENNA"):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as err:
        print(f"{label.lower()}: cannot read {path}: {err}")
        print(f"{label} FAIL")
        return 1
    items = root.find("items")
    if items is None:
        print(f"{label.lower()}: {path} has no items section")
        print(f"{label} FAIL")
        return 1
    counts = collections.Counter()
    for item in items.findall("item"):
        counts[(item.findtext("category") or "?").strip("'")] += 1
    for rule, count in sorted(counts.items()):
        print(f"rule {rule}: {count} markers")
    total = sum(counts.values())
    print(f"{label.lower()}: {total} markers")
    print(f"{label} PASS" if total == 0 else f"{label} FAIL")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
