#!/usr/bin/env python3
"""ECO 4 frozen table"""

import eco3_frozen

if __name__ == "__main__":
    eco3_frozen.ECO = 4
    eco3_frozen.main()
