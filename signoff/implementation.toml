# Lesath-NLEC implementation settings shared by both speed grades: the
# macros' models, the budgets of the ports that the specification leaves
# open, the clock-domain crossings and the scan ports inserted in layout.
# Each grade's configuration includes this file beside its locked limits.

# Own behavioural models: the kit's have other pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

# Ports that the specification gives no budget: resets and scan take half a
# period of their own clock, and the clock ports have the west edge's driver.
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In scan shift the functional ports keep their functional budgets
[[timing.port]]
name = "fir_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ffe_*"
modes = ["shift"]
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clock-domain crossings of the mailbox
[[crossing]]
scheme = "synchroniser"
from = ["ready", "u_mailbox.ack", "u_ring.req"]
reason = "core ready, acknowledge and request of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.mb_addr", "u_ring.mb_wdata", "u_ring.mb_cmd"]
to = ["u_mailbox.addr", "u_mailbox.wdata", "u_mailbox.cmd_write"]
reason = "payload held by the ring side while the request is high; the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mailbox.result_rdata", "u_mailbox.result_error"]
to = ["u_ring.mb_rdata", "u_ring.error"]
reason = "result written before the acknowledge rises and unchanged until the next access; the ring side copies it on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
