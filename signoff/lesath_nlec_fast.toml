include = ["signoff/lesath_nlec_fast.limits.toml", "signoff/implementation.toml"]
design = "design_fast.json"

# The fast grade: core clock 0.9 ns (1.11 GHz), built by make GRADE=fast in
# a build folder of its own, from the same RTL, constraint files and flow
[files]
synth = "build/fast/synth/lesath_nlec.v"
def = "build/fast/layout/patched/lesath_nlec.def"
gds = "build/fast/layout/patched/lesath_nlec.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { lesath_core_period = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { lesath_core_period = "900" }

# Power on the bench's workload run
[power]
workload = "test=workload,period_ns=0.9"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Power on the workload at TT, and its part outside the macros: 1.2's energy
# per symbol at 1.0 GHz (52.31 and 16.68 mW) scaled to 0.9 ns, plus 5% for
# the leakage of faster cells
[[goal]]
figure = "power_mw"
max = 61.0

[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 19.5

# Release 1.4 is a metal-only patch of the base's routed layout: every cell
# stays as it is, and only connections, wires and vias change.
[frozen]
start = "build/fast/layout/final/lesath_nlec.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
