# Cordoba-TDI chip: sign-off settings shared by the implementation and release 1.3's functional ECO
include = "signoff/cordoba_chip.limits.toml"
patience = 4

# The kit's extra rules are left out, as a release run leaves them out for a design of over 10,000
# cells. In run 14's second full run two of their decks (front-end rules and latch-up, flat and
# single-threaded) were still running after 100 minutes. The main and density decks run.
[decks]
extra_rules = false

# pad cells take their timing and models from the kit's I/O library
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/cordoba_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cordoba_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cordoba_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and the test enables of the inferred clock gates are added at the floorplan; the other modes are covered by the scan shift simulation"

# lockup latches that the scan stitching puts where a chain changes clock edge or domain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1, reset tied high) between chain sections on different clock edges or domains; transparent only in shift"

# Crossings between lane_clk and core_clk, and from the asynchronous pins
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lane_fifo.lane_time_gray", "u_core.u_lane_fifo.lost_toggle", "u_core.u_lane_fifo.read_gray", "u_core.u_lane_fifo.write_gray"]
reason = "the FIFO pointers and the lane cycle count cross in Gray code and the lost-word flags as toggles, each bit through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_lane_fifo.g_entry[*].stored"]
reason = "a FIFO word is read only after its write pointer has passed the synchroniser, and it is held from its write until the read pointer has crossed back"

[[crossing]]
scheme = "synchroniser"
from = ["line_trig"]
stages = 2
reason = "line_trig enters a two-stage synchroniser (sync_2ff); its output feeds the clock wake-up and a retiming register ahead of the edge detect, and no earlier stage feeds logic"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n reaches the core and lane domains only through their reset synchronisers, which release on an edge of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronisers are bypassed so that rst_n resets every flop directly, and shift runs with rst_n held high"

[[crossing]]
scheme = "reset"
from = ["u_core.u_cfg_regs.lane_reset_request", "u_core.u_lane_rst.u_sync.u_stage2"]
reason = "the lane reset request enters the lane domain's reset synchroniser, and the lane reset's release reaches the core through a two-stage synchroniser"

[[crossing]]
scheme = "static"
from = ["chip_id"]
reason = "chip_id is a board strap, fixed before rst_n is released, and only the four flops of u_core.chip_id_sampled sample it"

[[timing.macro_pin]]
name = ["u_pad_out_*/pad"]
reason = "the 10 pF board load is above the output pads' 2.1 pF Liberty limit but inside their tables, which reach 15 pF"

[[coverage.exclude]]
module = "exp_unit"
text = ["7'd73: entry", "7'd74: entry", "7'd75: entry", "7'd76: entry", "7'd77: entry", "7'd78: entry", "7'd79: entry", "7'd80: entry", "7'd81: entry", "7'd82: entry", "7'd83: entry", "7'd84: entry", "7'd85: entry", "7'd86: entry", "7'd87: entry", "7'd88: entry", "7'd89: entry", "7'd90: entry", "7'd91: entry", "7'd92: entry", "7'd93: entry", "7'd94: entry", "7'd95: entry", "7'd96: entry", "7'd97: entry", "7'd98: entry", "7'd99: entry", "7'd100: entry", "7'd101: entry", "7'd102: entry", "7'd103: entry", "7'd104: entry", "7'd105: entry", "7'd106: entry", "7'd107: entry", "7'd108: entry", "7'd109: entry", "7'd110: entry", "7'd111: entry", "7'd112: entry", "7'd113: entry", "7'd114: entry", "7'd115: entry", "7'd116: entry", "7'd117: entry", "7'd118: entry", "7'd119: entry", "7'd120: entry", "7'd121: entry", "7'd122: entry", "7'd123: entry", "7'd124: entry", "7'd125: entry", "7'd126: entry", "7'd127: entry"]
reason = "x is at most 0x7FFF, so the three EXP iterations never read a row above 31, 52 and 72. The model's self-checks test this bound for every x."
