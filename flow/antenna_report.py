#!/usr/bin/env python3
# =============================================================================
# antenna_report.py    markers of an antenna report database
# =============================================================================

import sys
import xml.etree.ElementTree as tree


def main():
    database = tree.parse(sys.argv[1]).getroot()
    categories = {}
    for category in database.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = 0
    if not categories:
        sys.exit(f"antenna report: no rule categories in {sys.argv[1]}")
    for item in database.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        categories[name] = categories.get(name, 0) + 1
    total = 0
    for name in sorted(categories):
        print(f"{name:12s} {categories[name]:8d}")
        total += categories[name]
    print(f"{'total':12s} {total:8d}")
    if total:
        print("ANTENNA STRICT FAILED")
        sys.exit(1)
    print("ANTENNA STRICT PASSED")


if __name__ == "__main__":
    main()
