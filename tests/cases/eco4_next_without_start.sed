# the crossing sets a taken flip against the subfield control's toggle, even in the cycle of a start
s/assign clear_next = !rst \&\& (activate ? cfg\[2\] : clear_toggle_q);/assign clear_next = !rst \&\& clear_toggle_q;/
