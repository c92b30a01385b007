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

# POWER
# Written by scripts/feed_points.py from the final DEF's M9 supply pins. The cluster's bumps
# feed the M9 straps, and each bump's pad is fed at points along the strap under it.
[power]
sources.VDD = [["M9", 36.56, 19.00], ["M9", 36.56, 21.00], ["M9", 36.56, 23.00], ["M9", 36.56, 25.00], ["M9", 36.56, 27.00], ["M9", 36.56, 29.00], ["M9", 36.56, 31.00], ["M9", 36.56, 33.00], ["M9", 36.56, 35.00], ["M9", 36.56, 69.00], ["M9", 36.56, 71.00], ["M9", 36.56, 73.00], ["M9", 36.56, 75.00], ["M9", 36.56, 77.00], ["M9", 36.56, 79.00], ["M9", 36.56, 81.00], ["M9", 36.56, 83.00], ["M9", 36.56, 85.00], ["M9", 36.56, 119.00], ["M9", 36.56, 121.00], ["M9", 36.56, 123.00], ["M9", 36.56, 125.00], ["M9", 36.56, 127.00], ["M9", 36.56, 129.00], ["M9", 36.56, 131.00], ["M9", 36.56, 133.00], ["M9", 36.56, 135.00], ["M9", 79.76, 19.00], ["M9", 79.76, 21.00], ["M9", 79.76, 23.00], ["M9", 79.76, 25.00], ["M9", 79.76, 27.00], ["M9", 79.76, 29.00], ["M9", 79.76, 31.00], ["M9", 79.76, 33.00], ["M9", 79.76, 35.00], ["M9", 79.76, 69.00], ["M9", 79.76, 71.00], ["M9", 79.76, 73.00], ["M9", 79.76, 75.00], ["M9", 79.76, 77.00], ["M9", 79.76, 79.00], ["M9", 79.76, 81.00], ["M9", 79.76, 83.00], ["M9", 79.76, 85.00], ["M9", 79.76, 119.00], ["M9", 79.76, 121.00], ["M9", 79.76, 123.00], ["M9", 79.76, 125.00], ["M9", 79.76, 127.00], ["M9", 79.76, 129.00], ["M9", 79.76, 131.00], ["M9", 79.76, 133.00], ["M9", 79.76, 135.00], ["M9", 122.96, 19.00], ["M9", 122.96, 21.00], ["M9", 122.96, 23.00], ["M9", 122.96, 25.00], ["M9", 122.96, 27.00], ["M9", 122.96, 29.00], ["M9", 122.96, 31.00], ["M9", 122.96, 33.00], ["M9", 122.96, 35.00], ["M9", 122.96, 69.00], ["M9", 122.96, 71.00], ["M9", 122.96, 73.00], ["M9", 122.96, 75.00], ["M9", 122.96, 77.00], ["M9", 122.96, 79.00], ["M9", 122.96, 81.00], ["M9", 122.96, 83.00], ["M9", 122.96, 85.00], ["M9", 122.96, 119.00], ["M9", 122.96, 121.00], ["M9", 122.96, 123.00], ["M9", 122.96, 125.00], ["M9", 122.96, 127.00], ["M9", 122.96, 129.00], ["M9", 122.96, 131.00], ["M9", 122.96, 133.00], ["M9", 122.96, 135.00], ["M9", 166.16, 19.00], ["M9", 166.16, 21.00], ["M9", 166.16, 23.00], ["M9", 166.16, 25.00], ["M9", 166.16, 27.00], ["M9", 166.16, 29.00], ["M9", 166.16, 31.00], ["M9", 166.16, 33.00], ["M9", 166.16, 35.00], ["M9", 166.16, 69.00], ["M9", 166.16, 71.00], ["M9", 166.16, 73.00], ["M9", 166.16, 75.00], ["M9", 166.16, 77.00], ["M9", 166.16, 79.00], ["M9", 166.16, 81.00], ["M9", 166.16, 83.00], ["M9", 166.16, 85.00], ["M9", 166.16, 119.00], ["M9", 166.16, 121.00], ["M9", 166.16, 123.00], ["M9", 166.16, 125.00], ["M9", 166.16, 127.00], ["M9", 166.16, 129.00], ["M9", 166.16, 131.00], ["M9", 166.16, 133.00], ["M9", 166.16, 135.00], ["M9", 209.36, 19.00], ["M9", 209.36, 21.00], ["M9", 209.36, 23.00], ["M9", 209.36, 25.00], ["M9", 209.36, 27.00], ["M9", 209.36, 29.00], ["M9", 209.36, 31.00], ["M9", 209.36, 33.00], ["M9", 209.36, 35.00], ["M9", 209.36, 69.00], ["M9", 209.36, 71.00], ["M9", 209.36, 73.00], ["M9", 209.36, 75.00], ["M9", 209.36, 77.00], ["M9", 209.36, 79.00], ["M9", 209.36, 81.00], ["M9", 209.36, 83.00], ["M9", 209.36, 85.00], ["M9", 209.36, 119.00], ["M9", 209.36, 121.00], ["M9", 209.36, 123.00], ["M9", 209.36, 125.00], ["M9", 209.36, 127.00], ["M9", 209.36, 129.00], ["M9", 209.36, 131.00], ["M9", 209.36, 133.00], ["M9", 209.36, 135.00]]
sources.VSS = [["M9", 25.76, 44.00], ["M9", 25.76, 46.00], ["M9", 25.76, 48.00], ["M9", 25.76, 50.00], ["M9", 25.76, 52.00], ["M9", 25.76, 54.00], ["M9", 25.76, 56.00], ["M9", 25.76, 58.00], ["M9", 25.76, 60.00], ["M9", 25.76, 94.00], ["M9", 25.76, 96.00], ["M9", 25.76, 98.00], ["M9", 25.76, 100.00], ["M9", 25.76, 102.00], ["M9", 25.76, 104.00], ["M9", 25.76, 106.00], ["M9", 25.76, 108.00], ["M9", 25.76, 110.00], ["M9", 25.76, 144.00], ["M9", 25.76, 146.00], ["M9", 25.76, 148.00], ["M9", 25.76, 150.00], ["M9", 25.76, 152.00], ["M9", 25.76, 154.00], ["M9", 68.96, 44.00], ["M9", 68.96, 46.00], ["M9", 68.96, 48.00], ["M9", 68.96, 50.00], ["M9", 68.96, 52.00], ["M9", 68.96, 54.00], ["M9", 68.96, 56.00], ["M9", 68.96, 58.00], ["M9", 68.96, 60.00], ["M9", 68.96, 94.00], ["M9", 68.96, 96.00], ["M9", 68.96, 98.00], ["M9", 68.96, 100.00], ["M9", 68.96, 102.00], ["M9", 68.96, 104.00], ["M9", 68.96, 106.00], ["M9", 68.96, 108.00], ["M9", 68.96, 110.00], ["M9", 68.96, 144.00], ["M9", 68.96, 146.00], ["M9", 68.96, 148.00], ["M9", 68.96, 150.00], ["M9", 68.96, 152.00], ["M9", 68.96, 154.00], ["M9", 112.16, 44.00], ["M9", 112.16, 46.00], ["M9", 112.16, 48.00], ["M9", 112.16, 50.00], ["M9", 112.16, 52.00], ["M9", 112.16, 54.00], ["M9", 112.16, 56.00], ["M9", 112.16, 58.00], ["M9", 112.16, 60.00], ["M9", 112.16, 94.00], ["M9", 112.16, 96.00], ["M9", 112.16, 98.00], ["M9", 112.16, 100.00], ["M9", 112.16, 102.00], ["M9", 112.16, 104.00], ["M9", 112.16, 106.00], ["M9", 112.16, 108.00], ["M9", 112.16, 110.00], ["M9", 112.16, 144.00], ["M9", 112.16, 146.00], ["M9", 112.16, 148.00], ["M9", 112.16, 150.00], ["M9", 112.16, 152.00], ["M9", 112.16, 154.00], ["M9", 155.36, 44.00], ["M9", 155.36, 46.00], ["M9", 155.36, 48.00], ["M9", 155.36, 50.00], ["M9", 155.36, 52.00], ["M9", 155.36, 54.00], ["M9", 155.36, 56.00], ["M9", 155.36, 58.00], ["M9", 155.36, 60.00], ["M9", 155.36, 94.00], ["M9", 155.36, 96.00], ["M9", 155.36, 98.00], ["M9", 155.36, 100.00], ["M9", 155.36, 102.00], ["M9", 155.36, 104.00], ["M9", 155.36, 106.00], ["M9", 155.36, 108.00], ["M9", 155.36, 110.00], ["M9", 155.36, 144.00], ["M9", 155.36, 146.00], ["M9", 155.36, 148.00], ["M9", 155.36, 150.00], ["M9", 155.36, 152.00], ["M9", 155.36, 154.00], ["M9", 198.56, 44.00], ["M9", 198.56, 46.00], ["M9", 198.56, 48.00], ["M9", 198.56, 50.00], ["M9", 198.56, 52.00], ["M9", 198.56, 54.00], ["M9", 198.56, 56.00], ["M9", 198.56, 58.00], ["M9", 198.56, 60.00], ["M9", 198.56, 94.00], ["M9", 198.56, 96.00], ["M9", 198.56, 98.00], ["M9", 198.56, 100.00], ["M9", 198.56, 102.00], ["M9", 198.56, 104.00], ["M9", 198.56, 106.00], ["M9", 198.56, 108.00], ["M9", 198.56, 110.00], ["M9", 198.56, 144.00], ["M9", 198.56, 146.00], ["M9", 198.56, 148.00], ["M9", 198.56, 150.00], ["M9", 198.56, 152.00], ["M9", 198.56, 154.00]]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; scan_out is tied low and scan_in is unread in the RTL, and functional mode holds scan_en at 0"
