#!/usr/bin/env python3
# ECO 2 plan of the top

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_compare  # noqa: E402

# Name the copied cells and nets after this ECO, so that they stand apart from ECO 1's in the partition
eco_compare.PREFIX = "eco2_"

if __name__ == "__main__":
    eco_compare.main()
