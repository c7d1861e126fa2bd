include = "signoff/vpmc.limits.toml"
design = "eco/design.json"

[files]
synth = "build/vpmc/synth/vpmc.v"
def = "build/vpmc/final/vpmc.def"
gds = "build/vpmc/final/vpmc.gds"

# The top is laid out from the patched RTL against the shipped partition, and
# keeps release 1.1's ports, pin shapes, pin order and outline, so that the
# chip takes it in the same place
[frozen]
start = "flow/pins_release_1_1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top is pin-compatible with release 1.1's top"

# Targets of release 1.1 at the top, beyond the specification's limits
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Port bits that the design leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word-aligned, so the APB byte address is not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register holds 16 bits or fewer, and the upper half of a write is ignored"

[[allow]]
what = "unread_input"
names = ["tri_data[56]", "tri_data[57]", "tri_data[58]", "tri_data[59]", "tri_data[60]", "tri_data[61]", "tri_data[62]", "tri_data[63]"]
reason = "the upper byte of the triangle word is reserved"

# Asynchronous inputs and the APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["pwr_off_req"]
to = ["u_power_request_sync.stage1"]
reason = "the power controller's request is an asynchronous pin"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "the core reset is asserted and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
reason = "the APB reset is asserted and released through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge between the APB bridge on pclk and the registers on clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.address", "u_apb_bridge.write", "u_apb_bridge.write_data"]
reason = "the bridge holds the access steady while its request is high, and the registers take it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.error"]
reason = "the registers hold the answer while their acknowledge is high, and the bridge takes it only after the synchronized acknowledge"

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap after the floorplan gives every flop its scan enable and the inferred clock gates their test enable, and the top's four chains are stitched between the scan ports after global placement"

# Power of the 16-way multicast phase of the workload run, with the SRAMs at
# their estimates, fed from each rail's bumps at 50 um pitch: four points along
# each strap of the rail under a 16 um pad (the flow's final stage lists them).
# The register files' estimates stand in the partition's configuration, since
# the top takes each partition's power from the partition's own run.
[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"
macro_mw.fakeram_256x64 = 2.0
sources.VDDP = [
    ["M9", 71.225, 12.690], ["M9", 71.225, 16.690], ["M9", 71.225, 20.690], ["M9", 71.225, 24.690], ["M9", 74.025, 12.690], ["M9", 74.025, 16.690], ["M9", 74.025, 20.690], ["M9", 74.025, 24.690], ["M9", 76.825, 12.690], ["M9", 76.825, 16.690], ["M9", 76.825, 20.690], ["M9", 76.825, 24.690], ["M9", 79.625, 12.690], ["M9", 79.625, 16.690], ["M9", 79.625, 20.690], ["M9", 79.625, 24.690], ["M9", 82.425, 12.690], ["M9", 82.425, 16.690], ["M9", 82.425, 20.690], ["M9", 82.425, 24.690], ["M9", 85.225, 12.690], ["M9", 85.225, 16.690], ["M9", 85.225, 20.690], ["M9", 85.225, 24.690],
    ["M9", 221.225, 12.690], ["M9", 221.225, 16.690], ["M9", 221.225, 20.690], ["M9", 221.225, 24.690], ["M9", 224.025, 12.690], ["M9", 224.025, 16.690], ["M9", 224.025, 20.690], ["M9", 224.025, 24.690], ["M9", 226.825, 12.690], ["M9", 226.825, 16.690], ["M9", 226.825, 20.690], ["M9", 226.825, 24.690], ["M9", 229.625, 12.690], ["M9", 229.625, 16.690], ["M9", 229.625, 20.690], ["M9", 229.625, 24.690], ["M9", 232.425, 12.690], ["M9", 232.425, 16.690], ["M9", 232.425, 20.690], ["M9", 232.425, 24.690], ["M9", 235.225, 12.690], ["M9", 235.225, 16.690], ["M9", 235.225, 20.690], ["M9", 235.225, 24.690],
    ["M9", 21.225, 62.690], ["M9", 21.225, 66.690], ["M9", 21.225, 70.690], ["M9", 21.225, 74.690], ["M9", 24.025, 62.690], ["M9", 24.025, 66.690], ["M9", 24.025, 70.690], ["M9", 24.025, 74.690], ["M9", 26.825, 62.690], ["M9", 26.825, 66.690], ["M9", 26.825, 70.690], ["M9", 26.825, 74.690], ["M9", 29.625, 62.690], ["M9", 29.625, 66.690], ["M9", 29.625, 70.690], ["M9", 29.625, 74.690], ["M9", 32.425, 62.690], ["M9", 32.425, 66.690], ["M9", 32.425, 70.690], ["M9", 32.425, 74.690], ["M9", 35.225, 62.690], ["M9", 35.225, 66.690], ["M9", 35.225, 70.690], ["M9", 35.225, 74.690],
    ["M9", 271.225, 62.690], ["M9", 271.225, 66.690], ["M9", 271.225, 70.690], ["M9", 271.225, 74.690], ["M9", 274.025, 62.690], ["M9", 274.025, 66.690], ["M9", 274.025, 70.690], ["M9", 274.025, 74.690], ["M9", 276.825, 62.690], ["M9", 276.825, 66.690], ["M9", 276.825, 70.690], ["M9", 276.825, 74.690], ["M9", 279.625, 62.690], ["M9", 279.625, 66.690], ["M9", 279.625, 70.690], ["M9", 279.625, 74.690], ["M9", 282.425, 62.690], ["M9", 282.425, 66.690], ["M9", 282.425, 70.690], ["M9", 282.425, 74.690], ["M9", 285.225, 62.690], ["M9", 285.225, 66.690], ["M9", 285.225, 70.690], ["M9", 285.225, 74.690],
    ["M9", 21.225, 112.690], ["M9", 21.225, 116.690], ["M9", 21.225, 120.690], ["M9", 21.225, 124.690], ["M9", 24.025, 112.690], ["M9", 24.025, 116.690], ["M9", 24.025, 120.690], ["M9", 24.025, 124.690], ["M9", 26.825, 112.690], ["M9", 26.825, 116.690], ["M9", 26.825, 120.690], ["M9", 26.825, 124.690], ["M9", 29.625, 112.690], ["M9", 29.625, 116.690], ["M9", 29.625, 120.690], ["M9", 29.625, 124.690], ["M9", 32.425, 112.690], ["M9", 32.425, 116.690], ["M9", 32.425, 120.690], ["M9", 32.425, 124.690], ["M9", 35.225, 112.690], ["M9", 35.225, 116.690], ["M9", 35.225, 120.690], ["M9", 35.225, 124.690],
    ["M9", 271.225, 112.690], ["M9", 271.225, 116.690], ["M9", 271.225, 120.690], ["M9", 271.225, 124.690], ["M9", 274.025, 112.690], ["M9", 274.025, 116.690], ["M9", 274.025, 120.690], ["M9", 274.025, 124.690], ["M9", 276.825, 112.690], ["M9", 276.825, 116.690], ["M9", 276.825, 120.690], ["M9", 276.825, 124.690], ["M9", 279.625, 112.690], ["M9", 279.625, 116.690], ["M9", 279.625, 120.690], ["M9", 279.625, 124.690], ["M9", 282.425, 112.690], ["M9", 282.425, 116.690], ["M9", 282.425, 120.690], ["M9", 282.425, 124.690], ["M9", 285.225, 112.690], ["M9", 285.225, 116.690], ["M9", 285.225, 120.690], ["M9", 285.225, 124.690],
    ["M9", 71.225, 162.690], ["M9", 71.225, 166.690], ["M9", 71.225, 170.690], ["M9", 71.225, 174.690], ["M9", 74.025, 162.690], ["M9", 74.025, 166.690], ["M9", 74.025, 170.690], ["M9", 74.025, 174.690], ["M9", 76.825, 162.690], ["M9", 76.825, 166.690], ["M9", 76.825, 170.690], ["M9", 76.825, 174.690], ["M9", 79.625, 162.690], ["M9", 79.625, 166.690], ["M9", 79.625, 170.690], ["M9", 79.625, 174.690], ["M9", 82.425, 162.690], ["M9", 82.425, 166.690], ["M9", 82.425, 170.690], ["M9", 82.425, 174.690], ["M9", 85.225, 162.690], ["M9", 85.225, 166.690], ["M9", 85.225, 170.690], ["M9", 85.225, 174.690],
    ["M9", 221.225, 162.690], ["M9", 221.225, 166.690], ["M9", 221.225, 170.690], ["M9", 221.225, 174.690], ["M9", 224.025, 162.690], ["M9", 224.025, 166.690], ["M9", 224.025, 170.690], ["M9", 224.025, 174.690], ["M9", 226.825, 162.690], ["M9", 226.825, 166.690], ["M9", 226.825, 170.690], ["M9", 226.825, 174.690], ["M9", 229.625, 162.690], ["M9", 229.625, 166.690], ["M9", 229.625, 170.690], ["M9", 229.625, 174.690], ["M9", 232.425, 162.690], ["M9", 232.425, 166.690], ["M9", 232.425, 170.690], ["M9", 232.425, 174.690], ["M9", 235.225, 162.690], ["M9", 235.225, 166.690], ["M9", 235.225, 170.690], ["M9", 235.225, 174.690],
]
sources.VSS = [
    ["M9", 21.225, 12.690], ["M9", 21.225, 16.690], ["M9", 21.225, 20.690], ["M9", 21.225, 24.690], ["M9", 24.025, 12.690], ["M9", 24.025, 16.690], ["M9", 24.025, 20.690], ["M9", 24.025, 24.690], ["M9", 26.825, 12.690], ["M9", 26.825, 16.690], ["M9", 26.825, 20.690], ["M9", 26.825, 24.690], ["M9", 29.625, 12.690], ["M9", 29.625, 16.690], ["M9", 29.625, 20.690], ["M9", 29.625, 24.690], ["M9", 32.425, 12.690], ["M9", 32.425, 16.690], ["M9", 32.425, 20.690], ["M9", 32.425, 24.690], ["M9", 35.225, 12.690], ["M9", 35.225, 16.690], ["M9", 35.225, 20.690], ["M9", 35.225, 24.690],
    ["M9", 271.225, 12.690], ["M9", 271.225, 16.690], ["M9", 271.225, 20.690], ["M9", 271.225, 24.690], ["M9", 274.025, 12.690], ["M9", 274.025, 16.690], ["M9", 274.025, 20.690], ["M9", 274.025, 24.690], ["M9", 276.825, 12.690], ["M9", 276.825, 16.690], ["M9", 276.825, 20.690], ["M9", 276.825, 24.690], ["M9", 279.625, 12.690], ["M9", 279.625, 16.690], ["M9", 279.625, 20.690], ["M9", 279.625, 24.690], ["M9", 282.425, 12.690], ["M9", 282.425, 16.690], ["M9", 282.425, 20.690], ["M9", 282.425, 24.690], ["M9", 285.225, 12.690], ["M9", 285.225, 16.690], ["M9", 285.225, 20.690], ["M9", 285.225, 24.690],
    ["M9", 71.225, 62.690], ["M9", 71.225, 66.690], ["M9", 71.225, 70.690], ["M9", 71.225, 74.690], ["M9", 74.025, 62.690], ["M9", 74.025, 66.690], ["M9", 74.025, 70.690], ["M9", 74.025, 74.690], ["M9", 76.825, 62.690], ["M9", 76.825, 66.690], ["M9", 76.825, 70.690], ["M9", 76.825, 74.690], ["M9", 79.625, 62.690], ["M9", 79.625, 66.690], ["M9", 79.625, 70.690], ["M9", 79.625, 74.690], ["M9", 82.425, 62.690], ["M9", 82.425, 66.690], ["M9", 82.425, 70.690], ["M9", 82.425, 74.690], ["M9", 85.225, 62.690], ["M9", 85.225, 66.690], ["M9", 85.225, 70.690], ["M9", 85.225, 74.690],
    ["M9", 121.225, 62.690], ["M9", 121.225, 66.690], ["M9", 121.225, 70.690], ["M9", 121.225, 74.690], ["M9", 124.025, 62.690], ["M9", 124.025, 66.690], ["M9", 124.025, 70.690], ["M9", 124.025, 74.690], ["M9", 126.825, 62.690], ["M9", 126.825, 66.690], ["M9", 126.825, 70.690], ["M9", 126.825, 74.690], ["M9", 129.625, 62.690], ["M9", 129.625, 66.690], ["M9", 129.625, 70.690], ["M9", 129.625, 74.690], ["M9", 132.425, 62.690], ["M9", 132.425, 66.690], ["M9", 132.425, 70.690], ["M9", 132.425, 74.690], ["M9", 135.225, 62.690], ["M9", 135.225, 66.690], ["M9", 135.225, 70.690], ["M9", 135.225, 74.690],
    ["M9", 171.225, 62.690], ["M9", 171.225, 66.690], ["M9", 171.225, 70.690], ["M9", 171.225, 74.690], ["M9", 174.025, 62.690], ["M9", 174.025, 66.690], ["M9", 174.025, 70.690], ["M9", 174.025, 74.690], ["M9", 176.825, 62.690], ["M9", 176.825, 66.690], ["M9", 176.825, 70.690], ["M9", 176.825, 74.690], ["M9", 179.625, 62.690], ["M9", 179.625, 66.690], ["M9", 179.625, 70.690], ["M9", 179.625, 74.690], ["M9", 182.425, 62.690], ["M9", 182.425, 66.690], ["M9", 182.425, 70.690], ["M9", 182.425, 74.690], ["M9", 185.225, 62.690], ["M9", 185.225, 66.690], ["M9", 185.225, 70.690], ["M9", 185.225, 74.690],
    ["M9", 221.225, 62.690], ["M9", 221.225, 66.690], ["M9", 221.225, 70.690], ["M9", 221.225, 74.690], ["M9", 224.025, 62.690], ["M9", 224.025, 66.690], ["M9", 224.025, 70.690], ["M9", 224.025, 74.690], ["M9", 226.825, 62.690], ["M9", 226.825, 66.690], ["M9", 226.825, 70.690], ["M9", 226.825, 74.690], ["M9", 229.625, 62.690], ["M9", 229.625, 66.690], ["M9", 229.625, 70.690], ["M9", 229.625, 74.690], ["M9", 232.425, 62.690], ["M9", 232.425, 66.690], ["M9", 232.425, 70.690], ["M9", 232.425, 74.690], ["M9", 235.225, 62.690], ["M9", 235.225, 66.690], ["M9", 235.225, 70.690], ["M9", 235.225, 74.690],
    ["M9", 71.225, 112.690], ["M9", 71.225, 116.690], ["M9", 71.225, 120.690], ["M9", 71.225, 124.690], ["M9", 74.025, 112.690], ["M9", 74.025, 116.690], ["M9", 74.025, 120.690], ["M9", 74.025, 124.690], ["M9", 76.825, 112.690], ["M9", 76.825, 116.690], ["M9", 76.825, 120.690], ["M9", 76.825, 124.690], ["M9", 79.625, 112.690], ["M9", 79.625, 116.690], ["M9", 79.625, 120.690], ["M9", 79.625, 124.690], ["M9", 82.425, 112.690], ["M9", 82.425, 116.690], ["M9", 82.425, 120.690], ["M9", 82.425, 124.690], ["M9", 85.225, 112.690], ["M9", 85.225, 116.690], ["M9", 85.225, 120.690], ["M9", 85.225, 124.690],
    ["M9", 121.225, 112.690], ["M9", 121.225, 116.690], ["M9", 121.225, 120.690], ["M9", 121.225, 124.690], ["M9", 124.025, 112.690], ["M9", 124.025, 116.690], ["M9", 124.025, 120.690], ["M9", 124.025, 124.690], ["M9", 126.825, 112.690], ["M9", 126.825, 116.690], ["M9", 126.825, 120.690], ["M9", 126.825, 124.690], ["M9", 129.625, 112.690], ["M9", 129.625, 116.690], ["M9", 129.625, 120.690], ["M9", 129.625, 124.690], ["M9", 132.425, 112.690], ["M9", 132.425, 116.690], ["M9", 132.425, 120.690], ["M9", 132.425, 124.690], ["M9", 135.225, 112.690], ["M9", 135.225, 116.690], ["M9", 135.225, 120.690], ["M9", 135.225, 124.690],
    ["M9", 171.225, 112.690], ["M9", 171.225, 116.690], ["M9", 171.225, 120.690], ["M9", 171.225, 124.690], ["M9", 174.025, 112.690], ["M9", 174.025, 116.690], ["M9", 174.025, 120.690], ["M9", 174.025, 124.690], ["M9", 176.825, 112.690], ["M9", 176.825, 116.690], ["M9", 176.825, 120.690], ["M9", 176.825, 124.690], ["M9", 179.625, 112.690], ["M9", 179.625, 116.690], ["M9", 179.625, 120.690], ["M9", 179.625, 124.690], ["M9", 182.425, 112.690], ["M9", 182.425, 116.690], ["M9", 182.425, 120.690], ["M9", 182.425, 124.690], ["M9", 185.225, 112.690], ["M9", 185.225, 116.690], ["M9", 185.225, 120.690], ["M9", 185.225, 124.690],
    ["M9", 221.225, 112.690], ["M9", 221.225, 116.690], ["M9", 221.225, 120.690], ["M9", 221.225, 124.690], ["M9", 224.025, 112.690], ["M9", 224.025, 116.690], ["M9", 224.025, 120.690], ["M9", 224.025, 124.690], ["M9", 226.825, 112.690], ["M9", 226.825, 116.690], ["M9", 226.825, 120.690], ["M9", 226.825, 124.690], ["M9", 229.625, 112.690], ["M9", 229.625, 116.690], ["M9", 229.625, 120.690], ["M9", 229.625, 124.690], ["M9", 232.425, 112.690], ["M9", 232.425, 116.690], ["M9", 232.425, 120.690], ["M9", 232.425, 124.690], ["M9", 235.225, 112.690], ["M9", 235.225, 116.690], ["M9", 235.225, 120.690], ["M9", 235.225, 124.690],
    ["M9", 21.225, 162.690], ["M9", 21.225, 166.690], ["M9", 21.225, 170.690], ["M9", 21.225, 174.690], ["M9", 24.025, 162.690], ["M9", 24.025, 166.690], ["M9", 24.025, 170.690], ["M9", 24.025, 174.690], ["M9", 26.825, 162.690], ["M9", 26.825, 166.690], ["M9", 26.825, 170.690], ["M9", 26.825, 174.690], ["M9", 29.625, 162.690], ["M9", 29.625, 166.690], ["M9", 29.625, 170.690], ["M9", 29.625, 174.690], ["M9", 32.425, 162.690], ["M9", 32.425, 166.690], ["M9", 32.425, 170.690], ["M9", 32.425, 174.690], ["M9", 35.225, 162.690], ["M9", 35.225, 166.690], ["M9", 35.225, 170.690], ["M9", 35.225, 174.690],
    ["M9", 271.225, 162.690], ["M9", 271.225, 166.690], ["M9", 271.225, 170.690], ["M9", 271.225, 174.690], ["M9", 274.025, 162.690], ["M9", 274.025, 166.690], ["M9", 274.025, 170.690], ["M9", 274.025, 174.690], ["M9", 276.825, 162.690], ["M9", 276.825, 166.690], ["M9", 276.825, 170.690], ["M9", 276.825, 174.690], ["M9", 279.625, 162.690], ["M9", 279.625, 166.690], ["M9", 279.625, 170.690], ["M9", 279.625, 174.690], ["M9", 282.425, 162.690], ["M9", 282.425, 166.690], ["M9", 282.425, 170.690], ["M9", 282.425, 174.690], ["M9", 285.225, 162.690], ["M9", 285.225, 166.690], ["M9", 285.225, 170.690], ["M9", 285.225, 174.690],
]
sources.VDD = [
    ["M9", 121.225, 12.690], ["M9", 121.225, 16.690], ["M9", 121.225, 20.690], ["M9", 121.225, 24.690], ["M9", 124.025, 12.690], ["M9", 124.025, 16.690], ["M9", 124.025, 20.690], ["M9", 124.025, 24.690], ["M9", 126.825, 12.690], ["M9", 126.825, 16.690], ["M9", 126.825, 20.690], ["M9", 126.825, 24.690], ["M9", 129.625, 12.690], ["M9", 129.625, 16.690], ["M9", 129.625, 20.690], ["M9", 129.625, 24.690], ["M9", 132.425, 12.690], ["M9", 132.425, 16.690], ["M9", 132.425, 20.690], ["M9", 132.425, 24.690], ["M9", 135.225, 12.690], ["M9", 135.225, 16.690], ["M9", 135.225, 20.690], ["M9", 135.225, 24.690],
    ["M9", 171.225, 12.690], ["M9", 171.225, 16.690], ["M9", 171.225, 20.690], ["M9", 171.225, 24.690], ["M9", 174.025, 12.690], ["M9", 174.025, 16.690], ["M9", 174.025, 20.690], ["M9", 174.025, 24.690], ["M9", 176.825, 12.690], ["M9", 176.825, 16.690], ["M9", 176.825, 20.690], ["M9", 176.825, 24.690], ["M9", 179.625, 12.690], ["M9", 179.625, 16.690], ["M9", 179.625, 20.690], ["M9", 179.625, 24.690], ["M9", 182.425, 12.690], ["M9", 182.425, 16.690], ["M9", 182.425, 20.690], ["M9", 182.425, 24.690], ["M9", 185.225, 12.690], ["M9", 185.225, 16.690], ["M9", 185.225, 20.690], ["M9", 185.225, 24.690],
    ["M9", 121.225, 162.690], ["M9", 121.225, 166.690], ["M9", 121.225, 170.690], ["M9", 121.225, 174.690], ["M9", 124.025, 162.690], ["M9", 124.025, 166.690], ["M9", 124.025, 170.690], ["M9", 124.025, 174.690], ["M9", 126.825, 162.690], ["M9", 126.825, 166.690], ["M9", 126.825, 170.690], ["M9", 126.825, 174.690], ["M9", 129.625, 162.690], ["M9", 129.625, 166.690], ["M9", 129.625, 170.690], ["M9", 129.625, 174.690], ["M9", 132.425, 162.690], ["M9", 132.425, 166.690], ["M9", 132.425, 170.690], ["M9", 132.425, 174.690], ["M9", 135.225, 162.690], ["M9", 135.225, 166.690], ["M9", 135.225, 170.690], ["M9", 135.225, 174.690],
    ["M9", 171.225, 162.690], ["M9", 171.225, 166.690], ["M9", 171.225, 170.690], ["M9", 171.225, 174.690], ["M9", 174.025, 162.690], ["M9", 174.025, 166.690], ["M9", 174.025, 170.690], ["M9", 174.025, 174.690], ["M9", 176.825, 162.690], ["M9", 176.825, 166.690], ["M9", 176.825, 170.690], ["M9", 176.825, 174.690], ["M9", 179.625, 162.690], ["M9", 179.625, 166.690], ["M9", 179.625, 170.690], ["M9", 179.625, 174.690], ["M9", 182.425, 162.690], ["M9", 182.425, 166.690], ["M9", 182.425, 170.690], ["M9", 182.425, 174.690], ["M9", 185.225, 162.690], ["M9", 185.225, 166.690], ["M9", 185.225, 170.690], ["M9", 185.225, 174.690],
]

[[mode]]
name = "func"
sdc = ["constraints/vpmc/func.sdc"]

[[mode]]
name = "poff"
sdc = ["constraints/vpmc/poff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpmc/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "vpmc_part"
lef = "build/vpmc_part_si/views/vpmc_part.lef"
gds = "build/vpmc_part_si/final/vpmc_part.gds"
lib = { slow = "build/vpmc_part_si/views/vpmc_part_slow.lib", typical = "build/vpmc_part_si/views/vpmc_part_typical.lib", fast = "build/vpmc_part_si/views/vpmc_part_fast.lib" }
report = "build/signoff/vpmc_part_si/report.json"

# Scan ports outside shift, held to half a core cycle so that no path through them goes untimed
[[timing.port]]
name = "scan_*"
modes = ["func", "poff"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Power handshake, timed to clk with half a cycle for the power controller's synchronizer
[[timing.port]]
name = "pwr_off_ack"
modes = ["func", "poff"]
output_ns = [0.0, 0.5]

# Faults special to this design, each planted in a copy of the project; the
# copy's patched RTL is made again from the damaged RTL before the bench
[[fault]]
patch = "tests/faults/remap_write_mask.patch"
build = "make eco-rtl"
fails = "bench"

[[fault]]
name = "clamp_bypass"
patch = "tests/faults/clamp_bypass.patch"
command = "make tb-power"
says = "POWER FAIL"

[[fault]]
patch = "tests/faults/remap_mask_other_viewport.patch"
build = "make eco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/valid_close_keeps_corner.patch"
build = "make eco-rtl"
fails = "bench"
