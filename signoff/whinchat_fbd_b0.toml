include = "signoff/whinchat_fbd.limits.toml"
design = "design.json"
patience = 3

# B0 is the A0 layout after the hold and transition ECO, so equivalence compares its final
# netlist with A0's final netlist, scan chains included
[files]
synth = "build/eco/a0_final.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

[[extra_bench]]
top = "whinchat_fbd_gating_tb"
files = ["tb/whinchat_fbd_tb.sv", "tb/whinchat_fbd_gating_tb.sv"]
plusargs = ["+test=workload", "+test=forward", "+test=overflow", "+test=classify", "+test=seeds", "+test=drain", "+test=regs", "+test=rst_clk", "+test=rst_cfg", "+test=rst_both", "+test=mix", "+test=drift"]

[[mode]]
name = "func"
sdc = ["constraints/whinchat_fbd_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whinchat_fbd_b0_shift.sdc"]

# revised aging guard band of the B0 stepping
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.040]
[[timing.clock]]
name = "cfg_clk"
uncertainty_ns = [0.010, 0.040]

[frozen]
start = "build/flow/final.odb"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline", "logic"]
reason = "the ECO may only add buffers, resize cells and move them by 2 um at most on the routed A0 layout"

[[goal]]
figure = "cells_added"
max = 592                       # 3% of A0's 19,744 instances
[[goal]]
figure = "eco_changed_cells"
value = "cells_resized + cells_moved"
max = 987                       # 5% of A0's 19,744 instances

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flip-flops and chains are in both the A0 netlist that B0 is compared with and the B0 netlist"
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
