# Release 1.4 settings: the CLEAR fix and ID 3 from 1.3 spares, metal and vias only

# the fix, as edits of the 1.3 database (doc/specification.rst, "Metal-only ECO of release 1.4")
set eco4_fix_file flow/eco4/fix.tsv
# the spares that the query claims, committed; the stage stops if its query differs
set eco4_claimed_file flow/eco4/claimed.tsv
# the nets whose pins change, committed: the plan's count of nets to route
set eco4_nets_file flow/eco4/nets.tsv
# spare kinds and masters of the 1.3 modules
set eco4_module_file flow/eco3/module.tsv

# The fix's nets are routed on M2 and M3, with pin access on M1 and the vias V1 and V2 between
# them, as 1.3's tie nets were. Every other layer keeps 1.3's shapes, except where a rerouted
# net's old wire leaves it (the plan lists those layers).
set eco4_route_layers {M2 M3}
set eco4_wire_layers {M1 V1 M2 V2 M3}

set eco4_vts {L SL R}
set eco4_rvt_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef

# the router's iterations in the scratch session, as in 1.3
set eco4_route_iterations 5
