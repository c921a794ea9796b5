# Engine top level: sign-off configuration, on the patched copy of the sources that
# make eco-sources writes
include = "signoff/engine.limits.toml"
design = "$build/eco/src/designs/engine_eco.json"
patience = 2

[vars]
build = "build"

[files]
synth = "$build/engine/synth/engine.v"
def = "$build/engine/final/engine.def"
gds = "$build/engine/final/engine.gds"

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
lef = "$build/lane/views/lane.lef"
gds = "$build/lane/final/lane.gds"
lib = { slow = "$build/lane/views/lane_slow.lib", typical = "$build/lane/views/lane_typical.lib", fast = "$build/lane/views/lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/engine.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/engine.sdc"]
vars = { MODE = "shift" }

# Hand-off files committed in handoff/, from make handoff
[[rebuilt]]
committed = "handoff/engine.lef"
built = "$build/handoff/engine.lef"

[[rebuilt]]
committed = "handoff/engine_*.lib"
built = "$build/handoff/engine_*.lib"

[[rebuilt]]
committed = "handoff/engine_spares.txt"
built = "$build/handoff/engine_spares.txt"

[[rebuilt]]
committed = "handoff/engine_pins.txt"
built = "$build/handoff/engine_pins.txt"

[[rebuilt]]
committed = "handoff/budgets.txt"
built = "$build/handoff/budgets.txt"

# The output buffer's state takes only IDLE, FILLING and SENDING from reset on
[[coverage.exclude]]
module = "engine_output_buffer"
text = ["default: state <= IDLE;"]
reason = "the state register holds IDLE, FILLING or SENDING from reset on, so no input reaches the fourth code of its two bits"

# AHB inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word transfers are performed, so the byte offset is not decoded, and htrans[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY"

# Crossings between clk and hclk, and the core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n enters the core only through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_registers.acknowledge", "u_registers.core_ready"]
reason = "the handshake request, its acknowledge and the core-ready flag each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_write_data"]
reason = "address, write flag and data are held for the whole handshake, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
to = ["u_ahb_slave.ahb_hrdata"]
reason = "read data is held until the request falls, and the fabric side takes it only on the synchronized acknowledge"

# Scan chains, stitched after placement: the spine's own chains, and spine flops at the head
# of each lane chain
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement: the RTL ties the spine's scan outputs low and wires each lane's scan inputs to the scan ports, which the layout drives from spine flops at the head of each lane chain; with scan_en low no lane flop takes its scan input, so those pins carry nothing in the functional mode"

# Bumps of the parent die on the M9 mesh, 34.56 um apart both ways, the pitch that
# holds the drop over the memory rows (written by scripts/power_sources.tcl)
[power]
sources.VDD = [["M9", 4.800, 17.280], ["M9", 4.800, 51.840], ["M9", 4.800, 86.400], ["M9", 4.800, 120.960], ["M9", 4.800, 155.520], ["M9", 4.800, 190.080], ["M9", 4.800, 224.640], ["M9", 4.800, 259.200], ["M9", 4.800, 293.760], ["M9", 39.360, 17.280], ["M9", 39.360, 51.840], ["M9", 39.360, 86.400], ["M9", 39.360, 120.960], ["M9", 39.360, 155.520], ["M9", 39.360, 190.080], ["M9", 39.360, 224.640], ["M9", 39.360, 259.200], ["M9", 39.360, 293.760], ["M9", 73.920, 17.280], ["M9", 73.920, 51.840], ["M9", 73.920, 86.400], ["M9", 73.920, 120.960], ["M9", 73.920, 155.520], ["M9", 73.920, 190.080], ["M9", 73.920, 224.640], ["M9", 73.920, 259.200], ["M9", 73.920, 293.760], ["M9", 108.480, 17.280], ["M9", 108.480, 51.840], ["M9", 108.480, 86.400], ["M9", 108.480, 120.960], ["M9", 108.480, 155.520], ["M9", 108.480, 190.080], ["M9", 108.480, 224.640], ["M9", 108.480, 259.200], ["M9", 108.480, 293.760], ["M9", 143.040, 17.280], ["M9", 143.040, 51.840], ["M9", 143.040, 86.400], ["M9", 143.040, 120.960], ["M9", 143.040, 155.520], ["M9", 143.040, 190.080], ["M9", 143.040, 224.640], ["M9", 143.040, 259.200], ["M9", 143.040, 293.760], ["M9", 177.600, 17.280], ["M9", 177.600, 51.840], ["M9", 177.600, 86.400], ["M9", 177.600, 120.960], ["M9", 177.600, 155.520], ["M9", 177.600, 190.080], ["M9", 177.600, 224.640], ["M9", 177.600, 259.200], ["M9", 177.600, 293.760], ["M9", 212.160, 17.280], ["M9", 212.160, 51.840], ["M9", 212.160, 86.400], ["M9", 212.160, 120.960], ["M9", 212.160, 155.520], ["M9", 212.160, 190.080], ["M9", 212.160, 224.640], ["M9", 212.160, 259.200], ["M9", 212.160, 293.760], ["M9", 246.720, 17.280], ["M9", 246.720, 51.840], ["M9", 246.720, 86.400], ["M9", 246.720, 120.960], ["M9", 246.720, 155.520], ["M9", 246.720, 190.080], ["M9", 246.720, 224.640], ["M9", 246.720, 259.200], ["M9", 246.720, 293.760], ["M9", 281.280, 17.280], ["M9", 281.280, 51.840], ["M9", 281.280, 86.400], ["M9", 281.280, 120.960], ["M9", 281.280, 155.520], ["M9", 281.280, 190.080], ["M9", 281.280, 224.640], ["M9", 281.280, 259.200], ["M9", 281.280, 293.760], ["M9", 315.840, 17.280], ["M9", 315.840, 51.840], ["M9", 315.840, 86.400], ["M9", 315.840, 120.960], ["M9", 315.840, 155.520], ["M9", 315.840, 190.080], ["M9", 315.840, 224.640], ["M9", 315.840, 259.200], ["M9", 315.840, 293.760], ["M9", 350.400, 17.280], ["M9", 350.400, 51.840], ["M9", 350.400, 86.400], ["M9", 350.400, 120.960], ["M9", 350.400, 155.520], ["M9", 350.400, 190.080], ["M9", 350.400, 224.640], ["M9", 350.400, 259.200], ["M9", 350.400, 293.760]]
sources.VSS = [["M9", 2.000, 17.280], ["M9", 2.000, 51.840], ["M9", 2.000, 86.400], ["M9", 2.000, 120.960], ["M9", 2.000, 155.520], ["M9", 2.000, 190.080], ["M9", 2.000, 224.640], ["M9", 2.000, 259.200], ["M9", 2.000, 293.760], ["M9", 36.560, 17.280], ["M9", 36.560, 51.840], ["M9", 36.560, 86.400], ["M9", 36.560, 120.960], ["M9", 36.560, 155.520], ["M9", 36.560, 190.080], ["M9", 36.560, 224.640], ["M9", 36.560, 259.200], ["M9", 36.560, 293.760], ["M9", 71.120, 17.280], ["M9", 71.120, 51.840], ["M9", 71.120, 86.400], ["M9", 71.120, 120.960], ["M9", 71.120, 155.520], ["M9", 71.120, 190.080], ["M9", 71.120, 224.640], ["M9", 71.120, 259.200], ["M9", 71.120, 293.760], ["M9", 105.680, 17.280], ["M9", 105.680, 51.840], ["M9", 105.680, 86.400], ["M9", 105.680, 120.960], ["M9", 105.680, 155.520], ["M9", 105.680, 190.080], ["M9", 105.680, 224.640], ["M9", 105.680, 259.200], ["M9", 105.680, 293.760], ["M9", 140.240, 17.280], ["M9", 140.240, 51.840], ["M9", 140.240, 86.400], ["M9", 140.240, 120.960], ["M9", 140.240, 155.520], ["M9", 140.240, 190.080], ["M9", 140.240, 224.640], ["M9", 140.240, 259.200], ["M9", 140.240, 293.760], ["M9", 174.800, 17.280], ["M9", 174.800, 51.840], ["M9", 174.800, 86.400], ["M9", 174.800, 120.960], ["M9", 174.800, 155.520], ["M9", 174.800, 190.080], ["M9", 174.800, 224.640], ["M9", 174.800, 259.200], ["M9", 174.800, 293.760], ["M9", 209.360, 17.280], ["M9", 209.360, 51.840], ["M9", 209.360, 86.400], ["M9", 209.360, 120.960], ["M9", 209.360, 155.520], ["M9", 209.360, 190.080], ["M9", 209.360, 224.640], ["M9", 209.360, 259.200], ["M9", 209.360, 293.760], ["M9", 243.920, 17.280], ["M9", 243.920, 51.840], ["M9", 243.920, 86.400], ["M9", 243.920, 120.960], ["M9", 243.920, 155.520], ["M9", 243.920, 190.080], ["M9", 243.920, 224.640], ["M9", 243.920, 259.200], ["M9", 243.920, 293.760], ["M9", 278.480, 17.280], ["M9", 278.480, 51.840], ["M9", 278.480, 86.400], ["M9", 278.480, 120.960], ["M9", 278.480, 155.520], ["M9", 278.480, 190.080], ["M9", 278.480, 224.640], ["M9", 278.480, 259.200], ["M9", 278.480, 293.760], ["M9", 313.040, 17.280], ["M9", 313.040, 51.840], ["M9", 313.040, 86.400], ["M9", 313.040, 120.960], ["M9", 313.040, 155.520], ["M9", 313.040, 190.080], ["M9", 313.040, 224.640], ["M9", 313.040, 259.200], ["M9", 313.040, 293.760], ["M9", 347.600, 17.280], ["M9", 347.600, 51.840], ["M9", 347.600, 86.400], ["M9", 347.600, 120.960], ["M9", 347.600, 155.520], ["M9", 347.600, 190.080], ["M9", 347.600, 224.640], ["M9", 347.600, 259.200], ["M9", 347.600, 293.760]]
