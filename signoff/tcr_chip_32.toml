# Bardolino-TCR chip, release 3.2 (3.1 with no grid vias over the pads and the bond pads)
include = "signoff/tcr_chip_140.limits.toml"
design = "designs/tcr_chip_31.json"

# The kit's extra DRC rules run on one core over the whole die and take hours
patience = 4

[files]
synth = "build/tcr_chip_32/synth/tcr_chip.v"
def = "build/tcr_chip_32/final.def"
gds = "build/tcr_chip_32/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcr_chip_140.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcr_chip_140.shift.sdc"]

# Pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Core partition, hardened by the layout flow with a timing view for each corner.
# Its own passing run on the same GDS signs off the layout inside it.
[[macro]]
name = "tcr_core"
lef = "build/tcr_core_31/views/tcr_core.lef"
gds = "build/tcr_core_31/final.gds"
report = "build/signoff/tcr_core_31/report.json"
lib = { slow = "build/tcr_core_31/views/tcr_core_slow.lib", typical = "build/tcr_core_31/views/tcr_core_typ.lib", fast = "build/tcr_core_31/views/tcr_core_fast.lib" }

# Kit SRAMs inside the core partition. Their only fast view is fast_1p32V_m55C, which stands in at fast_1p32V_m40C.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The kit's pads, named here because sign-off reads their LEF for an early run only, not for a routed DEF
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

# The platform's bond pad on every pad, with a view and a model that have its pin and no function
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = "flow/tcr_chip/views/bondpad_70x70.lib"
model = "flow/tcr_chip/views/bondpad_70x70.v"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the core partition's layout; its RTL ties scan_out low"

# Coverage
[[coverage.exclude]]
module = "acq_accum"
text = ["total[16] ? 16'hffff"]
reason = "a sum cannot pass 65,535, because DWELLS is at most 10 and one metric at most 4,603 (Bardolino-TCR specification, section Sums)"

# Crossings at the pads
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
reason = "pad reset into the core partition, which releases it through its own reset synchronizers; the partition's own run checks those as reset crossings"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in scan shift every asynchronous reset comes straight from rst_n, which the tester holds high while it shifts"

# The board's 10 pF is above the output pads' own capacitance limits, but within their tables
[[timing.macro_pin]]
name = ["u_pad_*.g_cell.u_cell/pad"]
reason = "the 10 pF board load is above the pads' 2.1 to 2.6 pF limits at the slow corner, but inside their tables, which reach 10 to 30 pF"

# spi_cs_n clocks the SPI frame-arming flag, in step with spi_sclk
[[timing.clock]]
name = ["spi_cs_n"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

# Board and tester figures at the pads beyond the locked ones
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_in", "adc_i", "adc_q", "spi_mosi", "spi_cs_n", "cmd_ready"]
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["scan_out", "irq", "lock", "spi_miso", "cmd_data", "cmd_user", "cmd_start", "cmd_end", "cmd_valid", "sync_strobe"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Supply feed at the core supply pads: one point on each wire from a pad to its ring, over the pad's own pin
[power]
sources.VDD = [
    ["TopMetal2", 305.0, 1436.75], ["TopMetal2", 305.0, 1479.5],
    ["TopMetal2", 1139.5, 305.0], ["TopMetal2", 1174.5, 305.0],
    ["TopMetal2", 2138.0, 1322.375], ["TopMetal2", 2138.0, 1341.125], ["TopMetal2", 2138.0, 1374.5],
    ["TopMetal2", 1279.5, 2608.0], ["TopMetal2", 1314.5, 2608.0],
]
sources.VSS = [
    ["TopMetal1", 312.5, 1305.5], ["TopMetal1", 312.5, 1340.5],
    ["TopMetal1", 1268.5, 312.5], ["TopMetal1", 1303.5, 312.5],
    ["TopMetal1", 2130.5, 1439.5], ["TopMetal1", 2130.5, 1474.5],
    ["TopMetal1", 1128.5, 2600.5], ["TopMetal1", 1163.5, 2600.5],
]

# The kit's density rules after fill; the extra rules are left out as at a release, which does so above
# 10,000 cells. Sign-off takes the kit's pads and the bond pad as black boxes, so its DRC does not see a via of
# the layout that merges with theirs: the project's own check runs both of the kit's decks, main and extra rules,
# over the whole GDS in tiles (Bardolino-TCR release record, section Release 3.2).
[decks]
density = true
extra_rules = false
