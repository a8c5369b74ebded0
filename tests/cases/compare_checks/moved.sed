# bad input for scripts/compare_checks.py: core_clk skew at SS 2.5 ps up, lane1 write spread at FF 2.1 ps up
s/^\(core_clk *9698 *248.5 *318.2 *\)69.7/\172.2/
s/^\(lane1 write  lane_clk1  core_clk *222.5 *254.2 *313.3 *346.3 *\)33.0/\135.1/
