# Outline of the bad outline case: a square core with a third of its area
# to spare, which breaks the aspect ratio and the starting utilization

export DIE_AREA = 0.000 0.000 2400.000 2400.000
export CORE_AREA = 9.200 8.160 2390.800 2391.840
