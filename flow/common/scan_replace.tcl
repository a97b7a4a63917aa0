# Scan flop replacement, after the floorplan

source $::env(CWL_FLOW)/common/scan.tcl
cwl_scan_replace
