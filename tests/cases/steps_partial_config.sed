# The core takes only CTRL from the first transfer after a reset, so SIGNS, FOLD and TRACK keep their reset values
s/^\(\s*\)cfg_q\[19:3\] <= cfg_hold\[19:3\];/\1if (!resync) cfg_q[19:3] <= cfg_hold[19:3];/
