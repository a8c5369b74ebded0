# a taken flip inverts the crossing's own toggle (the 1.3 rule)
s/cfg_q\[2\] <= ~clear_next;/cfg_q[2] <= ~cfg_q[2];/
