include = "signoff/ewc_top.limits.toml"
design = "design.json"

[files]
synth = "build/ewc_top/synth.v"
def = "build/ewc_top/final.def"
gds = "build/ewc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ewc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ewc_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "ewc_port"
lef = "build/ewc_port/final/ewc_port.lef"
gds = "build/ewc_port/final.gds"
lib = { slow = "build/ewc_port/final/ewc_port_slow.lib", typical = "build/ewc_port/final/ewc_port_typical.lib", fast = "build/ewc_port/final/ewc_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every register but the synchronizers' first stages for its scan twin and stitches the chains after placement"

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins, synchronized on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["port_cfg_ack", "port_stat_ack", "port_stat_tx_reset"]
reason = "answers and reset status from each partition's transmit clock, synchronized beside the partition"

[[crossing]]
scheme = "qualified"
from = ["port_stat_data"]
reason = "counter snapshot held by the partition while stat_ack is high, captured behind a clock gate that the synchronized stat_ack opens"
