include = "signoff/guwahati_sf.limits.toml"
design = "design.json"

# The timing audit times every endpoint in one session of about an hour. With
# both levels' runs side by side it ran past its time-out of 60 minutes at a
# patience of 3 (run S11), so each time-out is doubled.
patience = 6

[files]
synth = "build/synth/guwahati_sf.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/guwahati_sf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/guwahati_sf.sdc"]

[[macro]]
name = "fakeram_256x64"

# Scan ports in functional mode carry no function. They get the budgets of
# the neighbouring ports on their clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_scan_in", "ring_scan_out"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Supply bumps on the M9 straps, each rail's bumps 50 um apart and the two
# rails 25 um apart, with three points on every strap under a 16 um pad
[power]
sources.VDD = [
  ["M9", 29.660, 19.667], ["M9", 29.660, 25.000], ["M9", 29.660, 30.333],
  ["M9", 19.660, 19.667], ["M9", 19.660, 25.000], ["M9", 19.660, 30.333],
  ["M9", 79.660, 19.667], ["M9", 79.660, 25.000], ["M9", 79.660, 30.333],
  ["M9", 69.660, 19.667], ["M9", 69.660, 25.000], ["M9", 69.660, 30.333],
  ["M9", 129.660, 19.667], ["M9", 129.660, 25.000], ["M9", 129.660, 30.333],
  ["M9", 119.660, 19.667], ["M9", 119.660, 25.000], ["M9", 119.660, 30.333],
  ["M9", 179.660, 19.667], ["M9", 179.660, 25.000], ["M9", 179.660, 30.333],
  ["M9", 169.660, 19.667], ["M9", 169.660, 25.000], ["M9", 169.660, 30.333],
  ["M9", 29.660, 69.667], ["M9", 29.660, 75.000], ["M9", 29.660, 80.333],
  ["M9", 19.660, 69.667], ["M9", 19.660, 75.000], ["M9", 19.660, 80.333],
  ["M9", 79.660, 69.667], ["M9", 79.660, 75.000], ["M9", 79.660, 80.333],
  ["M9", 69.660, 69.667], ["M9", 69.660, 75.000], ["M9", 69.660, 80.333],
  ["M9", 129.660, 69.667], ["M9", 129.660, 75.000], ["M9", 129.660, 80.333],
  ["M9", 119.660, 69.667], ["M9", 119.660, 75.000], ["M9", 119.660, 80.333],
  ["M9", 179.660, 69.667], ["M9", 179.660, 75.000], ["M9", 179.660, 80.333],
  ["M9", 169.660, 69.667], ["M9", 169.660, 75.000], ["M9", 169.660, 80.333],
  ["M9", 29.660, 119.667], ["M9", 29.660, 125.000], ["M9", 29.660, 130.333],
  ["M9", 19.660, 119.667], ["M9", 19.660, 125.000], ["M9", 19.660, 130.333],
  ["M9", 79.660, 119.667], ["M9", 79.660, 125.000], ["M9", 79.660, 130.333],
  ["M9", 69.660, 119.667], ["M9", 69.660, 125.000], ["M9", 69.660, 130.333],
  ["M9", 129.660, 119.667], ["M9", 129.660, 125.000], ["M9", 129.660, 130.333],
  ["M9", 119.660, 119.667], ["M9", 119.660, 125.000], ["M9", 119.660, 130.333],
  ["M9", 179.660, 119.667], ["M9", 179.660, 125.000], ["M9", 179.660, 130.333],
  ["M9", 169.660, 119.667], ["M9", 169.660, 125.000], ["M9", 169.660, 130.333],
]

sources.VSS = [
  ["M9", 54.660, 19.667], ["M9", 54.660, 25.000], ["M9", 54.660, 30.333],
  ["M9", 44.660, 19.667], ["M9", 44.660, 25.000], ["M9", 44.660, 30.333],
  ["M9", 104.660, 19.667], ["M9", 104.660, 25.000], ["M9", 104.660, 30.333],
  ["M9", 94.660, 19.667], ["M9", 94.660, 25.000], ["M9", 94.660, 30.333],
  ["M9", 154.660, 19.667], ["M9", 154.660, 25.000], ["M9", 154.660, 30.333],
  ["M9", 144.660, 19.667], ["M9", 144.660, 25.000], ["M9", 144.660, 30.333],
  ["M9", 54.660, 69.667], ["M9", 54.660, 75.000], ["M9", 54.660, 80.333],
  ["M9", 44.660, 69.667], ["M9", 44.660, 75.000], ["M9", 44.660, 80.333],
  ["M9", 104.660, 69.667], ["M9", 104.660, 75.000], ["M9", 104.660, 80.333],
  ["M9", 94.660, 69.667], ["M9", 94.660, 75.000], ["M9", 94.660, 80.333],
  ["M9", 154.660, 69.667], ["M9", 154.660, 75.000], ["M9", 154.660, 80.333],
  ["M9", 144.660, 69.667], ["M9", 144.660, 75.000], ["M9", 144.660, 80.333],
  ["M9", 54.660, 119.667], ["M9", 54.660, 125.000], ["M9", 54.660, 130.333],
  ["M9", 44.660, 119.667], ["M9", 44.660, 125.000], ["M9", 44.660, 130.333],
  ["M9", 104.660, 119.667], ["M9", 104.660, 125.000], ["M9", 104.660, 130.333],
  ["M9", 94.660, 119.667], ["M9", 94.660, 125.000], ["M9", 94.660, 130.333],
  ["M9", 154.660, 119.667], ["M9", 154.660, 125.000], ["M9", 154.660, 130.333],
  ["M9", 144.660, 119.667], ["M9", 144.660, 125.000], ["M9", 144.660, 130.333],
]

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each through its own two-flop synchronizer in u_reset"

# Resets between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.reset_request", "u_reset.u_core_reset_ring_sync.q", "u_reset.u_ring_sync.q"]
reason = "core reset request to the ring domain, its acknowledge back to the core, and the ring reset into the core"

# Register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.request", "u_ring.u_regfile.acknowledge"]
reason = "four-phase request and acknowledge between the ring node and the register file"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.request_write", "u_ring.u_node.request_address", "u_ring.u_node.request_data"]
reason = "held stable while the request is high, and read in the core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regfile.response_status", "u_ring.u_regfile.response_data"]
reason = "written only when a request starts, which happens once per request and never while either reset holds the core side, so held from the acknowledge until the request falls, and read in the ring node only behind the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_ring.u_node.core_resets", "u_ring.u_node.reset_seen"]
reason = "the epoch and the reset count change only while the core is held in reset, and STATUS[1] is read only through the handshake"

# BIRsp bits 23 to 16 carry nothing the slice reads
[[allow]]
what = "unread_input"
names = ["birsp_data[16]", "birsp_data[17]", "birsp_data[18]", "birsp_data[19]", "birsp_data[20]", "birsp_data[21]", "birsp_data[22]", "birsp_data[23]"]
reason = "the interface defines BIRsp bits 23 to 16 as ignored"

# Scan ports stand in the RTL, tied low until stitching
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_en is low in functional mode"
