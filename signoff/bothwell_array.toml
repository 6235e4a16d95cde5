# bothwell_array sign-off: the implementation's part
include = "signoff/bothwell_array.limits.toml"
design = "designs/bothwell_array.json"

[files]
synth = "build/flow/bothwell_array/bothwell_array.v"

# The hardened stripe, and the SRAMs inside it
[[macro]]
name = "bothwell_md"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bothwell_array_clocks_func.sdc", "constraints/bothwell_array_func_case.sdc",
       "constraints/bothwell_array_electrical.sdc", "constraints/bothwell_array_ports_func.sdc",
       "constraints/bothwell_array_resets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bothwell_array_clocks_shift.sdc", "constraints/bothwell_array_electrical.sdc",
       "constraints/bothwell_array_ports_shift.sdc", "constraints/bothwell_array_resets.sdc"]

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
