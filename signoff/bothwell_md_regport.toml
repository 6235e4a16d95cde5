# bothwell_md with the register port's completion from registered values: the
# ECO on release 1.2's block
include = "signoff/bothwell_md.limits.toml"
name = "bothwell_md_regport"

# The patched copy of the RTL, benches and model (make regport-source), its
# synthesis with the frozen settings, and the ECO's database
design = "build/regport/source/design.json"

[files]
synth = "build/flow/results/asap7/bothwell_md/regport/1_2_yosys.v"
odb = "build/flow/results/asap7/bothwell_md/regport/6_final.odb"
gds = "build/flow/results/asap7/bothwell_md/regport/6_final.gds"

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
start = "build/flow/results/asap7/bothwell_md/decisions/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # placement: the inverter on core_live, whose output the new flop drives,
    # and the two tie cells of md_regs' request synchronizer
    # (build/regport/eco_cells.txt)
    "u_regport._074_", "u_regs.u_req_sync._6__91", "u_regs.u_req_sync._7__92",
    # clock_tree: the new flop on the register port's rclk leaf
    "u_regport.core_seen*",
]
reason = "the register port ECO: core_seen takes the place of the inverter on core_live, and the core reset the place of the request synchronizer's tie cells"

# The ECO's own targets: no start cell moves; one flop is added and the
# inverter and two tie cells go; the six nets whose pins change (core_live,
# the inverter's output, the rclk leaf, the scan net, the scan_en net and the
# copy of core_rst_n), with room for the nets that the router moves
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 60
