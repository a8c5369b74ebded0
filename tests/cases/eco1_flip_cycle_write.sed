# a CNTCLR write in the cycle of a flip asks for a second flip
s/cntclr_request_q <= (cntclr_write \&\& !cntclr_waiting_q \&\& !cntclr_flip) ||/cntclr_request_q <= (cntclr_write \&\& !cntclr_waiting_q) ||/
