include = "signoff/vpmc.limits.toml"
design = "design.json"

[files]
synth = "build/vpmc/synth/vpmc.v"
def = "build/vpmc/final/vpmc.def"
gds = "build/vpmc/final/vpmc.gds"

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
reason = "the core reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
reason = "the APB reset is asserted asynchronously and released through its synchronizer"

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
reason = "the scan swap after the floorplan gives every flop its scan enable and the inferred clock gates their test enable, and the top's two chains are stitched between the scan ports after global placement"

# Power of the 16-way multicast phase of the workload run, with the SRAMs at
# their estimates, fed from each rail's bumps at 50 um pitch: four points along
# each strap of the rail under a 16 um pad (the flow's final stage lists them).
# The register files' estimates stand in the partition's configuration, since
# the top takes each partition's power from the partition's own run.
[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"
macro_mw.fakeram_256x64 = 2.0
sources.VDD = [
    ["M9", 158.380, 12.690], ["M9", 158.380, 16.690], ["M9", 158.380, 20.690], ["M9", 158.380, 24.690], ["M9", 146.380, 12.690], ["M9", 146.380, 16.690], ["M9", 146.380, 20.690], ["M9", 146.380, 24.690],
    ["M9", 158.380, 62.690], ["M9", 158.380, 66.690], ["M9", 158.380, 70.690], ["M9", 158.380, 74.690], ["M9", 146.380, 62.690], ["M9", 146.380, 66.690], ["M9", 146.380, 70.690], ["M9", 146.380, 74.690],
    ["M9", 158.380, 112.690], ["M9", 158.380, 116.690], ["M9", 158.380, 120.690], ["M9", 158.380, 124.690], ["M9", 146.380, 112.690], ["M9", 146.380, 116.690], ["M9", 146.380, 120.690], ["M9", 146.380, 124.690],
    ["M9", 158.380, 162.690], ["M9", 158.380, 166.690], ["M9", 158.380, 170.690], ["M9", 158.380, 174.690], ["M9", 146.380, 162.690], ["M9", 146.380, 166.690], ["M9", 146.380, 170.690], ["M9", 146.380, 174.690],
]
sources.VDDP = [
    ["M9", 25.000, 12.690], ["M9", 25.000, 16.690], ["M9", 25.000, 20.690], ["M9", 25.000, 24.690], ["M9", 13.000, 12.690], ["M9", 13.000, 16.690], ["M9", 13.000, 20.690], ["M9", 13.000, 24.690],
    ["M9", 294.070, 12.690], ["M9", 294.070, 16.690], ["M9", 294.070, 20.690], ["M9", 294.070, 24.690], ["M9", 282.070, 12.690], ["M9", 282.070, 16.690], ["M9", 282.070, 20.690], ["M9", 282.070, 24.690],
    ["M9", 73.000, 12.690], ["M9", 73.000, 16.690], ["M9", 73.000, 20.690], ["M9", 73.000, 24.690], ["M9", 61.000, 12.690], ["M9", 61.000, 16.690], ["M9", 61.000, 20.690], ["M9", 61.000, 24.690],
    ["M9", 246.070, 12.690], ["M9", 246.070, 16.690], ["M9", 246.070, 20.690], ["M9", 246.070, 24.690], ["M9", 234.070, 12.690], ["M9", 234.070, 16.690], ["M9", 234.070, 20.690], ["M9", 234.070, 24.690],
    ["M9", 121.000, 12.690], ["M9", 121.000, 16.690], ["M9", 121.000, 20.690], ["M9", 121.000, 24.690], ["M9", 109.000, 12.690], ["M9", 109.000, 16.690], ["M9", 109.000, 20.690], ["M9", 109.000, 24.690],
    ["M9", 198.070, 12.690], ["M9", 198.070, 16.690], ["M9", 198.070, 20.690], ["M9", 198.070, 24.690], ["M9", 186.070, 12.690], ["M9", 186.070, 16.690], ["M9", 186.070, 20.690], ["M9", 186.070, 24.690],
    ["M9", 25.000, 62.690], ["M9", 25.000, 66.690], ["M9", 25.000, 70.690], ["M9", 25.000, 74.690], ["M9", 13.000, 62.690], ["M9", 13.000, 66.690], ["M9", 13.000, 70.690], ["M9", 13.000, 74.690],
    ["M9", 294.070, 62.690], ["M9", 294.070, 66.690], ["M9", 294.070, 70.690], ["M9", 294.070, 74.690], ["M9", 282.070, 62.690], ["M9", 282.070, 66.690], ["M9", 282.070, 70.690], ["M9", 282.070, 74.690],
    ["M9", 73.000, 62.690], ["M9", 73.000, 66.690], ["M9", 73.000, 70.690], ["M9", 73.000, 74.690], ["M9", 61.000, 62.690], ["M9", 61.000, 66.690], ["M9", 61.000, 70.690], ["M9", 61.000, 74.690],
    ["M9", 246.070, 62.690], ["M9", 246.070, 66.690], ["M9", 246.070, 70.690], ["M9", 246.070, 74.690], ["M9", 234.070, 62.690], ["M9", 234.070, 66.690], ["M9", 234.070, 70.690], ["M9", 234.070, 74.690],
    ["M9", 121.000, 62.690], ["M9", 121.000, 66.690], ["M9", 121.000, 70.690], ["M9", 121.000, 74.690], ["M9", 109.000, 62.690], ["M9", 109.000, 66.690], ["M9", 109.000, 70.690], ["M9", 109.000, 74.690],
    ["M9", 198.070, 62.690], ["M9", 198.070, 66.690], ["M9", 198.070, 70.690], ["M9", 198.070, 74.690], ["M9", 186.070, 62.690], ["M9", 186.070, 66.690], ["M9", 186.070, 70.690], ["M9", 186.070, 74.690],
    ["M9", 25.000, 112.690], ["M9", 25.000, 116.690], ["M9", 25.000, 120.690], ["M9", 25.000, 124.690], ["M9", 13.000, 112.690], ["M9", 13.000, 116.690], ["M9", 13.000, 120.690], ["M9", 13.000, 124.690],
    ["M9", 294.070, 112.690], ["M9", 294.070, 116.690], ["M9", 294.070, 120.690], ["M9", 294.070, 124.690], ["M9", 282.070, 112.690], ["M9", 282.070, 116.690], ["M9", 282.070, 120.690], ["M9", 282.070, 124.690],
    ["M9", 73.000, 112.690], ["M9", 73.000, 116.690], ["M9", 73.000, 120.690], ["M9", 73.000, 124.690], ["M9", 61.000, 112.690], ["M9", 61.000, 116.690], ["M9", 61.000, 120.690], ["M9", 61.000, 124.690],
    ["M9", 246.070, 112.690], ["M9", 246.070, 116.690], ["M9", 246.070, 120.690], ["M9", 246.070, 124.690], ["M9", 234.070, 112.690], ["M9", 234.070, 116.690], ["M9", 234.070, 120.690], ["M9", 234.070, 124.690],
    ["M9", 121.000, 112.690], ["M9", 121.000, 116.690], ["M9", 121.000, 120.690], ["M9", 121.000, 124.690], ["M9", 109.000, 112.690], ["M9", 109.000, 116.690], ["M9", 109.000, 120.690], ["M9", 109.000, 124.690],
    ["M9", 198.070, 112.690], ["M9", 198.070, 116.690], ["M9", 198.070, 120.690], ["M9", 198.070, 124.690], ["M9", 186.070, 112.690], ["M9", 186.070, 116.690], ["M9", 186.070, 120.690], ["M9", 186.070, 124.690],
    ["M9", 25.000, 162.690], ["M9", 25.000, 166.690], ["M9", 25.000, 170.690], ["M9", 13.000, 162.690], ["M9", 13.000, 166.690], ["M9", 13.000, 170.690],
    ["M9", 294.070, 162.690], ["M9", 294.070, 166.690], ["M9", 294.070, 170.690], ["M9", 282.070, 162.690], ["M9", 282.070, 166.690], ["M9", 282.070, 170.690],
    ["M9", 73.000, 162.690], ["M9", 73.000, 166.690], ["M9", 73.000, 170.690], ["M9", 61.000, 162.690], ["M9", 61.000, 166.690], ["M9", 61.000, 170.690],
    ["M9", 246.070, 162.690], ["M9", 246.070, 166.690], ["M9", 246.070, 170.690], ["M9", 234.070, 162.690], ["M9", 234.070, 166.690], ["M9", 234.070, 170.690],
    ["M9", 121.000, 162.690], ["M9", 121.000, 166.690], ["M9", 121.000, 170.690], ["M9", 109.000, 162.690], ["M9", 109.000, 166.690], ["M9", 109.000, 170.690],
    ["M9", 198.070, 162.690], ["M9", 198.070, 166.690], ["M9", 198.070, 170.690], ["M9", 186.070, 162.690], ["M9", 186.070, 166.690], ["M9", 186.070, 170.690],
]
sources.VSS = [
    ["M9", 28.200, 37.690], ["M9", 28.200, 41.690], ["M9", 28.200, 45.690], ["M9", 28.200, 49.690],
    ["M9", 76.200, 37.690], ["M9", 76.200, 41.690], ["M9", 76.200, 45.690], ["M9", 76.200, 49.690],
    ["M9", 124.200, 37.690], ["M9", 124.200, 41.690], ["M9", 124.200, 45.690], ["M9", 124.200, 49.690],
    ["M9", 177.270, 37.690], ["M9", 177.270, 41.690], ["M9", 177.270, 45.690], ["M9", 177.270, 49.690],
    ["M9", 225.270, 37.690], ["M9", 225.270, 41.690], ["M9", 225.270, 45.690], ["M9", 225.270, 49.690],
    ["M9", 285.270, 37.690], ["M9", 285.270, 41.690], ["M9", 285.270, 45.690], ["M9", 285.270, 49.690], ["M9", 273.270, 37.690], ["M9", 273.270, 41.690], ["M9", 273.270, 45.690], ["M9", 273.270, 49.690],
    ["M9", 28.200, 87.690], ["M9", 28.200, 91.690], ["M9", 28.200, 95.690], ["M9", 28.200, 99.690],
    ["M9", 76.200, 87.690], ["M9", 76.200, 91.690], ["M9", 76.200, 95.690], ["M9", 76.200, 99.690],
    ["M9", 124.200, 87.690], ["M9", 124.200, 91.690], ["M9", 124.200, 95.690], ["M9", 124.200, 99.690],
    ["M9", 177.270, 87.690], ["M9", 177.270, 91.690], ["M9", 177.270, 95.690], ["M9", 177.270, 99.690],
    ["M9", 225.270, 87.690], ["M9", 225.270, 91.690], ["M9", 225.270, 95.690], ["M9", 225.270, 99.690],
    ["M9", 285.270, 87.690], ["M9", 285.270, 91.690], ["M9", 285.270, 95.690], ["M9", 285.270, 99.690], ["M9", 273.270, 87.690], ["M9", 273.270, 91.690], ["M9", 273.270, 95.690], ["M9", 273.270, 99.690],
    ["M9", 28.200, 137.690], ["M9", 28.200, 141.690], ["M9", 28.200, 145.690], ["M9", 28.200, 149.690],
    ["M9", 76.200, 137.690], ["M9", 76.200, 141.690], ["M9", 76.200, 145.690], ["M9", 76.200, 149.690],
    ["M9", 124.200, 137.690], ["M9", 124.200, 141.690], ["M9", 124.200, 145.690], ["M9", 124.200, 149.690],
    ["M9", 177.270, 137.690], ["M9", 177.270, 141.690], ["M9", 177.270, 145.690], ["M9", 177.270, 149.690],
    ["M9", 225.270, 137.690], ["M9", 225.270, 141.690], ["M9", 225.270, 145.690], ["M9", 225.270, 149.690],
    ["M9", 285.270, 137.690], ["M9", 285.270, 141.690], ["M9", 285.270, 145.690], ["M9", 285.270, 149.690], ["M9", 273.270, 137.690], ["M9", 273.270, 141.690], ["M9", 273.270, 145.690], ["M9", 273.270, 149.690],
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
lef = "build/vpmc_part/views/vpmc_part.lef"
gds = "build/vpmc_part/final/vpmc_part.gds"
lib = { slow = "build/vpmc_part/views/vpmc_part_slow.lib", typical = "build/vpmc_part/views/vpmc_part_typical.lib", fast = "build/vpmc_part/views/vpmc_part_fast.lib" }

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

# Faults special to this design, each planted in a copy of the project
[[fault]]
patch = "tests/faults/remap_write_mask.patch"
fails = "bench"

[[fault]]
name = "clamp_bypass"
patch = "tests/faults/clamp_bypass.patch"
command = "make tb-power"
says = "POWER FAIL"

[[fault]]
patch = "tests/faults/remap_mask_other_viewport.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/valid_close_keeps_corner.patch"
fails = "bench"
