# Release 1.3 settings: spare cells in the free sites of the 1.2 layout

# 100 modules of 12 spares and 6 ties (1.6912 um2 each) are 169.12 um2, 1.92% of 1.2's
# standard-cell area of 8,799.7 um2
set eco3_modules 100
set eco3_reach_um 20.0
set eco3_module_file flow/eco3/module.tsv
set eco3_tie {TIELOx1_ASAP7_75t_L L}

# tie nets only: every layer above M3 keeps 1.2's wires by rule
set eco3_tie_layers {M2 M3}

set eco3_vts {L SL R}
set eco3_rvt_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef

# the router's iterations in the scratch session: its count stopped falling after five in trials,
# and the later ones took 28 GB
set eco3_route_iterations 5
