# Engine top level: sign-off configuration
include = "signoff/engine.limits.toml"
design = "designs/engine.json"

[files]
synth = "build/engine/synth/engine.v"
def = "build/engine/final/engine.def"
gds = "build/engine/final/engine.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Scan ports in the functional mode carry no data; they take the host ports' budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# The hardened lane, from its own build
[[macro]]
name = "lane"
lef = "build/lane/views/lane.lef"
gds = "build/lane/final/lane.gds"
lib = { slow = "build/lane/views/lane_slow.lib", typical = "build/lane/views/lane_typical.lib", fast = "build/lane/views/lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/engine.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/engine.sdc"]
vars = { MODE = "shift" }
