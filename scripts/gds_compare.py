#!/usr/bin/env python3
"""Tell whether two GDS files hold the same layout, whatever their write dates.

Usage: gds_compare.py A.gds B.gds. Exits 0 and prints 'identical' when KLayout's layout
comparison finds no difference in cells, instances, shapes and texts, and exits 1 with
'different' otherwise.
"""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first = db.Layout()
    first.read(sys.argv[1])
    second = db.Layout()
    second.read(sys.argv[2])
    if db.LayoutDiff().compare(first, second, db.LayoutDiff.Silent):
        print("identical")
        return 0
    print("different")
    return 1


if __name__ == "__main__":
    sys.exit(main())
