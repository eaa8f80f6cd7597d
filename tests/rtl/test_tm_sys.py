import os
import struct
import sys
import zlib

import pytest

from rtl_sim import ROOT, build_dir, icarus, passed, verilator

sys.path.insert(0, ROOT)
from model import defaults  # noqa: E402

BOARD_MAC = bytes.fromhex("020000544d01")
BOARD_IP = bytes([192, 168, 1, 10])
HOST_MAC = bytes.fromhex("02000000aa01")
HOST_IP = bytes([192, 168, 1, 20])
OTHER_MAC = bytes.fromhex("02000000bb02")
PORT = 50000
HOST_PORT = 40001

OK, BAD_ADDRESS, ACCESS, TIMEOUT, DOWN, BAD_OPCODE, TOO_LONG, TRUNCATED = range(8)
READ, WRITE, BLOCK = 1, 2, 3

SOURCES = ["rtl/eth/tm_sys.v", "rtl/eth/tm_sys_sync.v", "rtl/eth/tm_sys_reset_sync.v",
           "rtl/eth/tm_crc32.v", "rtl/eth/tm_rgmii_io.v", "rtl/eth/tm_mac_rx.v",
           "rtl/eth/tm_mac_tx.v", "rtl/eth/tm_rx_fifo.v", "rtl/eth/tm_sys_engine.v",
           "rtl/eth/tm_mdio.v", "rtl/eth/tm_bridge_src.v", "rtl/eth/tm_bridge_dst.v",
           "rtl/core/tm_core_regs.v", "rtl/core/tm_regs_left.v", "rtl/core/tm_regs_right.v",
           "rtl/spy/tm_spy.v", "tb/unit/eth/tb_tm_sys.v"]

# PACKET MODEL


def checksum(data):
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet(destination, source, ethertype, payload):
    frame = destination + source + struct.pack("!H", ethertype) + payload
    return frame + bytes(max(0, 60 - len(frame)))


def wire(frame, bad_fcs=False):
    fcs = zlib.crc32(frame) ^ (0xFFFFFFFF if bad_fcs else 0)
    return bytes([0x55] * 7 + [0xD5]) + frame + struct.pack("<I", fcs)


def udp(source_mac, destination_mac, source_ip, destination_ip, source_port, destination_port,
        payload, identification=0):
    length = 28 + len(payload)
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, length, identification, 0x4000, 64, 17, 0,
                         source_ip, destination_ip)
    header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
    datagram = struct.pack("!HHHH", source_port, destination_port, 8 + len(payload), 0) + payload
    return ethernet(destination_mac, source_mac, 0x0800, header + datagram)


def arp_request(target_ip):
    body = struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, HOST_MAC, HOST_IP, bytes(6), target_ip)
    return ethernet(b"\xff" * 6, HOST_MAC, 0x0806, body)


def arp_reply():
    body = struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 2, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP)
    return ethernet(HOST_MAC, BOARD_MAC, 0x0806, body)


def request_payload(sequence, operations, magic=0x544D, version=1):
    payload = struct.pack("!HBBI", magic, version, 0, sequence)
    for operation in operations:
        if operation[0] == "raw":
            payload += operation[1]
        elif operation[0] == WRITE:
            payload += struct.pack("!BBHII", WRITE, 0, 1, operation[1], operation[2])
        else:
            payload += struct.pack("!BBHI", operation[0], 0, operation[2] if operation[0] == BLOCK else 1,
                                   operation[1])
    return payload


def to_board(payload, port=PORT):
    return udp(HOST_MAC, BOARD_MAC, HOST_IP, BOARD_IP, HOST_PORT, port, payload)


def from_board(payload):
    return udp(BOARD_MAC, HOST_MAC, BOARD_IP, HOST_IP, PORT, HOST_PORT, payload)


class Reply:
    """Expected reply payload, with a mask for the words the host cannot predict."""

    def __init__(self, sequence):
        self.words = [None, sequence]
        self.free = [False, False]
        self.status = OK

    def operation(self, opcode, address, status, data=(), free=None):
        """free maps a data word index to the mask of the bits that are checked."""
        self.words += [(opcode << 24) | (status << 16) | len(data), address]
        self.free += [None, None]
        for index, value in enumerate(data):
            self.words.append(value)
            self.free.append((free or {}).get(index))
        if self.status == OK:
            self.status = status

    def finish(self, status=None):
        if status is not None and self.status == OK:
            self.status = status
        self.words[0] = 0x544D0100 | self.status
        payload = b"".join(struct.pack("!I", w) for w in self.words)
        frame = from_board(payload)
        mask = bytearray(b"\xff" * len(frame))
        for index, checked in enumerate(self.free):
            if checked is not None:
                start = 42 + 4 * index
                mask[start:start + 4] = struct.pack("!I", checked)
        return frame, bytes(mask)


class Scenario:
    def __init__(self, name):
        self.name = name
        self.rows = []
        self.frames = bytearray()
        self.expected = bytearray()
        self.mask = bytearray()
        self.sequence = 100
        self.answered = 0

    def send(self, frame, action=0):
        self.rows.append((1, len(self.frames), len(frame), action))
        self.frames += frame

    def expect(self, frame, mask=None):
        self.rows.append((3, len(self.expected), len(frame), 0))
        self.expected += frame
        self.mask += mask if mask is not None else b"\xff" * len(frame)

    def row(self, op, a=0, b=0, c=0):
        self.rows.append((op, a, b, c))

    def optional(self, operations, results, wait_ns):
        """A request that may be lost in a reset; a reply, if any, must be the right one."""
        self.sequence += 7
        self.send(wire(to_board(request_payload(self.sequence, operations))))
        reply = Reply(self.sequence)
        for operation, result in zip(operations, results):
            reply.operation(operation[0], operation[1], result[0], result[1])
        frame, mask = reply.finish()
        self.rows.append((12, len(self.expected), len(frame), wait_ns))
        self.expected += frame
        self.mask += mask

    def request(self, operations, results, status=None, action=0, port=PORT):
        """Send one request and expect its reply; results holds (status, data, free) per operation."""
        self.sequence += 7
        self.send(wire(to_board(request_payload(self.sequence, operations), port)), action)
        reply = Reply(self.sequence)
        for operation, result in zip(operations, results):
            result_status, data = result[0], result[1]
            free = result[2] if len(result) > 2 else None
            reply.operation(operation[0] if operation[0] != "raw" else operation[2], operation[1]
                            if operation[0] != "raw" else operation[3], result_status, data, free)
        frame, mask = reply.finish(status)
        self.expect(frame, mask)
        self.answered += 1

    def write_files(self):
        out = build_dir(os.path.join("tm_sys", self.name))
        with open(os.path.join(out, "script.mem"), "w") as f:
            f.write("// Generated by tests/rtl/test_tm_sys.py\n")
            for row in self.rows + [(0, 0, 0, 0)]:
                f.write(" ".join(f"{value:08x}" for value in row) + "\n")
        for name, data in (("frames", self.frames), ("expected", self.expected or b"\0"),
                           ("mask", self.mask or b"\0")):
            with open(os.path.join(out, f"{name}.mem"), "w") as f:
                f.write("// Generated by tests/rtl/test_tm_sys.py\n")
                for start in range(0, len(data), 16):
                    f.write(" ".join(f"{b:02x}" for b in data[start:start + 16]) + "\n")
        return os.path.relpath(out, ROOT)


# SCENARIOS



def protocol():
    s = Scenario("protocol")
    s.send(wire(arp_request(BOARD_IP)))
    s.expect(arp_reply())
    s.send(wire(arp_request(bytes([192, 168, 1, 11]))))
    s.row(4, 20000)

    s.request([(READ, 0x000000)], [(OK, [0x544D0001])])
    s.request([(BLOCK, 0x000000, 0), (READ, 0x000000)], [(OK, []), (OK, [0x544D0001])])
    s.request([(WRITE, 0x000001, 0x12345678), (READ, 0x000001)], [(OK, []), (OK, [0x12345678])])
    weights = defaults.SW[0]
    s.request([(BLOCK, 0x100008, 6)], [(OK, [(wa << 16) | wy for wy, wa in zip(defaults.WY, defaults.WA)])])
    s.request([(BLOCK, 0x100010, 4)],
              [(BAD_ADDRESS, [(weights[1] << 16) | weights[0], (weights[3] << 16) | weights[2],
                              defaults.THR[0]])])
    s.request([(WRITE, 0x100001, 0xA), (WRITE, 0x110000 + 128 + 5, 0xDEADBEEF), (READ, 0x100002),
               (READ, 0x100003), (READ, 0x100004), (READ, 0x110085)],
              [(OK, []), (OK, []), (OK, [0x80000000 | 0x10085], {0: 0xBFFFFFFF}), (OK, [0xA]),
               (OK, [0xDEADBEEF]), (ACCESS, [])])
    s.request([(WRITE, 0x10000B, (33 << 16) | 517), (WRITE, 0x10001A, 0x00ABCDEF), (WRITE, 0x100019, 0x0FFF0123),
               (BLOCK, 0x10000A, 3), (BLOCK, 0x100018, 3)],
              [(OK, []), (OK, []), (OK, []),
               (OK, [(defaults.WA[2] << 16) | defaults.WY[2], (33 << 16) | 517,
                     (defaults.WA[4] << 16) | defaults.WY[4]]),
               (OK, [(defaults.SW[2][1] << 16) | defaults.SW[2][0], 0x0FFF0123, 0x00ABCDEF])])
    s.request([(READ, 0x500000), (READ, 0x01000000), (WRITE, 0x000000, 1), (WRITE, 0x100020, 1)],
              [(BAD_ADDRESS, []), (BAD_ADDRESS, []), (ACCESS, []), (ACCESS, [])])
    s.request([(BLOCK, 0x200000, 4), (BLOCK, 0x30001C, 2), (BLOCK, 0x300020, 7)],
              [(OK, [0xA0000000, 0xC0000000, 0xA0000001, 0xC0000001]),
               (OK, [0xA000001D, 0xC000001D]),
               (OK, [0x8000005A, 3, 7, 2500, 16, 0, 0x3FFFFFFF])])
    s.request([(WRITE, 0x300023, 1234), (READ, 0x300023), (WRITE, 0x300020, 5), (READ, 0x20001E)],
              [(OK, []), (OK, [1234]), (ACCESS, []), (BAD_ADDRESS, [])])
    s.request([(READ, 0x000000), ("raw", struct.pack("!BBHI", 9, 0, 1, 0x10), 9, 0x10),
               (READ, 0x000000)],
              [(OK, [0x544D0001]), (BAD_OPCODE, [])])
    s.request([(READ, 0x000001), ("raw", bytes(5), 0, 0)], [(OK, [0x12345678])], status=TRUNCATED)
    s.request([(READ, 0x000001), ("raw", struct.pack("!BBHIH", WRITE, 0, 1, 0x000001, 0xABCD), 0, 0)],
              [(OK, [0x12345678])], status=TRUNCATED)
    s.request([(BLOCK, 0x100000, 400)], [], status=TOO_LONG)

    s.sequence += 7
    s.send(wire(to_board(request_payload(s.sequence, [(READ, 0)], magic=0x1234))))
    s.send(wire(to_board(request_payload(s.sequence, [(READ, 0)]), port=PORT + 1)))
    s.send(wire(to_board(request_payload(s.sequence, [(READ, 0)])), bad_fcs=True))
    s.send(wire(udp(HOST_MAC, OTHER_MAC, HOST_IP, BOARD_IP, HOST_PORT, PORT,
                    request_payload(s.sequence, [(READ, 0)]))))
    s.row(4, 20000)
    s.request([(READ, 0x000007), (READ, 0x000005), (READ, 0x000006)],
              [(OK, [1]), (OK, [1]), (OK, [s.answered])])

    s.row(8, 3)
    s.request([(BLOCK, 0x410000, 10), (READ, 0x41001C), (READ, 0x41001D)],
              [(OK, [w if h == 0 else 5 for w in range(5) for h in range(2)]),
               (OK, [(2 << 16) | 4]), (OK, [5])])
    s.request([(WRITE, 0x400000, 1)], [(OK, [])])
    s.row(2, 2000)
    s.request([(READ, 0x400000), (READ, 0x400001), (READ, 0x400002), (READ, 0x400010),
               (READ, 0x400011)],
              [(OK, [1]), (OK, [0x3FFFFFFF]), (OK, [0xF]), (OK, [0x80000003]), (OK, [0x80000000])])
    s.request([(WRITE, 0x400000, 0), (READ, 0x400000)], [(OK, []), (OK, [0])])

    s.request([(WRITE, 0x00000B, (2 << 26) | (1 << 21) | (2 << 16))], [(OK, [])])
    s.row(2, 40000)
    s.request([(READ, 0x00000C), (READ, 0x000008), (READ, 0x000009), (READ, 0x00000A)],
              [(OK, [0x0000FFFF]), (OK, [0x0200]), (OK, [0x00544D01]), (OK, [0xC0A8010A])])
    return s


def bridge_timeout():
    s = Scenario("bridge_timeout")
    s.request([(WRITE, 0x100001, 3), (READ, 0x100001)], [(OK, []), (OK, [3])])
    s.row(5, 1)
    s.row(2, 2000)
    s.request([(READ, 0x100001)], [(TIMEOUT, [])])
    s.request([(WRITE, 0x100001, 5), (READ, 0x000002)],
              [(DOWN, []), (OK, [0x00010616])])
    s.row(5, 0)
    s.row(2, 3000)
    s.request([(WRITE, 0x100001, 7), (READ, 0x100001)], [(OK, []), (OK, [7])])

    # a stopped clock, with the stale request executed when it restarts
    s.row(6, 0)
    s.row(2, 1000)
    s.request([(READ, 0x100001)], [(TIMEOUT, [])])
    s.request([(WRITE, 0x100001, 9)], [(DOWN, [])])
    s.row(6, 1)
    s.row(2, 3000)
    s.request([(READ, 0x100001), (WRITE, 0x100001, 11), (READ, 0x100001)],
              [(OK, [7]), (OK, []), (OK, [11])])
    return s


def fifo_reset(action):
    s = Scenario("rx_reset" if action == 1 else "sys_reset")
    first = udp(HOST_MAC, OTHER_MAC, HOST_IP, BOARD_IP, HOST_PORT, PORT, bytes(600 - 42))
    filler = udp(HOST_MAC, OTHER_MAC, HOST_IP, BOARD_IP, HOST_PORT, PORT, bytes(700 - 42))
    tail = udp(HOST_MAC, OTHER_MAC, HOST_IP, BOARD_IP, HOST_PORT, PORT, bytes(150 - 42))
    value_a, value_b = 0xAAAA0005, 0xBBBB0005
    s.send(wire(first))
    s.request([(WRITE, 0x000001, value_a), (WRITE, 0x100001, 0), (WRITE, 0x110005, value_a)],
              [(OK, []), (OK, []), (OK, [])])
    s.send(wire(filler))
    s.send(wire(filler))
    s.request([(WRITE, 0x000001, value_b), (WRITE, 0x100001, 0), (WRITE, 0x110005, value_b)],
              [(OK, []), (OK, []), (OK, [])])
    s.send(wire(tail))
    s.row(2, 5000)
    s.sequence += 7
    s.send(wire(to_board(request_payload(s.sequence, [(WRITE, 0x000001, 0xBAD0BAD0)]))),
           action=(action << 28) | 30)
    s.row(4, 20000)
    s.request([(READ, 0x000001), (READ, 0x100004)], [(OK, [value_b]), (OK, [value_b])])
    s.row(7, 2, value_b)
    return s


def counters():
    s = Scenario("counters")
    flags, drops = 0b0000101, (1 << 29) | 1
    s.row(9, 5, flags, drops)
    s.request([(READ, 0x100020), (BLOCK, 0x100021, 7), (BLOCK, 0x100040, 30)],
              [(OK, [5]), (OK, [5 if (flags >> f) & 1 else 0 for f in range(7)]),
               (OK, [5 if (drops >> n) & 1 else 0 for n in range(30)])])

    # reads while events arrive every 48 core cycles wait for the counter walk
    s.row(10, 40, flags, drops)
    for _ in range(6):
        s.request([(READ, 0x100020), (READ, 0x100040)], [(OK, [0], {0: 0}), (OK, [0], {0: 0})])
    s.row(2, 20000)
    s.request([(READ, 0x100020), (READ, 0x100021), (READ, 0x10005D)], [(OK, [45]), (OK, [45]), (OK, [45])])

    s.row(5, 1)
    s.row(2, 1000)
    s.row(5, 0)
    s.row(2, 2000)
    s.request([(READ, 0x100020), (READ, 0x100040), (READ, 0x100027)], [(OK, [0]), (OK, [0]), (OK, [0])])
    return s


def reset_edges():
    """Frames that start from 40 ns before to 80 ns after a 200 ns reset of either domain ends."""
    s = Scenario("reset_edges")
    for kind in (1, 2):
        for start in range(160, 288, 8):
            s.row(11, kind, 200)
            s.row(2, start)
            s.optional([(WRITE, 0x000001, start), (READ, 0x000001)], [(OK, []), (OK, [start])], 20000)
        s.request([(WRITE, 0x000001, 0xFEED0000 + kind), (READ, 0x000001), (READ, 0x100001)],
                  [(OK, []), (OK, [0xFEED0000 + kind]), (OK, [0])])
    return s


def spy_pointers():
    """Every SPY_POINTER word after events of a different count on each spy lane, one lane wrapped."""
    s = Scenario("spy_pointers")
    counts = [100 if lane == 7 else 1 + (7 * lane) % 20 for lane in range(34)]
    for lane, count in enumerate(counts):
        s.row(13, lane, count)
    s.request([(WRITE, 0x400000, 1)], [(OK, [])])
    s.row(2, 2000)
    s.request([(BLOCK, 0x400010, 34), (READ, 0x400001), (READ, 0x400002)],
              [(OK, [0x80000000 | ((count >= 96) << 30) | (count % 96) for count in counts]),
               (OK, [0x3FFFFFFF]), (OK, [0xF])])
    s.request([(WRITE, 0x400000, 0)], [(OK, [])])
    s.row(2, 2000)
    s.request([(BLOCK, 0x400010, 34)], [(OK, [0] * 34)])
    return s


SCENARIOS = {"protocol": protocol, "spy_pointers": spy_pointers, "counters": counters, "reset_edges": reset_edges, "bridge_timeout": bridge_timeout,
             "rx_reset": lambda: fifo_reset(1), "sys_reset": lambda: fifo_reset(2)}


@pytest.mark.parametrize("name", sorted(SCENARIOS))
def test_tm_sys_icarus(name):
    folder = SCENARIOS[name]().write_files()
    log = icarus(f"tm_sys/{name}", SOURCES, "tb_tm_sys", plusargs=[f"dir={folder}"], tag=name)
    assert passed(log, "tm_sys"), log[-3000:]


def test_tm_sys_with_io_cells():
    """The protocol case through IDDRX1F and ODDRX1F, with the project's models of the cells."""
    cells = ["sim/primitives/IDDRX1F.v", "sim/primitives/ODDRX1F.v"]
    for cell in cells:
        assert os.path.exists(os.path.join(ROOT, cell)), f"{cell} is missing"
    folder = SCENARIOS["protocol"]().write_files()
    log = icarus("tm_sys/protocol", SOURCES + cells, "tb_tm_sys", defines=["SYNTHESIS"],
                 plusargs=[f"dir={folder}"], tag="io_cells")
    assert passed(log, "tm_sys"), log[-3000:]


def test_tm_sys_verilator():
    folder = SCENARIOS["protocol"]().write_files()
    log = verilator("tm_sys/protocol", SOURCES, "tb_tm_sys", plusargs=[f"dir={folder}"])
    assert passed(log, "tm_sys"), log[-3000:]


def run_broken(name, path, edits, scenario):
    """Run a scenario on a copy of one source file with each (old, new) edit made once."""
    out = build_dir(f"tm_sys/broken_{name}")
    broken = os.path.join(out, os.path.basename(path))
    with open(os.path.join(ROOT, path)) as f:
        text = f.read()
    for old, new in edits:
        assert old in text
        text = text.replace(old, new)
    with open(broken, "w") as f:
        f.write(text)
    sources = [os.path.relpath(broken, ROOT) if s.endswith(path) else s for s in SOURCES]
    folder = SCENARIOS[scenario]().write_files()
    return icarus(f"tm_sys/broken_{name}", sources, "tb_tm_sys", plusargs=[f"dir={folder}"], tag=scenario)


def test_pointer_check_catches_missing_lane():
    """The spy pointer case fails on a copy of tm_sys whose pointer merge leaves out lane 33."""
    log = run_broken("pointer", "rtl/eth/tm_sys.v", [("for (member = 0; member < 34; member = member + 1)",
                                                      "for (member = 0; member < 33; member = member + 1)")],
                     "spy_pointers")
    assert "tm_sys" in log and not passed(log, "tm_sys"), log[-3000:]


@pytest.mark.parametrize("name", ["rx_reset", "sys_reset"])
def test_fifo_check_catches_one_sided_reset(name):
    """The FIFO reset check fails on a copy of the FIFO whose sides reset alone."""
    log = run_broken(name, "rtl/eth/tm_rx_fifo.v",
                     [(".async_reset (write_domain_reset | read_reset_copy)", ".async_reset (write_domain_reset)"),
                      (".async_reset (read_domain_reset | write_domain_reset)", ".async_reset (read_domain_reset)")],
                     name)
    assert "tm_sys" in log and not passed(log, "tm_sys"), log[-3000:]


def test_decode_check_catches_late_compares():
    """The decode check fails on a copy of tm_sys that takes its wide compares from access_address, a cycle late."""
    log = run_broken("decode", "rtl/eth/tm_sys.v", [("wire [19:0] next_offset = issue_address[19:0];",
                                                     "wire [19:0] next_offset = access_address[19:0];")],
                     "protocol")
    assert "FAIL decode of address" in log and not passed(log, "tm_sys"), log[-3000:]


def test_accessing_check_catches_stray_flag():
    """The engine flag check fails on a copy of the engine that raises accessing for an empty block read."""
    log = run_broken("accessing", "rtl/eth/tm_sys_engine.v",
                     [("accessing <= operation_fits && operation_known && !operation_empty && !flush;",
                       "accessing <= operation_fits && operation_known && !flush;")],
                     "protocol")
    assert "FAIL engine accessing flag" in log and not passed(log, "tm_sys"), log[-3000:]
