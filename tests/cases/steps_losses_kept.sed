# ALIGN_LOSSES survives a core reset
/align_losses <= 16'd0;/d
