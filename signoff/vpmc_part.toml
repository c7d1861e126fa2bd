include = "signoff/vpmc_part.limits.toml"
design = "designs/vpmc_part.json"

[files]
synth = "build/vpmc_part/synth/vpmc_part.v"
def = "build/vpmc_part/final/vpmc_part.def"
gds = "build/vpmc_part/final/vpmc_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpmc_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpmc_part/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
