import pytest

import test_tm_sys as harness
from rtl_sim import broken_copy, build_dir, icarus, passed

OK, BAD_ADDRESS, ACCESS, TIMEOUT = harness.OK, harness.BAD_ADDRESS, harness.ACCESS, harness.TIMEOUT
READ, WRITE, BLOCK = harness.READ, harness.WRITE, harness.BLOCK
ANY = {0: 0}
MDIO_READ = (2 << 26) | (1 << 21) | (2 << 16)


def register_map():
    s = harness.Scenario("interface_map")

    # system registers after reset; CLOCK_STATUS is checked on its lock bits only
    s.request([(BLOCK, 0x000000, 14)],
              [(BAD_ADDRESS, [0x544D0001, 0, 0b110, 0, 1, 0, 0, 0, 0x0200, 0x00544D01, 0xC0A8010A, 0, 0],
                {2: 0x7})])
    s.request([(WRITE, 0x000000, 1), (WRITE, 0x000002, 1), (WRITE, 0x000007, 1), (WRITE, 0x00000C, 1),
               (READ, 0x0FFFFF), (READ, 0x500000), (READ, 0xF00000), (READ, 0x01000000), (READ, 0x80000000)],
              [(ACCESS, []), (ACCESS, []), (ACCESS, []), (ACCESS, []), (BAD_ADDRESS, []), (BAD_ADDRESS, []),
               (BAD_ADDRESS, []), (BAD_ADDRESS, []), (BAD_ADDRESS, [])])

    # lane registers of both sides, through their bridges
    s.request([(BLOCK, 0x20001C, 3), (WRITE, 0x200000, 1), (READ, 0x200020)],
              [(BAD_ADDRESS, [0xA000000E, 0xC000000E]), (ACCESS, []), (BAD_ADDRESS, [])])
    s.request([(BLOCK, 0x300020, 9), (WRITE, 0x300020, 1), (WRITE, 0x300021, 1), (WRITE, 0x300022, 1),
               (WRITE, 0x30001D, 1), (READ, 0x30001E), (READ, 0x300040), (WRITE, 0x300027, 1)],
              [(BAD_ADDRESS, [0x8000005A, 3, 7, 2500, 16, 0, 0x3FFFFFFF, 9]), (ACCESS, []), (ACCESS, []),
               (ACCESS, []), (ACCESS, []), (BAD_ADDRESS, []), (BAD_ADDRESS, []), (ACCESS, [])])

    # core holes and write-only entries
    s.request([(READ, 0x100005), (READ, 0x100013), (READ, 0x100028), (READ, 0x10005E), (READ, 0x110000),
               (READ, 0x120180), (READ, 0x130000)],
              [(BAD_ADDRESS, []), (BAD_ADDRESS, []), (BAD_ADDRESS, []), (BAD_ADDRESS, []), (ACCESS, []),
               (BAD_ADDRESS, []), (BAD_ADDRESS, [])])

    # spy control, pointers and the edges of the data window
    s.request([(BLOCK, 0x400000, 4), (READ, 0x40000F), (BLOCK, 0x400010, 35)],
              [(BAD_ADDRESS, [0, 0, 0]), (BAD_ADDRESS, []), (BAD_ADDRESS, [0] * 34)])
    s.request([(READ, 0x4187BF), (READ, 0x4103C0), (READ, 0x418800), (READ, 0x420000), (WRITE, 0x400001, 1),
               (WRITE, 0x400010, 1), (WRITE, 0x410000, 1), (WRITE, 0x4187BF, 1)],
              [(OK, [0], ANY), (BAD_ADDRESS, []), (BAD_ADDRESS, []), (BAD_ADDRESS, []), (ACCESS, []),
               (ACCESS, []), (ACCESS, []), (ACCESS, [])])

    # configuration survives a system reset, counters restart
    s.request([(WRITE, 0x000001, 0x5A5A0001), (WRITE, 0x00000B, 0x0ABCDEF), (WRITE, 0x400000, 1),
               (READ, 0x00000C)],
              [(OK, []), (OK, []), (OK, []), (OK, [0])])
    s.row(11, 2, 200)
    s.row(2, 3000)
    s.request([(READ, 0x000001), (READ, 0x00000B), (READ, 0x400000), (READ, 0x00000C), (READ, 0x000006),
               (READ, 0x000004)],
              [(OK, [0x5A5A0001]), (OK, [0x0ABCDEF]), (OK, [1]), (OK, [0]), (OK, [0]), (OK, [1])])
    return s


def shared_requests():
    s = harness.Scenario("interface_shared")

    # A second request that arrives while the first runs waits for it whole.
    first = harness.request_payload(201, [(WRITE, 0x000001, 0xA), (BLOCK, 0x410000, 200), (READ, 0x000001)])
    second = harness.request_payload(202, [(WRITE, 0x000001, 0xB), (BLOCK, 0x410000, 350), (READ, 0x000001)])
    s.send(harness.wire(harness.to_board(first)))
    s.send(harness.wire(harness.udp(harness.HOST_MAC, harness.BOARD_MAC, bytes([192, 168, 1, 21]),
                                    harness.BOARD_IP, 40002, harness.PORT, second)))
    for sequence, value, count, peer in ((201, 0xA, 200, harness.HOST_IP), (202, 0xB, 350, bytes([192, 168, 1, 21]))):
        reply = harness.Reply(sequence)
        reply.operation(WRITE, 0x000001, OK)
        reply.operation(BLOCK, 0x410000, OK, [0] * count, {n: 0 for n in range(count)})
        reply.operation(READ, 0x000001, OK, [value])
        frame, mask = reply.finish()
        if sequence == 202:
            # the reply goes back to the address and port that the request came from
            frame = harness.udp(harness.BOARD_MAC, harness.HOST_MAC, harness.BOARD_IP, peer, harness.PORT, 40002,
                                frame[42:])
        s.expect(frame, mask)
    s.request([(READ, 0x000001)], [(OK, [0xB])])

    # TABLE_HIGH is shared, so the last writer gives the top bits
    s.request([(WRITE, 0x100001, 5)], [(OK, [])])
    s.request([(WRITE, 0x100001, 9), (WRITE, 0x110005, 0x11111111)], [(OK, []), (OK, [])])
    s.request([(WRITE, 0x110006, 0x22222222), (READ, 0x100003), (READ, 0x100002)],
              [(OK, []), (OK, [9]), (OK, [0xC0010006])])

    # MDIO: busy shows at the next operation, a command while busy is stored
    # but starts nothing, and an operation code of 00 or 11 starts nothing
    s.request([(WRITE, 0x00000B, MDIO_READ), (READ, 0x00000C), (WRITE, 0x00000B, (1 << 26) | 0x1234),
               (READ, 0x00000B), (READ, 0x00000C)],
              [(OK, []), (OK, [0x80000000], {0: 0x80000000}), (OK, []), (OK, [0x04001234]),
               (OK, [0x80000000], {0: 0x80000000})])
    s.row(2, 36000)
    s.request([(READ, 0x00000C), (WRITE, 0x00000B, 0x0ABCDEF), (READ, 0x00000C), (WRITE, 0x00000B, 0xFABCDEF),
               (READ, 0x00000C)],
              [(OK, [0x0000FFFF]), (OK, []), (OK, [0x0000FFFF]), (OK, []), (OK, [0x0000FFFF])])
    return s


SCENARIOS = {"map": register_map, "shared": shared_requests}


def run(name, sources=harness.SOURCES, folder_name=None):
    folder = SCENARIOS[name]().write_files()
    return icarus(folder_name or f"tm_sys/interface_{name}", sources, "tb_tm_sys", plusargs=[f"dir={folder}"],
                  tag=name)


@pytest.mark.parametrize("name", sorted(SCENARIOS))
def test_interface_requests(name):
    log = run(name)
    assert passed(log, "tm_sys"), log[-3000:]


# One fault per scenario that the scenario must catch.
BROKEN = {
    "map": ("rtl/core/tm_regs_right.v", "bus_address[5:0] <= 6'h27", "bus_address[5:0] <= 6'h28"),
    "shared": ("rtl/eth/tm_mdio.v", "wire load = !active && start && (command[27:26] == 2'b01 || command[27:26] == 2'b10);",
               "wire load = !active && start;"),
}


@pytest.mark.parametrize("name", sorted(BROKEN))
def test_interface_requests_catch_fault(name):
    path, old, new = BROKEN[name]
    sources = broken_copy(build_dir(f"tm_sys/interface_broken_{name}"), harness.SOURCES, path, old, new)
    log = run(name, sources, f"tm_sys/interface_broken_{name}")
    assert "tm_sys" in log and not passed(log, "tm_sys"), log[-3000:]
