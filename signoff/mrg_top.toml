include = "signoff/mrg_top.limits.toml"
design = "designs/mrg_top.json"

[files]
synth = "build/mrg_top/synth.v"
odb = "build/mrg_top/final.odb"
gds = "build/mrg_top/final.gds"

# PORT BUDGETS
# The specification's budgets are in the limits. These add the drivers and
# loads, the scan ports and the shift mode.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_in[13]"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_out[13]"
modes = ["func"]
output_ns = [0.0, 1.6]

# Chains 0 to 7 end in u_slice3, far from the west edge, and the tester
# samples scan_out only in shift mode.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.05]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "mrg_slice"
lef = "build/mrg_slice/mrg_slice.lef"
gds = "build/mrg_slice/final.gds"
lib = { slow = "build/mrg_slice/mrg_slice_slow.lib", fast = "build/mrg_slice/mrg_slice_fast.lib", typical = "build/mrg_slice/mrg_slice_typical.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[mode]]
name = "func"
sdc = ["constraints/mrg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrg_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node*request_toggle*"]
reason = "ring request toggle into the core through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node*acknowledge_toggle*"]
reason = "core acknowledge toggle into the ring through u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset*rst_n_out*"]
reason = "synchronized ring reset into the core through u_ring_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node*packet*"]
reason = "address, data and write flag are held from the request toggle until the acknowledge, and loaded when the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node*core_read_data*", "u_ring_node*core_refused*"]
reason = "read data and refused flag are held from the acknowledge toggle until the next request, and loaded when the synchronized acknowledge matches"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice*.rst_n", "u_slice*.ring_rst_n"]
modes = ["func"]
reason = "raw pin resets into the hardened slices' reset pins; inside each slice the pin enters its own two-flop synchronizer, which the slice's run checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pin resets, each into the top's own two-flop synchronizer"
