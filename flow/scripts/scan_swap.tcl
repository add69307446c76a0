# IHP's scan_replace crashes once the power grid exists, so the swap runs here.
swap_scan_flops
