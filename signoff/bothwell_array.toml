# bothwell_array sign-off: the implementation's part
include = ["signoff/bothwell_array.limits.toml", "signoff/bothwell_array.bumps.toml"]
# The RTL and bench of the hand-off block: the patched copy that make
# regport-source writes
design = "build/regport/source/designs/bothwell_array.json"

# The stripe's views from make views. The first array run used a development
# abstract of the placed stripe instead (see runs/). The folder also holds the
# stripe's mean clock arrival at each corner, which the port budgets count
# from (constraints/bothwell_array_arrival.sdc).
[vars]
array_results = "build/flow_array/results/asap7/bothwell_array/base"
array_netlist = "build/flow/bothwell_array/bothwell_array.v"
stripe_views = "build/views/bothwell_md"
block_lef = "build/views/bothwell_md/bothwell_md.lef"
block_gds = "build/views/bothwell_md/bothwell_md.gds"
lib_slow = "build/views/bothwell_md/bothwell_md_SS.lib"
lib_typical = "build/views/bothwell_md/bothwell_md_TT.lib"
lib_fast = "build/views/bothwell_md/bothwell_md_FF.lib"

[files]
synth = "$array_netlist"
odb = "$array_results/6_final.odb"
gds = "$array_results/6_final.gds"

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
       "constraints/bothwell_array_resets_shift.sdc"]
vars = { STRIPE_VIEWS = "$stripe_views" }

# The resets reach only the stripes' reset pins, through the trunk buffers.
# Inside each stripe they are released by its own md_reset_sync, which the
# stripe's own sign-off judges as a reset crossing; in scan shift the tester
# holds them inactive. The array's search stops at the stripes' pins, so the
# entry rests on that reason.
[[crossing]]
scheme = "other"
from = ["rst_n", "rrst_n"]
reason = "asynchronous reset pins that go through buffers to the stripes only, each released by the stripe's own reset synchronizers, which the stripe's crossings check judges"
