design = "design.json"

[files]
synth = "build/$build/1_synth.v"
def = "build/$build/6_final.def"
gds = "build/$build/6_final.gds"

# The layout was made with these copies of the SRAM LEFs, which add a gate area to each input pin.
# The models are quiet behavioural ones that give X for a read and a write of one word on one edge.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM views limit the slew at address and mask pins to 0.04 ns, the last point of their tables. The kit's Liberty gives sky130_fd_sc_hd__buf_16 with only the pin's 6.9 fF as load 0.046 ns at ss and 0.029 ns at tt, so the limit is missed at ss even by the strongest buffer beside the pin, and at tt it would take such a buffer at each of the 218 address and mask pins, whose nets also run to the logic. The pins are held to the SDC's 0.5 ns instead, the views' own limit on their other pins; the worst measured slew there is 0.42 ns at ss, 0.25 ns at tt and 0.17 ns at ff (run record r11), so timing through these pins extrapolates the views' tables."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, the six chains and their lockup latches are put in by the layout flow after synthesis; the RTL has the scan ports with the outputs tied low."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (dlxtn) where a scan chain passes from one clock to another."

# RESETS
# In shift mode test_mode sends each reset pin straight to its reset tree, past the synchronizer,
# and the tester holds the resets still.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fs_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "Shift mode bypasses the reset synchronizers; the resets are held inactive while the tester shifts."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fs_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Each raw reset is asserted asynchronously and released through the two-flop reset synchronizer of its own domain."

# REGISTER HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level"]
reason = "Request level of the register port into the core's two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.ack_level"]
reason = "Acknowledge level of the core into the register port's two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_regport.bus_we", "u_regport.bus_addr", "u_regport.bus_wdata"]
reason = "The request bundle loads with the request level and is held while it is high; the core reads it only behind its synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_regfile.rdata_hold"]
reason = "The read data loads with the acknowledge level and is held while it is high; the register port takes it only behind its synchronized acknowledge."
