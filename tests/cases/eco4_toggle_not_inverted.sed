# a CLEAR write sets the toggle to the one that last left, without inverting it
s/clear_toggle_q <= ~cfg_hold\[2\];/clear_toggle_q <= cfg_hold[2];/
