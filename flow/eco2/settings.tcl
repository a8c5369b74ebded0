# Release 1.2 settings: the threshold swap on the 1.1 database (ps)

# Setup floor at SS: the worst slack of release 1.0 (sign-off, r13 and r16: 29.689 ps), which
# 1.1 lost on the core reset paths only. No swap takes an endpoint below it; an endpoint that
# 1.1 left below it may not get worse, and the reset cone is raised towards it with faster
# cells. The bar of 1.2 itself is 1.1's worst slack (6.273 ps).
set eco2_floor 29.689

# Guard band above each bar, from what it must cover (doc/specification.rst, "Threshold swap",
# with the measurements of runs/r17_threshold_swap.rst):
# - the flow's timer against sign-off's on the same database: 0.001 ps at most, on all 22,567
#   endpoints of 1.1, func at SS (same OpenSTA, SDC, Liberty and extraction);
# - parasitics: no wire or via changes, so sign-off extracts the same network; 0 ps;
# - Liberty of the flavours: the swap session times the RVT, LVT and SLVT views that sign-off
#   reads, and only the ICG cells' leakage conditions differ there, which no timing arc reads;
# - the shared incremental timer: the swap session times thousands of swaps incrementally, and
#   the check sessions time the result again from a fresh start; their difference is measured
#   and must stay below this band.
set eco2_guard 1.0

# candidates are swapped in batches of this many, best leakage saved per ps first
set eco2_batch 4000

# the Liberty of the released flavours and of the swap
set eco2_vts {L SL R}
set eco2_rvt_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
