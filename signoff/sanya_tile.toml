include = "signoff/sanya_tile.limits.toml"
design = "designs/sanya_tile.json"

[files]
synth = "build/sanya_tile/1_synth.v"
odb = "build/sanya_tile/6_final.odb"
gds = "build/sanya_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sanya_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sanya_tile.shift.sdc"]

[power]
workload = "test=virus"
