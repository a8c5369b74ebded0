# An AHB reset leaves the status acknowledge high, so the next snapshot comes a whole handshake later
0,/sts_ack_q <= 1'b0;/s//sts_ack_q <= 1'b1;/
