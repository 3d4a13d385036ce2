include = ["signoff/lesath_nlec.limits.toml", "signoff/implementation.toml"]
design = "design.json"

# The 1.0 GHz grade: core clock 1.0 ns
[files]
synth = "build/synth/lesath_nlec.v"
def = "build/layout/patched/lesath_nlec.def"
gds = "build/layout/patched/lesath_nlec.gds"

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

# Release 1.4 is a metal-only patch of the base's routed layout: every cell
# stays as it is, and only connections, wires and vias change.
[frozen]
start = "build/layout/final/lesath_nlec.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
