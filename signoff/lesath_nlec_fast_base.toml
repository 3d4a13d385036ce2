include = ["signoff/lesath_nlec_fast.limits.toml", "signoff/implementation.toml"]
design = "base/design_fast.json"

# The ECO base of the fast grade: release 1.3's RTL and testbench, laid
# out with the spare cells (make GRADE=fast STEP=base), core clock 0.9 ns
[files]
synth = "build/fast/synth_base/lesath_nlec.v"
def = "build/fast/layout/final/lesath_nlec.def"
gds = "build/fast/layout/final/lesath_nlec.gds"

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
