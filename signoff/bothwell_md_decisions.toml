# bothwell_md with the DECISIONS register: the ECO on release 1.1's signed block
include = "signoff/bothwell_md.limits.toml"
name = "bothwell_md_decisions"

# The patched copy of the RTL, benches and model (make decisions-source), its
# synthesis with the frozen settings, and the ECO's database
design = "build/decisions/source/design.json"

[files]
synth = "build/flow/results/asap7/bothwell_md/decisions/1_2_yosys.v"
odb = "build/flow/results/asap7/bothwell_md/decisions/6_final.odb"
gds = "build/flow/results/asap7/bothwell_md/decisions/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bothwell_md_clocks_func.sdc", "constraints/bothwell_md_func_case.sdc",
       "constraints/bothwell_md_electrical.sdc", "constraints/bothwell_md_ports_func.sdc",
       "constraints/bothwell_md_resets_func.sdc", "constraints/bothwell_md_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bothwell_md_clocks_shift.sdc", "constraints/bothwell_md_electrical.sdc",
       "constraints/bothwell_md_ports_shift.sdc", "constraints/bothwell_md_resets_shift.sdc",
       "constraints/bothwell_md_crossings.sdc"]

# No register field lies above bit 15, so the port's upper write-data bits
# have no load
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every register field lies in bits 15 to 0 of the register map; bits 31 to 16 of a write are ignored"

# Resets: in shift the synchronizers pass the pins straight through, so that
# mode gets an entry of its own ahead of the functional one
[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through md_reset_sync in each domain"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport/req*"]
reason = "register request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/ack*"]
reason = "register acknowledge, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_regport/we*", "u_regport/addr*", "u_regport/wdata*"]
reason = "payload held stable from the request until the acknowledge, used behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs/rdata*"]
reason = "read data held while the acknowledge is high, loaded behind the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; inferred clock gates get scan_en on their test enable then"

# Release 1.1's signed database, which the ECO starts from. Fillers are not
# compared.
[frozen]
start = "build/flow/results/asap7/bothwell_md/eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # placement: the gates of the old read multiplexer of rdata[15:0] that
    # the ECO left without a load and removed (build/decisions/eco_cells.txt)
    "u_regs._326_", "u_regs._327_", "u_regs._328_", "u_regs._329_", "u_regs._330_", "u_regs._334_",
    "u_regs._335_", "u_regs._345_", "u_regs._349_", "u_regs._350_", "u_regs._354_", "u_regs._355_",
    "u_regs._356_", "u_regs._357_", "u_regs._358_", "u_regs._359_", "u_regs._360_", "u_regs._361_",
    "u_regs._362_", "u_regs._363_", "u_regs._364_", "u_regs._365_", "u_regs._370_", "u_regs._373_",
    "u_regs._376_", "u_regs._377_", "u_regs._378_", "u_regs._379_", "u_regs._380_", "u_regs._381_",
    "u_regs._384_", "u_regs._385_", "u_regs._387_", "u_regs._388_", "u_regs._407_",
    # clock_tree: the new clock gate, its leaf and the 16 flops below them,
    # on tap clock_tree_0_0_0_0_1_1_tap2
    "u_regs.u_decisions_gate_u_cell", "clock_leaf_decisions", "u_regs.decisions*",
]
reason = "the DECISIONS ECO: the old read multiplexer of rdata[15:0] is replaced by a copy of the patched synthesis's, and the counter's gate, leaf and flops join the clock tree as a stage cell on the nearest tap"

# The ECO's own targets, from the plan of the resynthesis
# (build/decisions/resynthesis.txt): no start cell moves; 144 gates, 17 flops
# and gates and one leaf are added, with at most one isolation buffer for
# each of the 56 frozen nets that the copies read; the estimate of 58 gates
# left without a load, with 10% allowance; the nets of the new and removed
# cells, the frozen nets that gain loads and the scan and tap nets, about
# 360, with room for the nets that the router moves
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 218

[[goal]]
figure = "cells_removed"
max = 64

[[goal]]
figure = "nets_rerouted"
max = 500
