# lipari_clct, the top level with four hardened partitions and eight SRAMs
include = "signoff/lipari_clct.limits.toml"
design = "designs/lipari_clct.json"

# Both clocks come from one PLL, and every second core_clk edge is a reg_clk edge.
related_clocks = [["core_clk", "reg_clk"]]

# The partition's views: abstract from the routed partition, abstract_placed
# from the placed one for the early checks
[vars]
slice_views = "abstract"

[files]
synth = "build/lipari_clct/synth.v"
odb = "build/lipari_clct/final.odb"
gds = "build/lipari_clct/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lipari_clct_func.sdc", "constraints/lipari_clct.sdc", "constraints/lipari_clct_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lipari_clct_shift.sdc", "constraints/lipari_clct.sdc", "constraints/lipari_clct_scan.sdc"]

# Port budgets in shift mode: the functional ones, so that a shift edge sees
# the same outside world
[[timing.port]]
name = "hits_i"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "l1a_i"
modes = ["shift"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "bc0_i"
modes = ["shift"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "cand_o"
modes = ["shift"]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ro_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 11.2]
output_ns = [0.0, 11.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan chains, against the clock of their chain. The tester shifts at 20 MHz
# with 10.0 ns outside. In functional mode the pins carry no data, but their
# paths cross the die from the west edge, so they take the south edge's 5.0 ns.
[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# scan_en switches between shift and capture, and the tester drives it in the
# window of the scan inputs, against both clocks.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Clocks, resets and test pins have no budget, only the link block's driver;
# scan_en has none in functional mode, which holds it at 0.
[[timing.port]]
name = "core_clk"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "reg_clk"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "core_rst_n"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "reg_rst_n"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# The flow reads the run-time LEF copy, whose input pins carry antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "clct_slice"
gds = "build/clct_slice/final.gds"
lef = "build/clct_slice/$slice_views/clct_slice.lef"
lib = { slow = "build/clct_slice/$slice_views/clct_slice_slow.lib", typical = "build/clct_slice/$slice_views/clct_slice_typical.lib", fast = "build/clct_slice/$slice_views/clct_slice_fast.lib" }

[[timing.macro_pin]]
name = ["u_wram*/u_macro/addr0*", "u_wram*/u_macro/addr1*", "u_wram*/u_macro/wmask0*",
        "u_bram*/u_macro/addr0*", "u_bram*/u_macro/addr1*", "u_bram*/u_macro/wmask0*"]
reason = "the SRAM's Liberty asks 0.04 ns of slew on its address and mask pins, which no sky130_fd_sc_hd cell meets at any load; the pins are held to the constraints' max transition"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by the two-flop reset_sync of its own clock domain"

# In the shift mode test_mode bypasses the reset synchronizers, and with
# scan_en free the capture paths from each reset pin reach the data pins of the
# flops that its domain resets synchronously. The tester drives the pins as
# data, steady around every shift edge, and the shift mode bounds their paths
# at 25.0 ns. This scheme is taken on its reason, not checked in the netlist.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers and the tester drives each reset pin as data, held steady around every shift edge; the shift mode bounds the pins' paths at 25.0 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the chains later"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "accesses are 32-bit words, so the byte address bits are ignored"
