# Own checks on the final layout and netlists: Gray buses, clock trees, SLVT share, scan shift
# and four-state simulations
