#!/usr/bin/env python3
# Register comparison and plan for ECO 4

import eco_compare

# Cells and nets that ECO 4 adds take their own prefix, so that none is taken for one of an earlier ECO's
eco_compare.PREFIX = "eco4_"

if __name__ == "__main__":
    eco_compare.main()
