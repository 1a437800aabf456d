# Sculptor-BSE sign-off configuration, 1.2 GHz level
include = "signoff/sculptor_bse_1200.limits.toml"
design = "design_1200.json"

# Folder of the final layout, which a trial layout can replace with -D final=FOLDER
[vars]
final = "build/1200/final"

[files]
synth = "build/1200/synth/sculptor_bse.v"
def = "$final/sculptor_bse.def"
gds = "$final/sculptor_bse.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode, at half a period of their chain's clock as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# SRAM with the project's clean model
[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan, so the synthesized netlist has neither"

# Activity for power, over the sustained part of the workload run
# The bench runs at 1.0 ns for its pclk counts, so the workload run gets the level's own period.
[power]
workload = "+test=workload +period_ns=0.8333"
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"

# APB request into the compute clock
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
reason = "two-flop synchroniser of the APB request"

# APB acknowledge into the APB clock
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge"]
reason = "two-flop synchroniser of the acknowledge"

# Interrupt level into the APB clock
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.interrupt_level"]
reason = "two-flop synchroniser of the registered interrupt level"

# Access held for the compute clock
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_word", "u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata"]
reason = "address and write data stay still from the request until the acknowledge falls"

# Answer held for the APB clock
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.result_data", "u_apb_bridge.result_error"]
reason = "read data and error stay still while the acknowledge is high"

# Reset pins in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin feeds only two-flop reset synchronisers"

# Reset pins in shift
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan mode each reset comes straight from its pin, which the tester holds high while it shifts"

# Test pins
[[crossing]]
scheme = "static"
from = ["scan_en", "scan_mode"]
reason = "the tester sets them before each mode and holds them"

# Byte address bits
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned, so the two low address bits are ignored as the interface specifies"

# Hand-off views, rebuilt from the final layout before sign-off runs
[[rebuilt]]
committed = "views/1200/sculptor_bse.lef"
built = "build/1200/views/sculptor_bse.lef"

[[rebuilt]]
committed = "views/1200/sculptor_bse_SS.lib"
built = "build/1200/views/sculptor_bse_SS.lib"

[[rebuilt]]
committed = "views/1200/sculptor_bse_TT.lib"
built = "build/1200/views/sculptor_bse_TT.lib"

[[rebuilt]]
committed = "views/1200/sculptor_bse_FF.lib"
built = "build/1200/views/sculptor_bse_FF.lib"
