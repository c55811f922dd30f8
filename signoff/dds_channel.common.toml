# Macros, structure and scan of the partition, which both grades' configurations include.
# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition declares test_mode so that its test pins match the top's, and no channel logic needs it, because the top already bypasses the synchronizer that drives rst_n in test mode and every clock gate opens on scan_en"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into two chains after global placement"

