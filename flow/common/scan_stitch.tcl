# Scan chain stitching, after global placement

source $::env(CWL_FLOW)/common/scan.tcl
cwl_scan_stitch

# Put the repeaters of global placement and the stitched chains on the supplies
global_connect
