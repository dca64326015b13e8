# Bardolino-TCR core partition, release 3.1 (3.0 with searches on snapshots of their own time)
include = "signoff/tcr_core_140.limits.toml"
design = "designs/tcr_core_31.json"

# Synthesis of the patched RTL, and 3.0's own layout
[files]
synth = "build/tcr_core_31/synth/tcr_core.v"
def = "build/tcr_core_31/final.def"
gds = "build/tcr_core_31/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcr_core_140.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcr_core_140.shift.sdc"]

# Pad views, for the chip around the partition in the bench
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Kit SRAMs. Their only fast view is fast_1p32V_m55C, which stands in at fast_1p32V_m40C.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chain segments on different clock branches"

# Coverage
[[coverage.exclude]]
module = "acq_accum"
text = ["total[16] ? 16'hffff"]
reason = "a sum cannot pass 65,535, because DWELLS is at most 10 and one metric at most 4,603 (Bardolino-TCR specification, section Sums)"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_input.u_fifo.write_gray[*", "u_input.u_fifo.read_gray[*"]
reason = "Gray-coded FIFO pointers, one bit changes per sample"

[[crossing]]
scheme = "qualified"
from = ["u_input.u_fifo.word[*"]
reason = "a FIFO word is written before the write pointer that shows it, and read only behind the synchronized pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi.req_toggle*", "u_regs.ack_toggle*"]
reason = "SPI request and answer toggles, one change per word"

[[crossing]]
scheme = "qualified"
from = ["u_spi.req_write*", "u_spi.req_addr[*", "u_spi.req_data[*"]
reason = "SPI holding registers, unchanged for a whole word after their toggle and read only behind it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data[*"]
reason = "read answer, loaded before its toggle and read by the SPI logic only behind the synchronized toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_regs.adc_reset*"]
reason = "CONTROL.ADC_RESET clears the ADC domain through its reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_spi.*"]
reason = "the SPI frame logic and its holding registers take rst_n straight, because spi_sclk runs only in frames and a frame starts no earlier than 10 ns after rst_n rises"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "pad reset, released through the two-stage reset synchronizers of the core and ADC domains"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in scan shift every asynchronous reset comes straight from rst_n, which the tester holds high while it shifts"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_spi.armed"]
reason = "the arming flag, set by spi_cs_n falling, releases the SPI frame logic's asynchronous reset; the release is timed as recovery against the first rising spi_sclk edge, at least 20 ns later"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "spi_cs_n high holds the SPI frame logic in reset; its release is timed as recovery against the first rising spi_sclk edge, with 20 ns of least lead"

# spi_cs_n clocks the SPI frame-arming flag, in step with spi_sclk
[[timing.clock]]
name = ["spi_cs_n"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

# Port budgets: the board's figures less the delays from the board to the partition pins in the flat timing
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 500.0

[[timing.port]]
name = ["adc_i", "adc_q"]
modes = ["func"]
input_ns = [1.8, 15.3]

[[timing.port]]
name = ["spi_mosi"]
modes = ["func"]
input_ns = [6.8, 30.3]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [2.1, 23.9]

[[timing.port]]
name = ["cmd_data", "cmd_user", "cmd_start", "cmd_end", "cmd_valid", "sync_strobe"]
modes = ["func"]
output_ns = [-3.7, 10.5]
against = "pin"

# ready_sample takes cmd_ready at a falling core_clk edge, which can reach the chip's core_clk pin 0.43 ns
# later than the rising edge behind cmd_clk, so the least delay is that much below the board's figure and the pads
[[timing.port]]
name = ["cmd_ready"]
modes = ["func"]
input_ns = [6.2, 26.7]
against = "pin"

[[timing.port]]
name = ["scan_in", "adc_i", "adc_q", "spi_mosi", "spi_cs_n", "cmd_ready"]
modes = ["shift"]
input_ns = [2.7, 11.2]

[[timing.port]]
name = ["spi_miso"]
modes = ["shift"]
output_ns = [2.1, 18.9]

[[timing.port]]
name = ["scan_out", "irq", "lock", "cmd_data", "cmd_user", "cmd_start", "cmd_end", "cmd_valid", "sync_strobe"]
modes = ["shift"]
output_ns = [1.6, 18.0]

# The kit's extra DRC rules run on one core and took over an hour on this partition; a release leaves them out
# above 10,000 cells, and they found nothing on the first routed layout (run record, first routed partition).
[decks]
extra_rules = false

# Supply feed at the partition's own pins
# Each net is fed over its TopMetal1 supply pins, which the chip's TopMetal2 straps cross every 100.8 um, so
# no sources are named; the chip's run adds the drop from its pads to these pins.
[power]
mode = "func"
