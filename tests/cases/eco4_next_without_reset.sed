# clear_next is not held low during the core reset
s/assign clear_next = !rst \&\& (activate ? cfg\[2\] : clear_toggle_q);/assign clear_next = activate ? cfg[2] : clear_toggle_q;/
