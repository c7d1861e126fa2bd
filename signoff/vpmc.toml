include = "signoff/vpmc.limits.toml"
design = "design.json"

[files]
synth = "build/vpmc/synth/vpmc.v"
def = "build/vpmc/final/vpmc.def"
gds = "build/vpmc/final/vpmc.gds"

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
