source flow/settings.tcl

# Release 1.1's outline, fixed
set fixed_outline {2648.16 2392.74 1059.36 1077.30}
