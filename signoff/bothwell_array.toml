# bothwell_array sign-off: the implementation's part
include = ["signoff/bothwell_array.limits.toml", "signoff/bothwell_array.bumps.toml"]
design = "designs/bothwell_array.json"

# The stripe's views from make views. The first array run used a development
# abstract of the placed stripe instead (see runs/). The folder also holds the
# stripe's mean clock arrival at each corner, which the port budgets count
# from (constraints/bothwell_array_arrival.sdc).
[vars]
stripe_views = "build/views/bothwell_md"
block_lef = "build/views/bothwell_md/bothwell_md.lef"
block_gds = "build/views/bothwell_md/bothwell_md.gds"
lib_slow = "build/views/bothwell_md/bothwell_md_SS.lib"
lib_typical = "build/views/bothwell_md/bothwell_md_TT.lib"
lib_fast = "build/views/bothwell_md/bothwell_md_FF.lib"

[files]
synth = "build/flow/bothwell_array/bothwell_array.v"
odb = "build/flow_array/results/asap7/bothwell_array/base/6_final.odb"
gds = "build/flow_array/results/asap7/bothwell_array/base/6_final.gds"

# The hardened stripe, and the SRAMs inside it
[[macro]]
name = "bothwell_md"
lef = "$block_lef"
gds = "$block_gds"
lib = { slow = "$lib_slow", typical = "$lib_typical", fast = "$lib_fast" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bothwell_array_clocks_func.sdc", "constraints/bothwell_array_func_case.sdc",
       "constraints/bothwell_array_electrical.sdc", "constraints/bothwell_array_arrival.sdc",
       "constraints/bothwell_array_ports_func.sdc", "constraints/bothwell_array_resets.sdc"]
vars = { STRIPE_VIEWS = "$stripe_views" }

[[mode]]
name = "shift"
sdc = ["constraints/bothwell_array_clocks_shift.sdc", "constraints/bothwell_array_electrical.sdc",
       "constraints/bothwell_array_arrival.sdc", "constraints/bothwell_array_ports_shift.sdc",
       "constraints/bothwell_array_resets.sdc"]
vars = { STRIPE_VIEWS = "$stripe_views" }

[[crossing]]
scheme = "other"
from = ["rst_n", "rrst_n"]
modes = ["shift"]
reason = "in scan shift each instance passes the reset pins to its flops for the tester"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released by each instance's own synchronizers"
