# Floorplan and scan settings

import re

# Instances
STATE_BANKS = [f"u_state_store.u_state_bank{n}.u_macro" for n in range(4)]
CANDIDATE_BANKS = [f"u_state_store.u_cand_bank{n}.u_macro" for n in range(2)]
COMMIT_BANK = "u_state_store.u_commit_bank.u_macro"
LINK_RAM = "u_state_store.u_link_ram.u_macro"
LANE_MAP = "u_return.u_lane_map.u_macro"
MACRO_MASTERS = {
    **{name: "fakeram_256x128" for name in STATE_BANKS},
    **{name: "fakeram_256x64" for name in CANDIDATE_BANKS},
    COMMIT_BANK: "fakeram_256x64",
    LINK_RAM: "fakeram7_256x32",
    LANE_MAP: "fakeram7_64x256",
}


def find_macros(block):
    """Map each planned macro name to its instance.

    A bank array built by a generate loop names bank n g_state[n].u_state_bank
    rather than u_state_bankn, so a name that is not found as written matches
    the one instance of its master under the same unit whose name holds both
    the wrapper's stem and the bank number.
    """
    instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts() if inst.isBlock()}
    found = {}
    for name, master in MACRO_MASTERS.items():
        if name in instances:
            found[name] = instances[name]
            continue
        unit, wrapper, _ = name.split(".")
        stem, index = re.fullmatch(r"(u_[a-z_]+?)(\d*)", wrapper).groups()
        matches = [inst for full, inst in instances.items()
                   if inst.getMaster().getName() == master and full.startswith(unit + ".")
                   and stem in full and (not index or index in re.findall(r"\d+", full))]
        if len(matches) == 1:
            found[name] = matches[0]
    return found


TEX_STAGES = {"tex_stage1": "u_tex_pipe.u_stage1.", "tex_stage2": "u_tex_pipe.u_stage2."}
RESET_SYNCS = ["u_reset_sync.", "u_reg_reset_sync."]

# Outline
# Until RTL freeze CORE_SIDE is None, and the core follows the cell area.
CORE_SIDE = 203.04
UTILISATION = 0.52
ADDED_CELLS = 9500
ADDED_CELL_MASTER = "BUFx2_ASAP7_75t_L"
GRID = 2.16
CORE_MARGIN = 2.16

# Macros
EDGE_CLEARANCE = 14.0
KEEP_OUT = 2.0
CHANNEL_WIDTH = 24.0
ORIENTATIONS = ("R0", "MY")

# Hold buffer strips
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER_MASTER = "BUFx2_ASAP7_75t_L"
HOLD_STRIP_FILL = 0.5
HOLD_ROOM_MASTER = "FILLERxp5_ASAP7_75t_L"

# Fences
FENCE_WIDTH = 6.48

# Rows and taps
SITE = "asap7sc7p5t"
TAP_MASTER = "TAPCELL_ASAP7_75t_R"
TAP_DISTANCE = 25
ROW_MIN_WIDTH = 14.0

# Pins
VERTICAL_PIN_LAYERS = ("M5", "M7")
HORIZONTAL_PIN_LAYERS = ("M4", "M6")
PIN_SIDES = {
    "intake_": "north",
    "resume_": "north",
    "dispatch_": "south",
    "verdict_": "south",
    "tex_in_": "west",
    "tex_out_": "east",
    "reg_": "east",
    "scan_": "east",
    "clk": "east",
    "rst_n": "east",
    "test_mode": "east",
}
TOP_SIGNAL_LAYER = "M7"

# Scan
SCAN_ENABLE = "scan_en"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
CHAIN_CLOCKS = {**{chain: "clk" for chain in range(16)}, 16: "reg_clk"}
CHAIN_BALANCE = 2
