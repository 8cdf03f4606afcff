# The placement without pins only orders the scan chains and places the pins. At the main placement's density of
# 0.55 it diverged on this block (GPL-0305), so it runs at 0.60, where it converged.
set ::env(PLACE_DENSITY_LB_ADDON) 0.20
