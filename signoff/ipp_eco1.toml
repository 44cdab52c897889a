# Tegu-IPP sign-off, revision eco1

include = "signoff/ipp.limits.toml"
design = "design_eco1.json"

[[mode]]
name = "func"
sdc = ["constraints/ipp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ipp_capture.sdc"]

# The flow builds the SRAM abstract with gate areas on its inputs, so that
# antenna repair protects the nets into it. The bench's own model stands in for
# the kit's, because the eco1 cases alter stored words through it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/ipp/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*/addr0*", "*/wmask0*", "*/addr1*"]
reason = "The SRAM's typical-only Liberty asks 0.04 ns at its address and mask pins, which no kit cell meets. The flow repairs its drivers to 0.10 ns from a run-time copy of the Liberty."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow replaces the flops with scan flops and stitches the chains after synthesis."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and is released through the two-flop synchronizer in ipp_reset_sync."
