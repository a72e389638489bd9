#!/usr/bin/env python3
# Register comparison and plan for ECO 2

import eco_compare

# Cells and nets that ECO 2 adds take their own prefix, so that none is taken for one of ECO 1's
eco_compare.PREFIX = "eco2_"

if __name__ == "__main__":
    eco_compare.main()
