include = ["signoff/lesath_nlec.limits.toml", "signoff/implementation.toml"]
design = "base/design.json"

# The ECO base of the 1.0 GHz grade: release 1.3's RTL and testbench, laid
# out with the spare cells (make STEP=base)
[files]
synth = "build/synth_base/lesath_nlec.v"
def = "build/layout/final/lesath_nlec.def"
gds = "build/layout/final/lesath_nlec.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the bench's workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Power on the workload at TT, and its part outside the macros, whose own
# figures rest on their abstract views
[[goal]]
figure = "power_mw"
max = 55.0

[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 16.5
