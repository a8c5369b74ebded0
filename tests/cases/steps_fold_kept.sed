# An AHB reset keeps the FOLD bits that are set, so the master copy ends as a mix of the old value and 3
s/fold_shift_q <= 3'd3;/fold_shift_q <= fold_shift_q | 3'd3;/
