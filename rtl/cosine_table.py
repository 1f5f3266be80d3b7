#!/usr/bin/env python3
# case items of cosine_magnitude in corr_lane.sv, rnd(127 cos(2 pi a / 256)) for a = 0 to 64

import math

for angle in range(65):
    value = math.floor(127 * math.cos(2 * math.pi * angle / 256) + 0.5)
    print(f"      7'd{angle}: cosine_magnitude = 7'd{value};")
