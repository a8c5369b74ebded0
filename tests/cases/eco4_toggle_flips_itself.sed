# a CLEAR write flips the toggle from itself again (the 1.3 rule)
s/clear_toggle_q <= ~cfg_hold\[2\];/clear_toggle_q <= ~clear_toggle_q;/
