# Branches that run r19's patch took where sorted names give another: gate of the ECO netlist, branch
_065791_ net10892
_065802_ net6587
_065810_ net13580
_066080_ net4836
