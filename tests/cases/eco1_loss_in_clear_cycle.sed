# ALIGN_LOSSES drops the loss of the clear cycle
s/align_losses <= {15'd0, loss_q};/align_losses <= 16'd0;/
