include = "signoff/pme_top.limits.toml"
design = "design.json"

# modes for sign-off; the layout flow uses constraints/flow.sdc
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/pme_top/synth/pme_top.v"
def = "build/pme_top/results/asap7/pme_top/base/6_final.odb.def"
gds = "build/pme_top/results/asap7/pme_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# In functional mode the scan ports carry no traffic; the SDC times them as core-clock ports with the
# host budgets (constraints/scan_ports_func.sdc), so that no endpoint is left unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
