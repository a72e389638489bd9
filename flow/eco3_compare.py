#!/usr/bin/env python3
# Register comparison and plan for ECO 3

import eco_compare

# Cells and nets that ECO 3 adds take their own prefix, so that none is taken for one of an earlier ECO's
eco_compare.PREFIX = "eco3_"

if __name__ == "__main__":
    eco_compare.main()
