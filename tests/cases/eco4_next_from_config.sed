# the crossing sets a taken flip against its own toggle cfg[2] in every cycle
s/assign clear_next = !rst \&\& (activate ? cfg\[2\] : clear_toggle_q);/assign clear_next = !rst \&\& cfg[2];/
