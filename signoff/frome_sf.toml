include = "signoff/frome_sf.limits.toml"
design = "design.json"

[files]
synth = "build/frome_sf/synth.v"
def = "build/frome_sf/6_final.def"
gds = "build/frome_sf/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.csr_req"]
reason = "CSR request from the ring station, two flip-flops in u_csr.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.csr_ack"]
reason = "CSR acknowledge back to the ring station, two flip-flops in u_ring_station.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.csr_write", "u_ring_station.csr_addr", "u_ring_station.csr_wdata"]
reason = "request fields, loaded before csr_req rises and held until the acknowledge is seen; u_csr reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.csr_rdata"]
reason = "read data, loaded before csr_ack rises and held while it is high; the station reads it only behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken only by its two-stage synchronizer (u_reset_sync, u_ring_reset_sync)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; scan_out is tied low and scan_in is unread in the RTL, and functional mode holds scan_en at 0"
