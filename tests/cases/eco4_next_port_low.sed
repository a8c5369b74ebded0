# the crossing's clear_next input is tied low
s/^    \.clear_next    (clear_next),$/    .clear_next    (1'b0),/
