include = ["signoff/lesath_nlec_d512.limits.toml", "signoff/implementation.toml"]
design = "design_d512.json"

# The derivative with a 512-symbol delay buffer (make DELAY=512): rtl/ with
# the define NLEC_DELAY_512, synthesized at the 1.0 GHz grade's clock and
# laid out anew in a 2:1 outline of its own. Its layout netlist is
# build/d512/synth_base; there is no patch and no [frozen] table.
[files]
synth = "build/d512/synth_base/lesath_nlec.v"
def = "build/d512/layout/final/lesath_nlec.def"
gds = "build/d512/layout/final/lesath_nlec.gds"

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
# figures rest on their abstract views: the 1.0 GHz grade's goals
[[goal]]
figure = "power_mw"
max = 55.0

[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 16.5

# The bench again with the CLIP priority check bound into the mailbox, in
# its two mailbox runs, so that coverage and mutants see the check; the
# bench proper may not reach inside the design
[[extra_bench]]
top = "lesath_nlec_tb"
files = ["model/nlec_model.sv", "tb/lesath_nlec_tb.sv", "tb/nlec_mailbox_clip_check.sv"]
plusargs = ["+test=mailbox", "+test=mailbox +seed=2"]
defines = { NLEC_DELAY_512 = "1" }
