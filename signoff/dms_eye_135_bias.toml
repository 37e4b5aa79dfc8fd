include = ["signoff/dms_eye_135.limits.toml", "signoff/dms_eye_135.sources.toml"]
name = "dms_eye_135-$variant"
design = "$build/eco_bias/design.json"
patience = 3

[vars]
build = "build/135"
variant = "bias"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.407" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$build/eco_bias/synth/synth.v"
def = "$build/eco_bias/flow/eco_bias.def"
gds = "$build/eco_bias/flow/dms_eye.gds"

# LATE CHANGE
# The revision is the routed glint block with the eye-cascade bias added by
# script: ports, pin shapes, outline, clock tree and every placed cell stay
# as they were.
[frozen]
start = "$build/eco_glint/flow/eco_glint.def"
keep = ["ports", "pins", "outline", "clock_tree", "placement"]
except = ["spare_regfile_flop_*", "spare_pending_flop_*", "spare_active_flop_*",
          "u_ahb_regs.eye_bias_q*", "u_ahb_regs.eye_bias_hold_q*", "u_core_ctrl.pending_bias_q*",
          "u_core_ctrl.eye_bias_q*"]
reason = "the eye-cascade bias reuses 32 spare scan flops on the register-file, pending-set and active-set clock leaves, in place and on their own leaves, renamed after the registers they become; the eight that hold the committed copy have their reset tied off"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# POWER AND IR DROP
# The feed points are the crossings of the block's TopMetal1 straps with the
# chip's TopMetal2 straps, assumed horizontal at 100 um per net with VDD and
# VSS 50 um apart. scripts/power_sources.py writes them from the routed DEF
# into the included sources file (make power-sources).
# The workload runs at the speed grade's period.
[power]
workload = "+test=workload +pupil_lanes=4 +period_ns=7.407"

# DECKS
# The block has about 47,000 cells on a core of 5.1 mm2, where the extra rules run
# on one core for well over an hour. The main rules still run on every
# sign-off, and a release of over 10,000 cells leaves the extra ones out too.
[decks]
extra_rules = false

[[timing.macro_pin]]
name = ["u_*.u_macro/A_DOUT*"]
reason = "the SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF units, below any load; each output drives only its read register under the pin edge"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave treats SEQ and NONSEQ transfers alike, so only htrans[1], a transfer in progress, is read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop after the floorplan, and the chains are stitched by location after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.enable_q", "u_cdc_access.ack_q", "u_cdc_access.req_q", "u_cdc_commit.ack_q", "u_cdc_commit.req_q",
        "u_cdc_record.ack_q", "u_cdc_record.req_q", "u_core_ctrl.core_idle", "u_core_ctrl.core_quiet"]
reason = "level signals between hclk and clk_core, each taken by a two-flop sync_bit: handshake requests and acknowledges, the enable and the core's idle flags"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and leaves the domain through u_reset_sync; in shift mode test_mode bypasses it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_ahb_regs.u_sync_ready.stage1"]
modes = ["shift"]
reason = "with test_mode set, rst_out_n of u_reset_sync is rst_core_n itself, so in a capture cycle the core reset reaches hclk as core_ready through the two-flop sync_bit u_ahb_regs.u_sync_ready and nowhere else; in shift cycles every flop takes its scan input"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2"]
reason = "the synchronised core reset reaches hclk only as core_ready, through the sync_bit u_ahb_regs.u_sync_ready"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_access.hold_q", "u_cdc_commit.hold_q", "u_cdc_record.hold_q"]
reason = "request data held under the four-phase handshake: the destination loads it only once the request has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.glint_hold_q*"]
to = ["u_core_ctrl.pending_glint_q*"]
reason = "a copy of the glint threshold taken at the edge that raises the commit request and held without reset until the next COMMIT, which waits until the handshake is free again; the core's pending set loads it on the commit handshake's load strobe, after the request has passed its synchroniser, so neither a set write nor hresetn changes it while the load can happen"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.eye_bias_hold_q*"]
to = ["u_core_ctrl.pending_bias_q*"]
reason = "a copy of the eye bias taken at the edge that raises the commit request and held without reset until the next COMMIT, which waits until the handshake is free again; the core's pending set loads it on the commit handshake's load strobe, after the request has passed its synchroniser, so neither a set write nor hresetn changes it while the load can happen"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.response_data_q", "u_core_ctrl.response_error_q"]
reason = "the table-access response is held in the core until the acknowledge, which the bus side takes through u_cdc_access.u_sync_ack"
