# SCAN FLOPS
# Flops become scan flops before the grid is built, since scan_replace fails on IHP once the grid exists.
scan_replace
