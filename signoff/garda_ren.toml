include = "signoff/garda_ren.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/garda_ren/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/garda_ren_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/garda_ren_scan_shift.sdc"]

# crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin enters only two-flop synchronizers that assert at once and release on their own clock: core_rst_n one on core_clk, cfg_rst_n one on cfg_clk and one on core_clk for the core side of the register port"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset.first", "core_reset.second"]
modes = ["scan_shift"]
reason = "in scan shift as in func, core_rst_n enters only the clear pins of its two-flop synchronizer on core_clk, which stays out of the chains; the tester holds the pin high while it shifts"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["cfg_reset.first", "cfg_reset.second", "port_reset.first", "port_reset.second"]
modes = ["scan_shift"]
reason = "in scan shift as in func, cfg_rst_n enters only the clear pins of its two-flop synchronizers, one on cfg_clk and one on core_clk, which stay out of the chains; the tester holds the pin high while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["cfg.control*"]
reason = "each CTRL bit crosses to core_clk through its own two-flop synchronizer, and the core takes the modes at a group boundary, so bits that arrive a cycle apart are harmless"

[[crossing]]
scheme = "synchroniser"
from = ["cfg.request$*"]
reason = "request level of the four-phase register-port handshake, cfg_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["cfg.answer$*"]
reason = "answer level of the register-port handshake, core_clk to cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["cfg.request_write*", "cfg.request_address*"]
reason = "the request fields are written when a request starts and held until it is answered, and the core serves them only after the synchronized request level rises"

[[crossing]]
scheme = "qualified"
from = ["cfg.answer_data*"]
reason = "the answer data is written before the answer level rises and held until the next request, and the cfg_clk side captures it only after the synchronized answer level rises"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps plain flops for scan flops after the floorplan and stitches the chains after global placement, and scan_out is tied low in the RTL"

# register files

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# structure

[[allow]]
what = "unread_input"
names = ["cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "only CTRL takes write data, in bits 3 to 0, and a write to an error counter clears it whatever the data"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the widest register read through the port is a 16-bit error counter, so the upper half of the read data is always 0"
