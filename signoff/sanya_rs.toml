include = "signoff/sanya_rs.limits.toml"
design = "designs/sanya_rs.json"

[files]
synth = "build/sanya_rs/1_synth.v"
odb = "build/sanya_rs/6_final.odb"
gds = "build/sanya_rs/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sanya_rs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sanya_rs.shift.sdc"]

[[macro]]
name = "sanya_tile"
lef = "build/sanya_tile/views/sanya_tile.lef"
gds = "build/sanya_tile/6_final.gds"
lib = { slow = "build/sanya_tile/views/sanya_tile_slow.lib", typical = "build/sanya_tile/views/sanya_tile_typical.lib", fast = "build/sanya_tile/views/sanya_tile_fast.lib" }

[power]
workload = "test=virus"
