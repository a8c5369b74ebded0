# The typical corner, for the run record's comparison with 1.1's power at TT only:
# signoff run signoff/tumen_btp_eco2.toml -D power=tt --only power (make eco2-power-tt).
[power]
corner = "TT"
