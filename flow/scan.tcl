# Scan flops in place of plain flops
# This runs before the power grid because scan_replace crashes on IHP once the
# grid is built. The chains are stitched after global placement.
scan_replace
