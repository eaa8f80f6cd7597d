"""Host side of the Ethernet link: request frames and the replies expected from the board."""
import os
import zlib

HOST_MAC = bytes.fromhex("020000000001")
HOST_IP = bytes([192, 168, 1, 1])
HOST_PORT = 40000
BOARD_MAC = bytes.fromhex("020000544D01")
BOARD_IP = bytes([192, 168, 1, 10])
BOARD_PORT = 50000

PREAMBLE = bytes([0x55] * 7 + [0xD5])
MIN_BODY = 60
MAGIC = 0x544D
VERSION = 1

READ, WRITE, BLOCK = 1, 2, 3
OK, BAD_ADDRESS, ACCESS, TIMEOUT, DOWN = 0, 1, 2, 3, 4

# Registers used by the cases.
ID = 0x000000
SCRATCH = 0x000001
LANE_ENABLE = 0x100000
LANES_ALL = 0x3FFFFFFF
TABLE_HIGH = 0x100001
TABLE_LAST_ADDRESS = 0x100002
TABLE_LAST_HIGH = 0x100003
TABLE_LAST_LOW = 0x100004
WINDOW_0 = 0x100008
DROP_COUNT = 0x100040
GEOM = 0x110000
LANE_STATUS_LEFT = 0x200000
LANE_STATUS_RIGHT = 0x300000
ALIGN_TIMEOUT = 0x300023
SPY_FREEZE = 0x400000
SPY_ACK_INPUT = 0x400001
SPY_ACK_OUTPUT = 0x400002
SPY_POINTER = 0x400010
SPY_DATA = 0x410000
ID_VALUE = 0x544D0001

# The time the host allows for one request and its reply, in ns.
TURNAROUND_NS = 20000

# Spy read rate that the interface states (UDP request and reply, Timing):
# one request of 364 reads every 20 us.
STREAM_READS = 364
STREAM_PERIOD_NS = 20000


class ProtocolError(Exception):
    pass


# FRAMES

def ethernet(destination, source, ethertype, payload):
    """Preamble, header, payload padded to the minimum, and the frame check sequence."""
    body = destination + source + ethertype.to_bytes(2, "big") + payload
    body += bytes(max(0, MIN_BODY - len(body)))
    return PREAMBLE + body + zlib.crc32(body).to_bytes(4, "little")


def checksum(data):
    total = sum(int.from_bytes(data[i:i + 2], "big") for i in range(0, len(data), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ipv4_udp(source_ip, destination_ip, source_port, destination_port, payload, dont_fragment):
    udp = (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
           + (8 + len(payload)).to_bytes(2, "big") + bytes(2) + payload)
    header = bytearray(bytes.fromhex("4500") + (20 + len(udp)).to_bytes(2, "big") + bytes(2)
                       + (0x4000 if dont_fragment else 0).to_bytes(2, "big") + bytes([64, 17]) + bytes(2)
                       + source_ip + destination_ip)
    header[10:12] = checksum(bytes(header)).to_bytes(2, "big")
    return bytes(header) + udp


def arp(operation, sender_mac, sender_ip, target_mac, target_ip):
    return (bytes.fromhex("000108000604") + operation.to_bytes(2, "big")
            + sender_mac + sender_ip + target_mac + target_ip)


def known_mask(frame, known):
    """Compare the first ``known`` bytes after the preamble, not the padding or the FCS.

    The PHY model checks the FCS of every reply itself.
    """
    return [0xFF] * (len(PREAMBLE) + known) + [0x00] * (len(frame) - len(PREAMBLE) - known)


# EXCHANGES

def arp_exchange():
    request = ethernet(b"\xff" * 6, HOST_MAC, 0x0806, arp(1, HOST_MAC, HOST_IP, bytes(6), BOARD_IP))
    reply = ethernet(HOST_MAC, BOARD_MAC, 0x0806, arp(2, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP))
    return request, reply, known_mask(reply, 14 + 28)


def operation(opcode, address, data=None, count=1):
    body = bytes([opcode, 0]) + count.to_bytes(2, "big") + address.to_bytes(4, "big")
    return body + (data.to_bytes(4, "big") if opcode == WRITE else b"")


def result(opcode, address, status=OK, words=(), masks=None):
    """Expected result bytes and their mask; a word mask of 0 leaves that word open."""
    masks = masks if masks is not None else [0xFFFFFFFF] * len(words)
    body = bytes([opcode, status]) + len(words).to_bytes(2, "big") + address.to_bytes(4, "big")
    body += b"".join(word.to_bytes(4, "big") for word in words)
    mask = [0xFF] * 8 + [byte for word_mask in masks for byte in word_mask.to_bytes(4, "big")]
    return body, mask


REPLY_RESULTS = len(PREAMBLE) + 14 + 20 + 8 + 8   # first result byte in a reply frame


def register_exchange(sequence, operations, results, status=OK):
    """A request datagram and the reply it must get, with the reply's byte mask."""
    payload = MAGIC.to_bytes(2, "big") + bytes([VERSION, 0]) + sequence.to_bytes(4, "big")
    request = ethernet(BOARD_MAC, HOST_MAC, 0x0800,
                       ipv4_udp(HOST_IP, BOARD_IP, HOST_PORT, BOARD_PORT,
                                payload + b"".join(operations), False))

    answer = MAGIC.to_bytes(2, "big") + bytes([VERSION, status if status is not None else 0])
    answer += sequence.to_bytes(4, "big")
    answer_mask = [0xFF, 0xFF, 0xFF, 0x00 if status is None else 0xFF] + [0xFF] * 4
    for body, mask in results:
        answer += body
        answer_mask += mask
    datagram = ipv4_udp(BOARD_IP, HOST_IP, BOARD_PORT, HOST_PORT, answer, True)
    reply = ethernet(HOST_MAC, BOARD_MAC, 0x0800, datagram)
    mask = [0xFF] * (len(PREAMBLE) + 14 + 28) + answer_mask
    mask += [0x00] * (len(reply) - len(mask))
    return request, reply, mask


class Host:
    """Requests in send order, each with the reply it must get or None.

    A reply may carry checks that the byte compare of the PHY model cannot
    make, evaluated by ``check_replies`` after the run.
    """

    def __init__(self):
        self.requests = []
        self.replies = []
        self.sequence = 0

    def arp(self, time_ns):
        request, reply, mask = arp_exchange()
        self.send(time_ns, request, reply, mask)

    def registers(self, time_ns, pairs, status=OK, checks=(), open_length=False, **options):
        """pairs is a list of (operation bytes, expected result) tuples.

        With ``open_length`` the reply's length and its results are left to
        the checks, because failed reads carry no data word.
        """
        self.sequence += 1
        request, reply, mask = register_exchange(self.sequence, [p[0] for p in pairs],
                                                 [p[1] for p in pairs], status)
        if open_length:
            ip = len(PREAMBLE) + 14
            for position in (ip + 2, ip + 3, ip + 10, ip + 11, ip + 24, ip + 25):
                mask[position] = 0
            mask[REPLY_RESULTS:] = [0] * (len(mask) - REPLY_RESULTS)
        self.send(time_ns, request, reply, mask, checks=list(checks), open_length=open_length, **options)

    def send(self, time_ns, request, reply, mask, cut_after=0, stop_ns=0, answered=True, checks=(),
             open_length=False, stream=None):
        expected = None
        if answered:
            expected = {"bytes": list(reply), "mask": mask, "checks": list(checks), "open_length": open_length}
            self.replies.append(expected)
        self.requests.append({"time_ns": time_ns, "bytes": list(request), "cut_after": cut_after,
                              "stop_ns": stop_ns, "reply": expected, "stream": stream})

    def in_order(self):
        """Requests by send time and their replies in the same order, as the PHY model sends them.

        A check that names other replies by number is renumbered with them.
        """
        requests = sorted(self.requests, key=lambda request: request["time_ns"])
        replies = [request.pop("reply") for request in requests]
        for request, reply in zip(requests, replies):
            request["answered"] = reply is not None
        replies = [reply for reply in replies if reply is not None]
        position = {id(reply): number for number, reply in enumerate(replies)}
        for reply in replies:
            for check in reply["checks"]:
                if "replies" in check:
                    check["replies"] = [position[id(self.replies[index])] for index in check["replies"]]
        return requests, replies


def read(address, value=None, status=OK, mask=0xFFFFFFFF):
    words = [] if status != OK else [value if value is not None else 0]
    masks = [] if status != OK else [mask if value is not None else 0]
    return operation(READ, address), result(READ, address, status, words, masks)


def write(address, value, status=OK):
    return operation(WRITE, address, value), result(WRITE, address, status)


def open_read(address):
    """A read whose status and word are left to a check: it can be OK with a word or fail without."""
    body = bytes([READ, 0, 0, 1]) + address.to_bytes(4, "big")
    return operation(READ, address), (body, [0x00] * 8)


# REPLY CHECKS

def parse_results(frame):
    """(opcode, status, address, words) of every result in a reply frame."""
    results = []
    position = REPLY_RESULTS
    while position + 8 <= len(frame) - 4:
        opcode, status = frame[position], frame[position + 1]
        count = int.from_bytes(frame[position + 2:position + 4], "big")
        if opcode not in (READ, WRITE, BLOCK):
            break
        address = int.from_bytes(frame[position + 4:position + 8], "big")
        words = [int.from_bytes(frame[position + 8 + 4 * k:position + 12 + 4 * k], "big") for k in range(count)]
        results.append((opcode, status, address, words))
        position += 8 + 4 * count
    return results


def check_reply(frame, check):
    """An error message, or None when the reply passes the check."""
    results = parse_results(frame)
    kind = check["kind"]
    if kind == "either":
        # One result whose word is one of the given values, or a failed access.
        _opcode, status, _address, words = results[check["index"]]
        if status == OK and (len(words) != 1 or words[0] not in check["values"]):
            return f"result {check['index']} reads {words}, expected one of {check['values']}"
        if status not in (OK, TIMEOUT, DOWN):
            return f"result {check['index']} has status {status}"
        return None
    if kind in ("peek", "drops", "status", "counters"):
        # Register values for the log, or for run_tb.py to judge.
        return None
    return f"unknown check {kind}"


def check_sweep(frames, check):
    """Failed accesses while the domain is down, then only good ones, over several replies."""
    results = [result for index in check["replies"] for result in parse_results(frames[index])]
    statuses = [status for _opcode, status, _address, _words in results]
    up = [index for index, status in enumerate(statuses) if status == OK]
    if not up or up[0] == 0:
        return f"the accesses did not straddle the end of the reset (statuses {statuses})"
    if any(status != OK for status in statuses[up[0]:]):
        return f"a failed access after the first good one (statuses {statuses})"
    if any(status not in (TIMEOUT, DOWN) for status in statuses[:up[0]]):
        return f"a failed access with a status other than TIMEOUT or DOWN (statuses {statuses})"
    return None


def check_spy(frames, check):
    """The 96 events read from one input lane's spy buffer against the frames it was sent.

    ``events`` maps an event number to (payload words, tag, count, CRC good)
    for the frames around the freeze. The buffer must hold consecutive
    events, the newest in the slot before the pointer.
    """
    replies = [parse_results(frames[index]) for index in check["replies"]]
    pointer_result = replies[0][0]
    if pointer_result[1] != OK:
        return f"pointer read failed with status {pointer_result[1]}"
    pointer = pointer_result[3][0]
    if not pointer >> 31 & 1 or not pointer >> 30 & 1:
        return f"pointer {pointer:#x} is not valid and wrapped"
    slot = pointer & 0x7F
    if slot >= SPY_EVENTS:
        return f"pointer slot {slot} is outside the buffer"

    halves = []
    for _opcode, status, _address, words in [reply[0] for reply in replies[1:]]:
        if status != OK:
            return f"a spy block read failed with status {status}"
        halves += words
    words = [(halves[2 * w + 1] & 0xF) << 32 | halves[2 * w] for w in range(len(halves) // 2)]
    if len(words) != 5 * SPY_EVENTS:
        return f"{len(words)} spy words read, expected {5 * SPY_EVENTS}"

    stored = [words[5 * ((slot + k) % SPY_EVENTS):5 * ((slot + k) % SPY_EVENTS) + 5] for k in range(SPY_EVENTS)]
    events = {int(n): value for n, value in check["events"].items()}
    for newest in sorted(events, reverse=True):
        if all(newest - SPY_EVENTS + 1 + k in events for k in range(SPY_EVENTS)) and all(
                [w & 0xFFFFFFFF for w in stored[k][:4]] == events[newest - SPY_EVENTS + 1 + k][0]
                for k in range(SPY_EVENTS)):
            break
    else:
        return "the 96 stored events match no run of consecutive events sent on the lane"

    for k in range(SPY_EVENTS):
        payload, tag, count, crc_good = events[newest - SPY_EVENTS + 1 + k]
        status = stored[k][4]
        fields = ((status >> 7) & 0x1F, (status >> 4) & 0x7, (status >> 3) & 1, (status >> 2) & 1)
        if fields != (tag, count, int(crc_good), 1):
            return (f"event {newest - SPY_EVENTS + 1 + k}: status word {status:#x} gives tag, count, CRC and "
                    f"aligned {fields}, expected {(tag, count, int(crc_good), 1)}")
    return None


def read_times(path):
    """Send times of the requests and end times of the replies in ps, from the PHY model's time file."""
    times = {"request": {}, "reply": {}}
    if not os.path.isfile(path):
        raise ProtocolError(f"no host time file {path}")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or fields[0] not in times or not fields[1].isdigit() or not fields[2].isdigit():
                raise ProtocolError(f"unparsed line in the host time file: {line.strip()!r}")
            times[fields[0]][int(fields[1])] = int(fields[2])
    return times


def judge_stream(stream, frames, times, reads=STREAM_READS, period_ns=STREAM_PERIOD_NS):
    """Messages where the spy read stream falls short, and notes with its rate.

    ``stream`` holds (request number, reply number, address, count) of every
    stream request in send order. Every reply must come from the board with
    all its words, end before the next stream request is sent, and the words
    over the time from the first send to the last reply end must reach
    ``reads`` per ``period_ns``.
    """
    required = reads * 1000 / period_ns
    if len(stream) < 2:
        return [f"{len(stream)} stream requests, too few to measure a rate"], []
    messages = []
    words = 0
    service = []
    for index, (request, reply, address, count) in enumerate(stream):
        sent = times["request"].get(request)
        ended = times["reply"].get(reply)
        if sent is None or ended is None or reply >= len(frames):
            messages.append(f"stream request {index}: no reply, or no time for it")
            continue
        frame = frames[reply]
        results = parse_results(frame)
        whole = len(frame) - 4 >= REPLY_RESULTS + 8 + 4 * count
        if (frame[len(PREAMBLE) + 6:len(PREAMBLE) + 12] != BOARD_MAC or len(results) != 1 or not whole
                or results[0][:3] != (BLOCK, OK, address) or len(results[0][3]) != count):
            messages.append(f"stream request {index}: the reply is not the board's {count} words from {address:#x}")
            continue
        words += count
        service.append((ended - sent) / 1e6)
        if index + 1 < len(stream):
            following = times["request"].get(stream[index + 1][0])
            if following is not None and ended > following:
                messages.append(f"stream request {index}: reply ends {(ended - sent) / 1e6:.2f} us after the "
                                f"request, after the next request was sent")
    first = times["request"].get(stream[0][0])
    last = times["reply"].get(stream[-1][1])
    if first is None or last is None or last <= first:
        return messages + ["no time span for the stream"], []
    span_us = (last - first) / 1e6
    rate = words / span_us
    notes = [f"{len(stream)} block reads of {stream[0][3]} spy addresses, {words} words ({4 * words} bytes) "
             f"in {span_us:.1f} us from the first send to the last reply: {rate:.3f} reads per us "
             f"({4 * rate:.1f} MB/s) against the stated {reads} per {period_ns / 1000:g} us ({required:.3f} per us)"]
    if service:
        notes.append(f"replies end {min(service):.2f} to {max(service):.2f} us after their request starts")
    if rate < required:
        messages.append(f"spy read rate {rate:.3f} reads per us is below the stated {required:.3f}")
    return messages, notes


def peeks(path, replies):
    """Lines with the register values that peek requests read."""
    lines = []
    if not os.path.isfile(path):
        return lines
    with open(path) as handle:
        frames = [bytes.fromhex(line.strip()) for line in handle if line.strip()]
    for number, reply in enumerate(replies):
        if any(check["kind"] == "peek" for check in reply["checks"]) and number < len(frames):
            for _opcode, status, address, words in parse_results(frames[number]):
                lines.append(f"PEEK {address:#08x} status {status} " + " ".join(f"{w:#010x}" for w in words))
    return lines


def check_replies(path, replies):
    """Messages for every reply check that fails; a missing reply is the PHY model's to report."""
    messages = []
    if not any(reply["checks"] for reply in replies):
        return messages
    if not os.path.isfile(path):
        return [f"no reply dump {path}"]
    with open(path) as handle:
        frames = [bytes.fromhex(line.strip()) for line in handle if line.strip()]
    for number, reply in enumerate(replies):
        for check in reply["checks"]:
            if number >= len(frames):
                messages.append(f"reply {number} missing for its {check['kind']} check")
                continue
            if check["kind"] == "spy":
                message = check_spy(frames, check)
            elif check["kind"] == "sweep":
                message = check_sweep(frames, check)
            else:
                message = check_reply(frames[number], check)
            if message:
                messages.append(f"reply {number}: {message}")
    return messages


# CASES

def lane_status(lane):
    """Address of LANE_STATUS[lane] in its own side's lane registers."""
    return LANE_STATUS_LEFT + 2 * lane if lane < 15 else LANE_STATUS_RIGHT + 2 * (lane - 15)


# A register of each bridged domain: address, and whether it can be written.
# Neither writable register changes the event path: TABLE_HIGH only matters
# to a later table write, and ALIGN_TIMEOUT only while E waits for a lane.
DOMAIN_REGISTER = {"core": (TABLE_HIGH, True), "lane_right": (ALIGN_TIMEOUT, True),
                   "lane_left": (LANE_STATUS_LEFT, False)}
DOMAIN_WIDTH = {"core": 0xF, "lane_right": 0xFFFF}   # bits the register keeps
SWEEP_READS = 40
SWEEPS = 6
SPY_EVENTS = 96
SPY_LANES = 34
SPY_BLOCK = 320        # addresses per block read, three per lane by default
SWEEP_SEND_NS = 9000   # time to send the sweep request before it runs


def while_down(host, time_ns, domain, value):
    """The first access times out, and the next one is refused at once."""
    address, writable = DOMAIN_REGISTER[domain]
    first = write(address, value, TIMEOUT) if writable else read(address, status=TIMEOUT)
    host.registers(time_ns, [first], status=TIMEOUT)
    host.registers(time_ns + TURNAROUND_NS, [read(address, status=DOWN)], status=DOWN)


def after_up(host, time_ns, domain, written, default):
    """Read back what the timed-out write may have left, then write and read a new value."""
    address, writable = DOMAIN_REGISTER[domain]
    if not writable:
        host.registers(time_ns, [read(address)])
        return
    written &= DOMAIN_WIDTH[domain]
    host.registers(time_ns, [open_read(address)], status=None,
                   checks=[{"kind": "either", "index": 0, "values": [written, default]}], open_length=True)
    fresh = written ^ 0x5
    host.registers(time_ns + TURNAROUND_NS, [write(address, fresh), read(address, fresh)])


def sweep(host, release_ns, domain):
    """Reads that run across the end of a reset, so one of them meets the first cycle after it.

    A refused read takes a few cycles, so one request covers little time.
    Requests go out every 2 us from before the release to after the domain
    must be running, and their statuses are judged as one sequence.
    """
    address, _writable = DOMAIN_REGISTER[domain]
    first = len(host.replies)
    for number in range(SWEEPS):
        host.registers(release_ns - SWEEP_SEND_NS + 2000 * number, [open_read(address)] * SWEEP_READS,
                       status=None, open_length=True,
                       checks=[] if number < SWEEPS - 1 else
                       [{"kind": "sweep", "replies": list(range(first, first + SWEEPS))}])


def spy_stream(host, stream, first_ns, frame_ns, events):
    """Block reads of spy data sent at a fixed period from event ``from`` to ``until``.

    Each block stays inside one lane's 960 addresses, so every request reads
    exactly ``block`` words, and the blocks go round all 34 spy lanes.
    """
    block = stream.get("block", STREAM_READS)
    period = stream.get("period_ns", STREAM_PERIOD_NS)
    lane_words = 2 * 5 * SPY_EVENTS
    if not 0 < block <= lane_words or period <= 0:
        raise ProtocolError(f"a spy stream of {block} addresses every {period} ns cannot be sent")
    offsets = list(range(0, lane_words - block + 1, block))
    if offsets[-1] + block < lane_words:
        offsets.append(lane_words - block)
    start = first_ns + stream.get("from", 0) * frame_ns
    stop = first_ns + min(stream.get("until", events), events) * frame_ns
    for number in range((stop - start + period - 1) // period):
        lane = number // len(offsets) % SPY_LANES
        address = SPY_DATA + 1024 * lane + offsets[number % len(offsets)]
        host.registers(start + number * period,
                       [(operation(BLOCK, address, count=block), result(BLOCK, address, OK, [0] * block, [0] * block))],
                       stream=(address, block))


def traffic(case, first_ns, frame_ns, defaults):
    """Request frames with their send times and the expected replies, in order.

    ``defaults`` maps a domain to the reset value of its register.
    """
    host = Host()
    for at in case.get("arp", []):
        host.arp(first_ns + at * frame_ns)
    for at in case.get("read_id", []):
        host.registers(first_ns + at * frame_ns, [read(ID, ID_VALUE), read(SCRATCH, 0)])
    for at in case.get("drop_counts", []):
        host.registers(first_ns + at * frame_ns,
                       [(operation(BLOCK, DROP_COUNT, count=30), result(BLOCK, DROP_COUNT, OK, [0] * 30, [0] * 30))],
                       checks=[{"kind": "drops"}])
    for counters in case.get("lane_counters", []):
        # LANE_STATUS and LANE_COUNTERS of the 15 lanes of each side, in one block read per side.
        host.registers(first_ns + counters["at"] * frame_ns,
                       [(operation(BLOCK, base, count=30), result(BLOCK, base, OK, [0] * 30, [0] * 30))
                        for base in (LANE_STATUS_LEFT, LANE_STATUS_RIGHT)],
                       checks=[{"kind": "counters"}])
    if "spy_stream" in case:
        spy_stream(host, case["spy_stream"], first_ns, frame_ns, case["events"])
    for peek in case.get("peek", []):
        host.registers(first_ns + peek["at"] * frame_ns, [open_read(address) for address in peek["addresses"]],
                       status=None, open_length=True, checks=[{"kind": "peek"}])
    if "lane_status" in case:
        lanes = [lane for pair in case["lane_status"]["pairs"] for lane in pair]
        host.registers(first_ns + case["lane_status"]["at"] * frame_ns, [open_read(lane_status(lane)) for lane in lanes],
                       status=None, open_length=True, checks=[{"kind": "status"}])

    for fault in case["fault"]:
        at_ns = first_ns + fault.get("at", 0) * frame_ns
        kind = fault["type"]
        if kind == "table_write":
            entry = fault["entry"]
            address = GEOM + 128 * fault["stack"] + fault["address"]
            host.registers(at_ns, [write(TABLE_HIGH, entry >> 32), write(address, entry & 0xFFFFFFFF)])
            host.registers(at_ns + TURNAROUND_NS,
                           [read(TABLE_LAST_ADDRESS, 0x80000000 | (address & 0xFFFFF), mask=0xBFFFFFFF),
                            read(TABLE_LAST_HIGH, entry >> 32), read(TABLE_LAST_LOW, entry & 0xFFFFFFFF)])
        elif kind == "enable_toggle":
            # One write per request, clearing the lane's bit and setting it again in turn.
            for k, offset_ns in enumerate(fault["offsets_ns"]):
                value = LANES_ALL & ~(1 << fault["lane"]) if k % 2 == 0 else LANES_ALL
                host.registers(at_ns + offset_ns, [write(LANE_ENABLE, value)])
        elif kind in ("config", "register"):
            host.registers(at_ns, [write(fault["address"], fault["value"])])
            host.registers(at_ns + TURNAROUND_NS, [read(fault["address"], fault["value"])])
        elif kind == "rgmii_reset":
            # Write A, then B, then a request cut by the link drop, then read back B.
            host.registers(at_ns, [write(SCRATCH, 0xA)])
            host.registers(at_ns + TURNAROUND_NS, [write(SCRATCH, 0xB)])
            host.registers(at_ns + 2 * TURNAROUND_NS, [write(SCRATCH, 0xC)], cut_after=fault["cut_after"],
                           stop_ns=fault["stop_ns"], answered=False)
            host.registers(at_ns + 3 * TURNAROUND_NS + fault["stop_ns"], [read(SCRATCH, 0xB)])
        elif kind == "reset":
            domain = fault["domain"]
            release_ns = at_ns + fault["hold_ns"]
            if not fault.get("access", True):
                continue
            if domain in DOMAIN_REGISTER:
                while_down(host, at_ns + 1000, domain, 0x3C3)
                sweep(host, release_ns, domain)
                after_up(host, release_ns + fault["up_ns"], domain, 0x3C3, defaults.get(domain))
            else:
                # A system or RGMII receive reset answers nothing until it ends.
                host.registers(at_ns + 1000, [read(ID, ID_VALUE)], answered=False)
                host.registers(release_ns + fault["up_ns"], [read(ID, ID_VALUE)])
        elif kind == "relock" and fault.get("access"):
            # Every bridged domain is in reset while the reference is lost.
            for number, domain in enumerate(DOMAIN_REGISTER):
                while_down(host, at_ns + 1000 + 2 * number * TURNAROUND_NS, domain, 0x3C3)
            back_ns = at_ns + (fault["frames"] + case["settle_frames"]) * frame_ns
            for number, domain in enumerate(DOMAIN_REGISTER):
                after_up(host, back_ns + 2 * number * TURNAROUND_NS, domain, 0x3C3, defaults.get(domain))
        elif kind == "spy_freeze":
            # Freeze at a random point of the frame, read one lane back, re-arm.
            # A block read of 320 addresses fills most of one reply.
            freeze_ns = at_ns + fault["offset_ns"]
            lane = fault["lane"]
            host.registers(freeze_ns, [write(SPY_FREEZE, 1)])
            host.registers(freeze_ns + TURNAROUND_NS, [read(SPY_ACK_INPUT, 0x3FFFFFFF), read(SPY_ACK_OUTPUT, 0xF)])
            size = fault.get("block", SPY_BLOCK)
            blocks = -(-2 * 5 * SPY_EVENTS // size)
            first = len(host.replies)
            host.registers(freeze_ns + 2 * TURNAROUND_NS, [read(SPY_POINTER + lane)])
            for block in range(blocks):
                address = SPY_DATA + 1024 * lane + size * block
                count = min(size, 2 * 5 * SPY_EVENTS - size * block)
                host.registers(freeze_ns + (3 + block) * TURNAROUND_NS,
                               [(operation(BLOCK, address, count=count),
                                 result(BLOCK, address, OK, [0] * count, [0] * count))],
                               checks=[] if block < blocks - 1 else
                               [{"kind": "spy", "replies": list(range(first, first + 1 + blocks)),
                                 "events": fault["events"]}])
            host.registers(freeze_ns + (3 + blocks) * TURNAROUND_NS, [write(SPY_FREEZE, 0)])
    return host.in_order()
