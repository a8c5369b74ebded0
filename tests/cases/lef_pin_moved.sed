# A hand-off LEF that check_lef must reject: lane_data0[0] pulled 100 um into the block.
/^  PIN lane_data0\[0\]$/,/^  END lane_data0\[0\]$/ s/RECT  0 /RECT  100 /
