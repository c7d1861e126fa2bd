include = "signoff/vpmc_part_1100mhz.limits.toml"
design = "designs/vpmc_part_1100mhz.json"

[files]
synth = "build/1100mhz/vpmc_part/synth/vpmc_part.v"
def = "build/1100mhz/vpmc_part/final/vpmc_part.def"
gds = "build/1100mhz/vpmc_part/final/vpmc_part.gds"

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap after the floorplan gives every flop its scan enable and the inferred clock gates their test enable, and the chains are stitched between the scan ports after global placement"

# Power of the 16-way multicast phase of the workload run at 909 ps, with the
# register files at their estimates for 1.0 GHz scaled by 1.1 with the clock
[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"
macro_mw.fakeregfile_128x64 = 2.75
macro_mw.fakeregfile_64x64 = 1.98

[[mode]]
name = "func"
sdc = ["constraints/vpmc_part_1100mhz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpmc_part_1100mhz/shift.sdc"]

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

# Partition ports, with the grade's budget of 509 ps outside the boundary,
# which keeps the 400 ps inside of the 1.0 GHz grade
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.509]
output_ns = [0.0, 0.509]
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
