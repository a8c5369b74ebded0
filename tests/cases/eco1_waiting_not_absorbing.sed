# a CNTCLR write while the last flip waits for its transfer flips the toggle again
s/cntclr_request_q <= (cntclr_write \&\& !cntclr_waiting_q \&\& !cntclr_flip) ||/cntclr_request_q <= (cntclr_write \&\& !cntclr_flip) ||/
