include = "signoff/marsica_hx.limits.toml"
design = "design.json"
# the flat die holds 120,000 instances: every tool of the sign-off gets four
# times its time-out
patience = 4

[files]
synth = "build/synth/marsica_hx.synth.v"
odb = "build/final/marsica_hx.odb"
gds = "build/final/marsica_hx.gds"

# The kit's extra DRC rules marked nothing in r17, and took six of the drc
# check's nine deck runs and about 1.5 h of its 2.7 h. A release of over
# 10,000 cells leaves them out as well; signoff prints on every run that
# they were not run.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/marsica_hx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marsica_hx_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/marsica_hx_bist.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func", "bist"]
reason = "outside pins, each taken into its own domain by a three-stage reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the resets high while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.req_q"]
reason = "the bridge's request level from hclk, taken into core_clk by u_sync_req"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.ack_q", "u_cdc_bridge.busy_q", "u_cdc_bridge.ready_q", "u_cdc_bridge.core_up_q", "u_cdc_bridge.cfg_needed_q"]
reason = "the core's acknowledge and state flags, taken into hclk by u_sync_core_flags"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.send_kind", "u_cdc_bridge.send_addr", "u_cdc_bridge.send_wdata"]
reason = "held on hclk while the request is high, and captured by the core only once u_sync_req shows it"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.c_rdata_q"]
reason = "held on core_clk while the acknowledge is high, and taken by the hclk side only once u_sync_core_flags shows it"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start", "bist_mode"]
reason = "outside pins, taken into core_clk by u_sync_pins in mbist_ctrl"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "set by the tester before the test starts and held for all of it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after synthesis; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "unread_input"
names = ["cand_data[0]", "cand_data[1]", "cand_data[2]", "cand_data[3]", "cand_data[4]", "cand_data[5]", "cand_data[6]", "cand_data[7]"]
reason = "the candidate's source id, which the block does not use (Marsica-HX interface, section Candidates)"

[[allow]]
what = "unread_input"
names = ["hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a field above bit 23 (Marsica-HX interface, section Register map), so these write-data bits are never stored"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave serves NONSEQ and SEQ transfers alike and answers IDLE and BUSY alike with a zero-wait OKAY, so only htrans[1] decides whether a transfer starts"

[[allow]]
what = "constant_output"
names = ["hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register has a field above bit 23 (Marsica-HX interface, section Register map), so these read-data bits are always 0"

[vars]
# the idle ratio runs -D workload=idle
workload = "virus"

# Feeds are the six taps per rail on TopMetal1, as flow/pdn.tcl writes them
# to build/floorplan/taps.txt. They move with the outline.
[power]
workload = "test=$workload"
sources.VDD = [
  ["TopMetal1", 347.52, 3775.34],
  ["TopMetal1", 1022.40, 3775.34],
  ["TopMetal1", 1697.28, 3775.34],
  ["TopMetal1", 347.52, 46.00],
  ["TopMetal1", 1022.40, 46.00],
  ["TopMetal1", 1697.28, 46.00],
]
sources.VSS = [
  ["TopMetal1", 347.52, 3745.34],
  ["TopMetal1", 1022.40, 3745.34],
  ["TopMetal1", 1697.28, 3745.34],
  ["TopMetal1", 347.52, 16.00],
  ["TopMetal1", 1022.40, 16.00],
  ["TopMetal1", 1697.28, 16.00],
]
