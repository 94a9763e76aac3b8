include = "signoff/whinchat_fbd_w3.limits.toml"
design = "design_w3.json"
patience = 3

[vars]
build = "build/w3"

# the derivative is signed off on the result of one round of the ECO script on its routed database,
# which changes no function, so equivalence compares it with the synthesized netlist
[files]
synth = "$build/flow/synth.v"
odb = "$build/eco/final.odb"
gds = "$build/eco/final.gds"

[[extra_bench]]
top = "whinchat_fbd_gating_tb"
files = ["tb/whinchat_fbd_tb.sv", "tb/whinchat_fbd_gating_tb.sv"]
plusargs = ["+test=workload +vectors=tests/cases/w3", "+test=forward +vectors=tests/cases/w3", "+test=overflow +vectors=tests/cases/w3", "+test=classify +vectors=tests/cases/w3", "+test=seeds +vectors=tests/cases/w3", "+test=drain +vectors=tests/cases/w3", "+test=regs +vectors=tests/cases/w3", "+test=rst_clk +vectors=tests/cases/w3", "+test=rst_cfg +vectors=tests/cases/w3", "+test=rst_both +vectors=tests/cases/w3", "+test=mix +vectors=tests/cases/w3", "+test=drift +vectors=tests/cases/w3"]

[[mode]]
name = "func"
sdc = ["constraints/whinchat_fbd_w3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whinchat_fbd_w3_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.xreq"]
reason = "register port request into a two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.addr_hold", "u_cfg_port.we_hold", "u_cfg_port.wdata_hold"]
reason = "hold registers load only when a request is accepted and are stable before the synchronized request selects them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "register port acknowledge into a two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
reason = "the read holding register is stable before the synchronized acknowledge loads cfg_rdata"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[63]"]
reason = "the upper bit of the event type, 0 for both record and drain events; types 2 and 3 are reserved"
