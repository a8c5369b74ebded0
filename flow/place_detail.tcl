# Detailed placement
source flow/common.tcl
load_checkpoint 5_global_place.odb

# The legalizer crashes on a padded cell next to a region (checkPadding), so it runs unpadded.
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
save_checkpoint 6_detail_place.odb
