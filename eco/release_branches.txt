# Branches of release 1.1's patch, taken where sorted names give another: gate of the ECO netlist, branch.
# The patch takes every branch by sorted name.
