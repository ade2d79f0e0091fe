include = "signoff/uplink_converter.limits.toml"
design = "design.json"
patience = 4

# The logic checks can be run on an earlier stage's database with -D stage=5_1_grt.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/uplink_converter/base/1_2_yosys.v"
odb = "build/flow/results/asap7/uplink_converter/base/$stage.odb"
gds = "build/flow/results/asap7/uplink_converter/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL holds the scan outputs low until then"

# NAMES THAT SYNTHESIS CHANGES
# Synthesis keeps the unpacked arrays of digit products in the transform engine
# and the correction unit as memory words and names their bits as words
# (partial_ic[0][0..75] and [1][0..74], i_cosine[0][18..] and so on), so these
# registers pair with no RTL register by name. What they feed is judged by the
# random runs.
[[retimed]]
registers = ["u_fft_engine.partial_ic*", "u_fft_engine.partial_qs*", "u_fft_engine.partial_is*",
             "u_fft_engine.partial_qc*", "u_fft_engine.product_*", "u_phase_correction.i_cosine*",
             "u_phase_correction.q_sine*", "u_phase_correction.i_sine*", "u_phase_correction.q_cosine*"]
reason = "synthesis maps these unpacked arrays of digit products as memory words and renames their bits"

# Every entry of the octant table has a cosine of at least 0.707 of 32,767, so
# bit 14 of octant_cosine is always 1 and synthesis removes the register.
[[retimed]]
registers = ["u_phase_correction.octant_cosine[14]"]
reason = "constant 1 by the table's contents, so synthesis removes it"

# PORTS THE LOCKED LIMITS LEAVE OPEN
# Scan ports in functional mode carry no data. Their budget is 30% of the chain clock's period, so the paths stay timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In scan shift the functional ports keep their functional budgets.
[[timing.port]]
name = "cpri_rx_*"
modes = ["shift"]
input_ns = [0.4, 3.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pkt_*"
modes = ["shift"]
input_ns = [1.41, 1.41]
output_ns = [1.41, 1.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and test controls come from the same buffers as the data ports.
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# CROSSINGS
# The three divided and core clocks are one family and are timed together, so only cpri_clk, pkt_clk and the reset
# pins cross asynchronously.
[[crossing]]
scheme = "synchroniser"
from = ["u_cpri_ingress.aligned", "u_egress_fifo.u_fifo.read_binary[3]", "u_egress_fifo.u_fifo.read_gray", "u_egress_fifo.u_fifo.write_binary[3]", "u_egress_fifo.u_fifo.write_gray", "u_packet_input.u_fifo.read_binary[2]", "u_packet_input.u_fifo.read_gray", "u_packet_input.u_fifo.write_binary[2]", "u_packet_input.u_fifo.write_gray", "u_sample_fifo.u_fifo.read_binary[3]", "u_sample_fifo.u_fifo.read_gray", "u_sample_fifo.u_fifo.write_binary[3]", "u_sample_fifo.u_fifo.write_gray"]
reason = "Gray-coded pointers of the three asynchronous FIFOs, whose top bit synthesis shares with the binary count, and the CPRI alignment flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cpri_rst_n", "pkt_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through the reset synchronizer of their domain"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.cpri_up", "u_clock_reset.pkt_up", "u_clock_reset.q_up"]
reason = "run levels of each side of the cpri_clk and pkt_clk FIFOs, which the other side takes through a two-flop synchronizer and uses as its flush"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.u_fifo.storage", "u_packet_input.u_fifo.storage", "u_sample_fifo.u_fifo.storage"]
reason = "FIFO words, read only at an address that the synchronized write pointer shows as written, and not written again until the synchronized read pointer has passed it"
