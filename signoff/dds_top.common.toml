# SHIFT BUDGETS
# The interface budgets hold in shift too, because the functional inputs still reach the scan flops' data pins.
[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ebus_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "smp_data*"
modes = ["shift"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "smp_sync"
modes = ["shift"]
input_ns = [0.0, 3.0]

# FABRIC RESET
# HRESETn is released by the fabric like any AHB input, so its recovery and removal get the AHB budget.
[[timing.port]]
name = "fab_rst_n"
input_ns = [0.0, 5.0]

# TEST PORTS
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave decides on htrans[1] alone, because it answers IDLE and BUSY alike and treats NONSEQ and SEQ alike"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the top's four chains are stitched after global placement, while the partitions bring their own"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.wr_gray", "u_ring.rd_gray", "u_ring.open_smp", "u_ring.open_fab", "u_lead.req", "u_lead.ack", "u_snapshot.req", "u_snapshot.ack"]
reason = "Gray-coded ring pointers and both sides' ring-open flags, each into a three-flop synchronizer, and the request and acknowledge toggles of the LEAD and snapshot handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lead.lead_held"]
to = ["u_lead.lead_smp"]
reason = "LEAD stays in the handshake's fabric copy from its request toggle until the acknowledgement returns, and the sample copy loads on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.snap_*"]
reason = "the snapshot stays in its registers from its request toggle until the acknowledgement, and the fabric mirrors load on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
modes = ["func"]
reason = "outside pin, released through a reset synchronizer on each clock"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_smp_seen_sync.*", "u_fab_seen_sync.*"]
modes = ["func"]
reason = "either reset empties the ring on both sides: a reset synchronizer on each clock catches it, and two more flops hand it to the running logic on an edge"

[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_ahb.*", "u_fab_flush_sync.*", "u_ebus_west.*", "u_ebus_east.*",
      "spare_c004_flop", "spare_c005_flop", "spare_c006_flop", "spare_c007_flop", "spare_c008_flop", "spare_c011_flop", "spare_c014_flop", "spare_c015_flop", "spare_c016_flop", "spare_c020_flop", "spare_c036_flop", "spare_c037_flop", "spare_c038_flop"]
modes = ["func"]
reason = "HRESETn, which the fabric releases synchronously to fab_clk, so the fabric domain uses it directly with recovery and removal timed from the pin: the slave, the fabric flush synchronizer, both electrode-bus slices and the spare flops placed among fabric registers"

[[crossing]]
scheme = "other"
from = ["smp_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test mode hands both resets to the tester past their synchronizers, and the tester holds them released while it shifts"

