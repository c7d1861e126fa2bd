include = "signoff/vpmc_part.limits.toml"
design = "designs/vpmc_part.json"

[files]
synth = "build/vpmc_part/synth/vpmc_part.v"
def = "build/vpmc_part/final/vpmc_part.def"
gds = "build/vpmc_part/final/vpmc_part.gds"

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap after the floorplan gives every flop its scan enable and the inferred clock gates their test enable, and the chains are stitched between the scan ports after global placement"

# Power of the 16-way multicast phase of the workload run, with the register
# files at their estimates
[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.8

[[mode]]
name = "func"
sdc = ["constraints/vpmc_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpmc_part/shift.sdc"]

# The top's SRAM, needed by the top-level bench that tests the partition in place
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Partition ports, with the plan's budget of 600 ps on each side of the boundary
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Partition ports in scan shift, with the tester's share of the 10 ns cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
