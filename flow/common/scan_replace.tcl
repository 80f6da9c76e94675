# SCAN FLOPS
# Flops are swapped for their scan twins here, before the grid exists, because
# scan_replace crashes once the grid has been built.
scan_replace
