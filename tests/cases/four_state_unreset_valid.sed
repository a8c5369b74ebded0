# A report queue whose valid bit has no reset, so rpt_valid stays unknown from power-up
/q0_valid <= 1'b0;/d
