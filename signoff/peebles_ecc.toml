include = "signoff/peebles_ecc.limits.toml"
design = "design.json"

[files]
synth = "build/peebles_ecc/synth.v"
odb = "build/peebles_ecc/final.odb"
gds = "build/peebles_ecc/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/peebles_ecc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peebles_ecc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement, so the RTL ties the scan outputs low and leaves the scan inputs unread"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the first flip-flop of its two-stage reset synchronizer; in scan shift test_mode bypasses the synchronizer, and that mode is not searched"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ctrl_req_reg", "u_ring.status_ack_reg", "u_ring.status_req_reg", "u_ring.ctrl_ack_reg"]
reason = "toggle request and acknowledge of the two enable and status handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ctrl_held*", "u_ring.status_held*"]
reason = "held words, copied only in the cycle after the synchronized request toggles, and stable from two synchronizer cycles before"
