# clct_slice, the hardened partition
include = "signoff/clct_slice.limits.toml"
design = "designs/clct_slice.json"

[files]
synth = "build/clct_slice/synth.v"
odb = "build/clct_slice/final.odb"
gds = "build/clct_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clct_slice_func.sdc", "constraints/clct_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clct_slice_shift.sdc", "constraints/clct_slice.sdc"]

# Port budgets, against the mean clock arrival at the partition's registers.
# A hit or frame input is launched by a flop of the top's south band and
# passes at most an OR gate and the channel wire: about 0.8 ns clock-to-output,
# 0.4 ns of gate and 0.8 ns of buffered wire at the slow corner, 2.0 ns in all.
# Of the 12.125 ns left by the uncertainty, 6.0 ns go outside and 6.1 ns to the
# pin's buffer, wire and input register inside. An output leaves the two-word
# output register and goes by wire through band A to the weight SRAM's lookup
# address and the fit_unit flops: about 2.0 ns of wire and 0.3 ns of SRAM
# setup, so 6.0 ns go outside as well. The configuration inputs come straight
# from the top's registers beside the partition and feed the qualifying logic
# of every key, so they get 4.0 ns outside and 8.1 ns inside. The minimum is
# 0.0 ns both ways: the top clocks its south band after the partition's input
# registers and its SRAM pins before the output registers, so neither side
# changes before the mean arrival.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "hits_i"
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "frame_i"
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# The top's bench instantiates the buffer and weight SRAMs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the chains later"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer for test_mode to bypass, and the port keeps its test pins the same as the top's"
