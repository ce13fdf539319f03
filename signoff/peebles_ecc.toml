include = "signoff/peebles_ecc.limits.toml"
design = "design.json"

[files]
synth = "build/peebles_ecc/synth.v"
odb = "build/peebles_ecc/final.odb"
gds = "build/peebles_ecc/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/peebles_ecc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peebles_ecc_shift.sdc"]
