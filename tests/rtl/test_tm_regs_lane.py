import pytest

from rtl_sim import broken_copy, build_dir, icarus, passed, verilator

LEFT = "rtl/core/tm_regs_left.v"
RIGHT = "rtl/core/tm_regs_right.v"
SOURCES = [LEFT, RIGHT, "tb/unit/lane/tb_tm_regs_lane.v"]
TOP = "tb_tm_regs_lane"
NAMES = {0: "tm_regs_left", 1: "tm_regs_right"}

# Reset values that differ from the build in every field and in the sign bit of SIDE_OFFSET
OTHER_DEFAULTS = {"OVERRIDE": 1, "ALIGN_TIMEOUT_RESET": 0xA5C3, "SKEW_WINDOW_RESET": 0x81,
                  "SIDE_OFFSET_RESET": 0xFE}


@pytest.mark.parametrize("side", [0, 1])
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_regs_lane_icarus(side, seed):
    log = icarus("tm_regs_lane", SOURCES, TOP, params={"RIGHT": side, "SEED": seed},
                 tag=f"{NAMES[side]}_seed{seed}")
    assert passed(log, NAMES[side]), log[-3000:]


def test_regs_right_other_defaults_icarus():
    log = icarus("tm_regs_lane", SOURCES, TOP, params={"RIGHT": 1, "SEED": 4, **OTHER_DEFAULTS},
                 tag="tm_regs_right_other_defaults")
    assert passed(log, "tm_regs_right"), log[-3000:]


@pytest.mark.parametrize("side", [0, 1])
def test_regs_lane_verilator(side):
    params = {"RIGHT": side, "SEED": 5, "REQUESTS": 6000}
    if side:
        params.update(OTHER_DEFAULTS)
    folder = build_dir(f"tm_regs_lane/{NAMES[side]}")
    log = verilator("tm_regs_lane", SOURCES, TOP, params=params, folder=folder)
    assert passed(log, NAMES[side]), log[-3000:]


MUTANTS = {
    # address 0x1E answers as lane 15
    "left_bound": (0, LEFT, "bus_address[4:0] < 5'd30", "bus_address[4:0] <= 5'd30"),
    # address bit 5 is not decoded
    "left_alias": (0, LEFT, "bus_address[19:5] == 15'd0", "bus_address[19:6] == 14'd0"),
    # bus_ready stays high after the first answer
    "left_ready_held": (0, LEFT, "        bus_ready <= 1'b0;\n        if (rst) begin",
                        "        if (rst) begin\n            bus_ready <= 1'b0;"),
    # a write to a status word is accepted
    "left_write": (0, LEFT, "bus_error <= ACCESS;", "bus_error <= OK;"),
    # END_ENABLE bit 29 is lost on a write
    "right_mask": (1, RIGHT, "request_wdata    <= bus_wdata[29:0];",
                   "request_wdata    <= {1'b0, bus_wdata[28:0]};"),
    # END_ENABLE comes up with lane 29 missing
    "right_default": (1, RIGHT, "end_enable    = 30'h3FFFFFFF;", "end_enable    = 30'h1FFFFFFF;"),
    # address 0x28 answers as INPUT_END
    "right_bound": (1, RIGHT, "bus_address[5:0] <= 6'h27", "bus_address[5:0] <= 6'h28"),
    # a write to LATE_COUNT lands in END_ENABLE
    "right_read_only": (1, RIGHT, "bus_address[2:0] >= 3'd3 && bus_address[2:0] != 3'd7",
                        "bus_address[2:0] >= 3'd3"),
    # a request in the last reset cycle is answered after the release
    "right_reset_request": (1, RIGHT, "request_valid    <= bus_valid && !rst;",
                            "request_valid    <= bus_valid;"),
    # END_ENABLE returns to its default on a lane reset
    "right_reset_config": (1, RIGHT,
                           "            bus_rdata <= 32'd0;\n"
                           "        end else if (request_valid)",
                           "            bus_rdata <= 32'd0;\n"
                           "            end_enable <= 30'h3FFFFFFF;\n"
                           "        end else if (request_valid)"),
}


@pytest.mark.parametrize("name", sorted(MUTANTS))
def test_broken_regs_are_caught(name):
    side, path, old, new = MUTANTS[name]
    folder = build_dir(f"tm_regs_lane/broken_{name}")
    sources = broken_copy(folder, SOURCES, path, old, new)
    log = icarus(f"tm_regs_lane/broken_{name}", sources, TOP, params={"RIGHT": side}, tag=name,
                 folder=folder)
    assert f"FAIL {NAMES[side]}" in log and not passed(log, NAMES[side]), log[-3000:]
