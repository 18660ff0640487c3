# Kenora-RX sign-off settings that both speed grades share

# Test ports
# The test controller's budgets. In functional use the scan ports only need a bounded path; in shift mode the
# functional ports stay timed on scan_clk with the register port's share of a 40 ns cycle.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["adc_data*", "cfg_*", "dec_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The IR feed points are generated from the final DEF; they must match the grid that was built.
[[rebuilt]]
committed = "signoff/kenora_rx.sources.toml"
built = "$results/sources.toml"

[decks]
extra_rules = false

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_fifo[*].u_fifo.read_gray", "g_fifo[*].u_fifo.write_gray", "g_fifo[*].u_fifo.overflow_toggle"]
reason = "Gray-coded FIFO pointers, and the overflow toggle that changes once per dropped word"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.access_request", "u_cfg_bridge.apply_request", "u_cfg_bridge.apply_ack"]
reason = "four-phase request and acknowledge of the access and apply handshakes (the access acknowledge is listed below)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.status_core"]
reason = "status bits, each a level or sticky bit synchronized on its own; the register page says that bits can be seen one read apart"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "adc_rst_n"]
modes = ["func"]
reason = "each reset pin enters the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_adc_reset.stage_second", "u_cfg_reset.stage_second", "u_core_reset.stage_second"]
modes = ["func"]
reason = "a domain's synchronized reset reaches the other domains only as a reset-active flag through their own two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.shadow_*"]
reason = "shadow registers are held while an apply is pending (writes are refused) and the core copies them only after its synchronized apply request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.access_write", "u_cfg_bridge.access_wdata", "u_cfg_bridge.access_address"]
reason = "held for the whole access handshake and taken by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.answer_rdata", "u_cfg_bridge.answer_error"]
reason = "held by the core while its acknowledge is high and taken by the cfg side only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["g_fifo[*].u_fifo.g_storage[*].value"]
reason = "FIFO words are written before the Gray write pointer that announces them and read only after it arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.access_ack"]
to = ["u_cfg_bridge.u_cfg_side_sync.stage_first"]
reason = "access acknowledge of the four-phase handshake"

# The raw acknowledge is also sampled beside its synchronizer while the request is pending, and the sample is
# used only after the synchronized acknowledge has been high for two cycles. It tells whether a core reset
# cleared the acknowledge just before it was seen, in which case the answer is refused.
[[crossing]]
scheme = "other"
from = ["u_cfg_bridge.access_ack"]
to = ["u_cfg_bridge.captured_valid"]
reason = "a second sample of the raw acknowledge, read only two cycles after the synchronized one, to detect an acknowledge lost to a core reset"
