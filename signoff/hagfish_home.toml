include = "signoff/hagfish_home.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hagfish_home/results/asap7/hagfish_home/base/1_2_yosys.v"
odb = "build/hagfish_home/results/asap7/hagfish_home/base/6_final.odb"
gds = "build/hagfish_home/results/asap7/hagfish_home/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hagfish_home.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hagfish_home.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

# Reset synchroniser on rst_home_n in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_home_n"]
modes = ["func"]
reason = "asynchronous assertion, released through the two-flop home_reset_sync"

# test_mode bypasses the synchroniser, so the raw reset drives the reset logic directly
[[crossing]]
scheme = "other"
from = ["rst_home_n"]
modes = ["shift"]
reason = "in test_mode the tester drives rst_home_n synchronously and the synchroniser is bypassed"
