# Release 1.2 is judged at the slow corner (0.63 V, 100 C), where leakage is largest.
[power]
corner = "SS"
