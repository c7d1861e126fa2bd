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
    ["M9", 12.200, 12.690], ["M9", 12.200, 16.690], ["M9", 12.200, 20.690], ["M9", 12.200, 24.690], ["M9", 6.600, 12.690], ["M9", 6.600, 16.690], ["M9", 6.600, 20.690], ["M9", 6.600, 24.690], ["M9", 1.000, 12.690], ["M9", 1.000, 16.690], ["M9", 1.000, 20.690], ["M9", 1.000, 24.690],
    ["M9", 297.270, 12.690], ["M9", 297.270, 16.690], ["M9", 297.270, 20.690], ["M9", 297.270, 24.690], ["M9", 291.670, 12.690], ["M9", 291.670, 16.690], ["M9", 291.670, 20.690], ["M9", 291.670, 24.690],
    ["M9", 62.600, 12.690], ["M9", 62.600, 16.690], ["M9", 62.600, 20.690], ["M9", 62.600, 24.690], ["M9", 57.000, 12.690], ["M9", 57.000, 16.690], ["M9", 57.000, 20.690], ["M9", 57.000, 24.690], ["M9", 51.400, 12.690], ["M9", 51.400, 16.690], ["M9", 51.400, 20.690], ["M9", 51.400, 24.690],
    ["M9", 252.470, 12.690], ["M9", 252.470, 16.690], ["M9", 252.470, 20.690], ["M9", 252.470, 24.690], ["M9", 246.870, 12.690], ["M9", 246.870, 16.690], ["M9", 246.870, 20.690], ["M9", 246.870, 24.690], ["M9", 241.270, 12.690], ["M9", 241.270, 16.690], ["M9", 241.270, 20.690], ["M9", 241.270, 24.690],
    ["M9", 113.000, 12.690], ["M9", 113.000, 16.690], ["M9", 113.000, 20.690], ["M9", 113.000, 24.690], ["M9", 107.400, 12.690], ["M9", 107.400, 16.690], ["M9", 107.400, 20.690], ["M9", 107.400, 24.690], ["M9", 101.800, 12.690], ["M9", 101.800, 16.690], ["M9", 101.800, 20.690], ["M9", 101.800, 24.690],
    ["M9", 202.070, 12.690], ["M9", 202.070, 16.690], ["M9", 202.070, 20.690], ["M9", 202.070, 24.690], ["M9", 196.470, 12.690], ["M9", 196.470, 16.690], ["M9", 196.470, 20.690], ["M9", 196.470, 24.690], ["M9", 190.870, 12.690], ["M9", 190.870, 16.690], ["M9", 190.870, 20.690], ["M9", 190.870, 24.690],
    ["M9", 12.200, 62.690], ["M9", 12.200, 66.690], ["M9", 12.200, 70.690], ["M9", 12.200, 74.690], ["M9", 6.600, 62.690], ["M9", 6.600, 66.690], ["M9", 6.600, 70.690], ["M9", 6.600, 74.690], ["M9", 1.000, 62.690], ["M9", 1.000, 66.690], ["M9", 1.000, 70.690], ["M9", 1.000, 74.690],
    ["M9", 297.270, 62.690], ["M9", 297.270, 66.690], ["M9", 297.270, 70.690], ["M9", 297.270, 74.690], ["M9", 291.670, 62.690], ["M9", 291.670, 66.690], ["M9", 291.670, 70.690], ["M9", 291.670, 74.690],
    ["M9", 62.600, 62.690], ["M9", 62.600, 66.690], ["M9", 62.600, 70.690], ["M9", 62.600, 74.690], ["M9", 57.000, 62.690], ["M9", 57.000, 66.690], ["M9", 57.000, 70.690], ["M9", 57.000, 74.690], ["M9", 51.400, 62.690], ["M9", 51.400, 66.690], ["M9", 51.400, 70.690], ["M9", 51.400, 74.690],
    ["M9", 252.470, 62.690], ["M9", 252.470, 66.690], ["M9", 252.470, 70.690], ["M9", 252.470, 74.690], ["M9", 246.870, 62.690], ["M9", 246.870, 66.690], ["M9", 246.870, 70.690], ["M9", 246.870, 74.690], ["M9", 241.270, 62.690], ["M9", 241.270, 66.690], ["M9", 241.270, 70.690], ["M9", 241.270, 74.690],
    ["M9", 113.000, 62.690], ["M9", 113.000, 66.690], ["M9", 113.000, 70.690], ["M9", 113.000, 74.690], ["M9", 107.400, 62.690], ["M9", 107.400, 66.690], ["M9", 107.400, 70.690], ["M9", 107.400, 74.690], ["M9", 101.800, 62.690], ["M9", 101.800, 66.690], ["M9", 101.800, 70.690], ["M9", 101.800, 74.690],
    ["M9", 202.070, 62.690], ["M9", 202.070, 66.690], ["M9", 202.070, 70.690], ["M9", 202.070, 74.690], ["M9", 196.470, 62.690], ["M9", 196.470, 66.690], ["M9", 196.470, 70.690], ["M9", 196.470, 74.690], ["M9", 190.870, 62.690], ["M9", 190.870, 66.690], ["M9", 190.870, 70.690], ["M9", 190.870, 74.690],
    ["M9", 12.200, 112.690], ["M9", 12.200, 116.690], ["M9", 12.200, 120.690], ["M9", 12.200, 124.690], ["M9", 6.600, 112.690], ["M9", 6.600, 116.690], ["M9", 6.600, 120.690], ["M9", 6.600, 124.690], ["M9", 1.000, 112.690], ["M9", 1.000, 116.690], ["M9", 1.000, 120.690], ["M9", 1.000, 124.690],
    ["M9", 297.270, 112.690], ["M9", 297.270, 116.690], ["M9", 297.270, 120.690], ["M9", 297.270, 124.690], ["M9", 291.670, 112.690], ["M9", 291.670, 116.690], ["M9", 291.670, 120.690], ["M9", 291.670, 124.690],
    ["M9", 62.600, 112.690], ["M9", 62.600, 116.690], ["M9", 62.600, 120.690], ["M9", 62.600, 124.690], ["M9", 57.000, 112.690], ["M9", 57.000, 116.690], ["M9", 57.000, 120.690], ["M9", 57.000, 124.690], ["M9", 51.400, 112.690], ["M9", 51.400, 116.690], ["M9", 51.400, 120.690], ["M9", 51.400, 124.690],
    ["M9", 252.470, 112.690], ["M9", 252.470, 116.690], ["M9", 252.470, 120.690], ["M9", 252.470, 124.690], ["M9", 246.870, 112.690], ["M9", 246.870, 116.690], ["M9", 246.870, 120.690], ["M9", 246.870, 124.690], ["M9", 241.270, 112.690], ["M9", 241.270, 116.690], ["M9", 241.270, 120.690], ["M9", 241.270, 124.690],
    ["M9", 113.000, 112.690], ["M9", 113.000, 116.690], ["M9", 113.000, 120.690], ["M9", 113.000, 124.690], ["M9", 107.400, 112.690], ["M9", 107.400, 116.690], ["M9", 107.400, 120.690], ["M9", 107.400, 124.690], ["M9", 101.800, 112.690], ["M9", 101.800, 116.690], ["M9", 101.800, 120.690], ["M9", 101.800, 124.690],
    ["M9", 202.070, 112.690], ["M9", 202.070, 116.690], ["M9", 202.070, 120.690], ["M9", 202.070, 124.690], ["M9", 196.470, 112.690], ["M9", 196.470, 116.690], ["M9", 196.470, 120.690], ["M9", 196.470, 124.690], ["M9", 190.870, 112.690], ["M9", 190.870, 116.690], ["M9", 190.870, 120.690], ["M9", 190.870, 124.690],
    ["M9", 12.200, 162.690], ["M9", 12.200, 166.690], ["M9", 12.200, 170.690], ["M9", 12.200, 174.690], ["M9", 6.600, 162.690], ["M9", 6.600, 166.690], ["M9", 6.600, 170.690], ["M9", 6.600, 174.690], ["M9", 1.000, 162.690], ["M9", 1.000, 166.690], ["M9", 1.000, 170.690], ["M9", 1.000, 174.690],
    ["M9", 297.270, 162.690], ["M9", 297.270, 166.690], ["M9", 297.270, 170.690], ["M9", 297.270, 174.690], ["M9", 291.670, 162.690], ["M9", 291.670, 166.690], ["M9", 291.670, 170.690], ["M9", 291.670, 174.690],
    ["M9", 62.600, 162.690], ["M9", 62.600, 166.690], ["M9", 62.600, 170.690], ["M9", 62.600, 174.690], ["M9", 57.000, 162.690], ["M9", 57.000, 166.690], ["M9", 57.000, 170.690], ["M9", 57.000, 174.690], ["M9", 51.400, 162.690], ["M9", 51.400, 166.690], ["M9", 51.400, 170.690], ["M9", 51.400, 174.690],
    ["M9", 252.470, 162.690], ["M9", 252.470, 166.690], ["M9", 252.470, 170.690], ["M9", 252.470, 174.690], ["M9", 246.870, 162.690], ["M9", 246.870, 166.690], ["M9", 246.870, 170.690], ["M9", 246.870, 174.690], ["M9", 241.270, 162.690], ["M9", 241.270, 166.690], ["M9", 241.270, 170.690], ["M9", 241.270, 174.690],
    ["M9", 113.000, 162.690], ["M9", 113.000, 166.690], ["M9", 113.000, 170.690], ["M9", 113.000, 174.690], ["M9", 107.400, 162.690], ["M9", 107.400, 166.690], ["M9", 107.400, 170.690], ["M9", 107.400, 174.690], ["M9", 101.800, 162.690], ["M9", 101.800, 166.690], ["M9", 101.800, 170.690], ["M9", 101.800, 174.690],
    ["M9", 202.070, 162.690], ["M9", 202.070, 166.690], ["M9", 202.070, 170.690], ["M9", 202.070, 174.690], ["M9", 196.470, 162.690], ["M9", 196.470, 166.690], ["M9", 196.470, 170.690], ["M9", 196.470, 174.690], ["M9", 190.870, 162.690], ["M9", 190.870, 166.690], ["M9", 190.870, 170.690], ["M9", 190.870, 174.690],
]
sources.VSS = [
    ["M9", 37.400, 12.690], ["M9", 37.400, 16.690], ["M9", 37.400, 20.690], ["M9", 37.400, 24.690], ["M9", 31.800, 12.690], ["M9", 31.800, 16.690], ["M9", 31.800, 20.690], ["M9", 31.800, 24.690], ["M9", 26.200, 12.690], ["M9", 26.200, 16.690], ["M9", 26.200, 20.690], ["M9", 26.200, 24.690],
    ["M9", 277.670, 12.690], ["M9", 277.670, 16.690], ["M9", 277.670, 20.690], ["M9", 277.670, 24.690], ["M9", 272.070, 12.690], ["M9", 272.070, 16.690], ["M9", 272.070, 20.690], ["M9", 272.070, 24.690], ["M9", 266.470, 12.690], ["M9", 266.470, 16.690], ["M9", 266.470, 20.690], ["M9", 266.470, 24.690],
    ["M9", 87.800, 12.690], ["M9", 87.800, 16.690], ["M9", 87.800, 20.690], ["M9", 87.800, 24.690], ["M9", 82.200, 12.690], ["M9", 82.200, 16.690], ["M9", 82.200, 20.690], ["M9", 82.200, 24.690], ["M9", 76.600, 12.690], ["M9", 76.600, 16.690], ["M9", 76.600, 20.690], ["M9", 76.600, 24.690],
    ["M9", 227.270, 12.690], ["M9", 227.270, 16.690], ["M9", 227.270, 20.690], ["M9", 227.270, 24.690], ["M9", 221.670, 12.690], ["M9", 221.670, 16.690], ["M9", 221.670, 20.690], ["M9", 221.670, 24.690], ["M9", 216.070, 12.690], ["M9", 216.070, 16.690], ["M9", 216.070, 20.690], ["M9", 216.070, 24.690],
    ["M9", 137.180, 12.690], ["M9", 137.180, 16.690], ["M9", 137.180, 20.690], ["M9", 137.180, 24.690], ["M9", 127.000, 12.690], ["M9", 127.000, 16.690], ["M9", 127.000, 20.690], ["M9", 127.000, 24.690],
    ["M9", 176.870, 12.690], ["M9", 176.870, 16.690], ["M9", 176.870, 20.690], ["M9", 176.870, 24.690], ["M9", 170.780, 12.690], ["M9", 170.780, 16.690], ["M9", 170.780, 20.690], ["M9", 170.780, 24.690], ["M9", 165.180, 12.690], ["M9", 165.180, 16.690], ["M9", 165.180, 20.690], ["M9", 165.180, 24.690],
    ["M9", 37.400, 62.690], ["M9", 37.400, 66.690], ["M9", 37.400, 70.690], ["M9", 37.400, 74.690], ["M9", 31.800, 62.690], ["M9", 31.800, 66.690], ["M9", 31.800, 70.690], ["M9", 31.800, 74.690], ["M9", 26.200, 62.690], ["M9", 26.200, 66.690], ["M9", 26.200, 70.690], ["M9", 26.200, 74.690],
    ["M9", 277.670, 62.690], ["M9", 277.670, 66.690], ["M9", 277.670, 70.690], ["M9", 277.670, 74.690], ["M9", 272.070, 62.690], ["M9", 272.070, 66.690], ["M9", 272.070, 70.690], ["M9", 272.070, 74.690], ["M9", 266.470, 62.690], ["M9", 266.470, 66.690], ["M9", 266.470, 70.690], ["M9", 266.470, 74.690],
    ["M9", 87.800, 62.690], ["M9", 87.800, 66.690], ["M9", 87.800, 70.690], ["M9", 87.800, 74.690], ["M9", 82.200, 62.690], ["M9", 82.200, 66.690], ["M9", 82.200, 70.690], ["M9", 82.200, 74.690], ["M9", 76.600, 62.690], ["M9", 76.600, 66.690], ["M9", 76.600, 70.690], ["M9", 76.600, 74.690],
    ["M9", 227.270, 62.690], ["M9", 227.270, 66.690], ["M9", 227.270, 70.690], ["M9", 227.270, 74.690], ["M9", 221.670, 62.690], ["M9", 221.670, 66.690], ["M9", 221.670, 70.690], ["M9", 221.670, 74.690], ["M9", 216.070, 62.690], ["M9", 216.070, 66.690], ["M9", 216.070, 70.690], ["M9", 216.070, 74.690],
    ["M9", 137.180, 62.690], ["M9", 137.180, 66.690], ["M9", 137.180, 70.690], ["M9", 137.180, 74.690], ["M9", 127.000, 62.690], ["M9", 127.000, 66.690], ["M9", 127.000, 70.690], ["M9", 127.000, 74.690],
    ["M9", 176.870, 62.690], ["M9", 176.870, 66.690], ["M9", 176.870, 70.690], ["M9", 176.870, 74.690], ["M9", 170.780, 62.690], ["M9", 170.780, 66.690], ["M9", 170.780, 70.690], ["M9", 170.780, 74.690], ["M9", 165.180, 62.690], ["M9", 165.180, 66.690], ["M9", 165.180, 70.690], ["M9", 165.180, 74.690],
    ["M9", 37.400, 112.690], ["M9", 37.400, 116.690], ["M9", 37.400, 120.690], ["M9", 37.400, 124.690], ["M9", 31.800, 112.690], ["M9", 31.800, 116.690], ["M9", 31.800, 120.690], ["M9", 31.800, 124.690], ["M9", 26.200, 112.690], ["M9", 26.200, 116.690], ["M9", 26.200, 120.690], ["M9", 26.200, 124.690],
    ["M9", 277.670, 112.690], ["M9", 277.670, 116.690], ["M9", 277.670, 120.690], ["M9", 277.670, 124.690], ["M9", 272.070, 112.690], ["M9", 272.070, 116.690], ["M9", 272.070, 120.690], ["M9", 272.070, 124.690], ["M9", 266.470, 112.690], ["M9", 266.470, 116.690], ["M9", 266.470, 120.690], ["M9", 266.470, 124.690],
    ["M9", 87.800, 112.690], ["M9", 87.800, 116.690], ["M9", 87.800, 120.690], ["M9", 87.800, 124.690], ["M9", 82.200, 112.690], ["M9", 82.200, 116.690], ["M9", 82.200, 120.690], ["M9", 82.200, 124.690], ["M9", 76.600, 112.690], ["M9", 76.600, 116.690], ["M9", 76.600, 120.690], ["M9", 76.600, 124.690],
    ["M9", 227.270, 112.690], ["M9", 227.270, 116.690], ["M9", 227.270, 120.690], ["M9", 227.270, 124.690], ["M9", 221.670, 112.690], ["M9", 221.670, 116.690], ["M9", 221.670, 120.690], ["M9", 221.670, 124.690], ["M9", 216.070, 112.690], ["M9", 216.070, 116.690], ["M9", 216.070, 120.690], ["M9", 216.070, 124.690],
    ["M9", 137.180, 112.690], ["M9", 137.180, 116.690], ["M9", 137.180, 120.690], ["M9", 137.180, 124.690], ["M9", 127.000, 112.690], ["M9", 127.000, 116.690], ["M9", 127.000, 120.690], ["M9", 127.000, 124.690],
    ["M9", 176.870, 112.690], ["M9", 176.870, 116.690], ["M9", 176.870, 120.690], ["M9", 176.870, 124.690], ["M9", 170.780, 112.690], ["M9", 170.780, 116.690], ["M9", 170.780, 120.690], ["M9", 170.780, 124.690], ["M9", 165.180, 112.690], ["M9", 165.180, 116.690], ["M9", 165.180, 120.690], ["M9", 165.180, 124.690],
    ["M9", 37.400, 162.690], ["M9", 37.400, 166.690], ["M9", 37.400, 170.690], ["M9", 37.400, 174.690], ["M9", 31.800, 162.690], ["M9", 31.800, 166.690], ["M9", 31.800, 170.690], ["M9", 31.800, 174.690], ["M9", 26.200, 162.690], ["M9", 26.200, 166.690], ["M9", 26.200, 170.690], ["M9", 26.200, 174.690],
    ["M9", 277.670, 162.690], ["M9", 277.670, 166.690], ["M9", 277.670, 170.690], ["M9", 277.670, 174.690], ["M9", 272.070, 162.690], ["M9", 272.070, 166.690], ["M9", 272.070, 170.690], ["M9", 272.070, 174.690], ["M9", 266.470, 162.690], ["M9", 266.470, 166.690], ["M9", 266.470, 170.690], ["M9", 266.470, 174.690],
    ["M9", 87.800, 162.690], ["M9", 87.800, 166.690], ["M9", 87.800, 170.690], ["M9", 87.800, 174.690], ["M9", 82.200, 162.690], ["M9", 82.200, 166.690], ["M9", 82.200, 170.690], ["M9", 82.200, 174.690], ["M9", 76.600, 162.690], ["M9", 76.600, 166.690], ["M9", 76.600, 170.690], ["M9", 76.600, 174.690],
    ["M9", 227.270, 162.690], ["M9", 227.270, 166.690], ["M9", 227.270, 170.690], ["M9", 227.270, 174.690], ["M9", 221.670, 162.690], ["M9", 221.670, 166.690], ["M9", 221.670, 170.690], ["M9", 221.670, 174.690], ["M9", 216.070, 162.690], ["M9", 216.070, 166.690], ["M9", 216.070, 170.690], ["M9", 216.070, 174.690],
    ["M9", 137.180, 162.690], ["M9", 137.180, 166.690], ["M9", 137.180, 170.690], ["M9", 137.180, 174.690], ["M9", 127.000, 162.690], ["M9", 127.000, 166.690], ["M9", 127.000, 170.690], ["M9", 127.000, 174.690],
    ["M9", 176.870, 162.690], ["M9", 176.870, 166.690], ["M9", 176.870, 170.690], ["M9", 176.870, 174.690], ["M9", 170.780, 162.690], ["M9", 170.780, 166.690], ["M9", 170.780, 170.690], ["M9", 170.780, 174.690], ["M9", 165.180, 162.690], ["M9", 165.180, 166.690], ["M9", 165.180, 170.690], ["M9", 165.180, 174.690],
]
sources.VDD = [
    ["M9", 156.780, 37.690], ["M9", 156.780, 41.690], ["M9", 156.780, 45.690], ["M9", 156.780, 49.690], ["M9", 151.180, 37.690], ["M9", 151.180, 41.690], ["M9", 151.180, 45.690], ["M9", 151.180, 49.690], ["M9", 145.580, 37.690], ["M9", 145.580, 41.690], ["M9", 145.580, 45.690], ["M9", 145.580, 49.690],
    ["M9", 156.780, 87.690], ["M9", 156.780, 91.690], ["M9", 156.780, 95.690], ["M9", 156.780, 99.690], ["M9", 151.180, 87.690], ["M9", 151.180, 91.690], ["M9", 151.180, 95.690], ["M9", 151.180, 99.690], ["M9", 145.580, 87.690], ["M9", 145.580, 91.690], ["M9", 145.580, 95.690], ["M9", 145.580, 99.690],
    ["M9", 156.780, 137.690], ["M9", 156.780, 141.690], ["M9", 156.780, 145.690], ["M9", 156.780, 149.690], ["M9", 151.180, 137.690], ["M9", 151.180, 141.690], ["M9", 151.180, 145.690], ["M9", 151.180, 149.690], ["M9", 145.580, 137.690], ["M9", 145.580, 141.690], ["M9", 145.580, 145.690], ["M9", 145.580, 149.690],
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
