# the core clears the counters on a resynchronizing transfer too
s/cnt_clear_q <= take \&\& !resync \&\& cfg_hold\[21\] != cntclr_last_q;/cnt_clear_q <= take \&\& cfg_hold[21] != cntclr_last_q;/
