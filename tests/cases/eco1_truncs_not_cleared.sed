# CNTCLR leaves REPORT_TRUNCS counting on
s/report_truncs <= {15'd0, trunc_event};/report_truncs <= report_truncs + {15'd0, trunc_event};/
