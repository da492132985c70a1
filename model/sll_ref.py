#!/usr/bin/env python3
"""Burnisher-SLL reference model"""

import argparse
import collections
import os
import sys

WINDOW_DEPTH = 16
CREDIT_SLOTS = 3
MAX_PAYLOAD = 262

CRC_POLY = 0x04C11DB7
CRC_SEED = 0xFFFFFFFF

SCRAMBLER_POLY = 0xA011
SCRAMBLER_SEED = 0xFFFF

PRIMITIVES = collections.OrderedDict([
    ("ALIGN", 0x52E6B4BC),
    ("OPEN", 0xF2A74DBC),
    ("SOF", 0x269E0DBC),
    ("SOF_R", 0x651327BC),
    ("EOF", 0xA6A3A4BC),
    ("ACK", 0x0C5C7FBC),
    ("NAK", 0x128B2FBC),
    ("RRDY", 0x892F90BC),
    ("CREDIT_BLOCKED", 0x1818E8BC),
    ("DONE_NORMAL", 0x5D9DC9BC),
    ("DONE_ACK_NAK_TIMEOUT", 0x953198BC),
    ("DONE_CREDIT_TIMEOUT", 0x0ED904BC),
    ("CLOSE", 0x81E74EBC),
])

PRIMITIVE_NAMES = {code: name for name, code in PRIMITIVES.items()}

# Primitives that may sit between the dwords of a frame
IN_FRAME_PRIMITIVES = ("ACK", "NAK", "RRDY", "CREDIT_BLOCKED")

# Primitives that end a frame without EOF
FRAME_ENDING_PRIMITIVES = ("SOF", "SOF_R", "ALIGN", "OPEN", "DONE_NORMAL",
                           "DONE_ACK_NAK_TIMEOUT", "DONE_CREDIT_TIMEOUT", "CLOSE")

GENERATED_BY = "python3 model/sll_ref.py --vectors tests/cases"


# CRC-32

def crc_update(crc, dword):
    for bit in range(31, -1, -1):
        feedback = ((crc >> 31) ^ (dword >> bit)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc_register(payload):
    crc = CRC_SEED
    for dword in payload:
        crc = crc_update(crc, dword)
    return crc


def frame_crc(payload):
    return crc_register(payload) ^ 0xFFFFFFFF


def crc_bytes(data):
    crc = CRC_SEED
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 31) ^ (byte >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= CRC_POLY
    return crc ^ 0xFFFFFFFF


# Scrambler, serial form

def scrambler_serial(state, bits):
    """Advance the LFSR one bit at a time; return (output bits, new state)."""
    output = []
    for _ in range(bits):
        msb = (state >> 15) & 1
        output.append(msb)
        state = (state << 1) & 0xFFFF
        if msb:
            state ^= SCRAMBLER_POLY
    return output, state


def serial_step(state):
    bits, state = scrambler_serial(state, 32)
    mask = 0
    for index, bit in enumerate(bits):
        mask |= bit << index
    return mask, state


# Scrambler, parallel 32-bit form

def derive_parallel():
    """Columns of the GF(2) matrices that map the 16-bit state to the
    32-bit mask and to the state 32 bits later."""
    mask_columns = []
    state_columns = []
    for bit in range(16):
        mask, state = serial_step(1 << bit)
        mask_columns.append(mask)
        state_columns.append(state)
    return mask_columns, state_columns


MASK_COLUMNS, STATE_COLUMNS = derive_parallel()


def parallel_step(state):
    mask = 0
    next_state = 0
    for bit in range(16):
        if (state >> bit) & 1:
            mask ^= MASK_COLUMNS[bit]
            next_state ^= STATE_COLUMNS[bit]
    return mask, next_state


def scrambler_masks(count):
    masks = []
    state = SCRAMBLER_SEED
    for _ in range(count):
        mask, state = parallel_step(state)
        masks.append(mask)
    return masks


def parallel_equations():
    lines = []
    for bit in range(32):
        terms = [f"s[{s}]" for s in range(16) if (MASK_COLUMNS[s] >> bit) & 1]
        lines.append(f"mask[{bit}] = " + " ^ ".join(terms))
    for bit in range(16):
        terms = [f"s[{s}]" for s in range(16) if (STATE_COLUMNS[s] >> bit) & 1]
        lines.append(f"next[{bit}] = " + " ^ ".join(terms))
    return lines


# Framing

def frame_dwords(payload, replay=False):
    """Return the link dwords of a frame as (is_primitive, dword) pairs."""
    if not 1 <= len(payload) <= MAX_PAYLOAD:
        raise ValueError(f"payload of {len(payload)} dwords")
    start = PRIMITIVES["SOF_R" if replay else "SOF"]
    body = list(payload) + [frame_crc(payload)]
    masks = scrambler_masks(len(body))
    link = [(True, start)]
    link += [(False, dword ^ mask) for dword, mask in zip(body, masks)]
    link.append((True, PRIMITIVES["EOF"]))
    return link


def deframe(link):
    """Check the first frame in link dwords; return (start name, payload, good).
    The start name is None for a frame whose SOF was lost."""
    is_primitive, start = link[0]
    name = PRIMITIVE_NAMES.get(start) if is_primitive else None
    body = [] if name in ("SOF", "SOF_R") else [start]
    errored = name not in ("SOF", "SOF_R")
    ended = False
    for is_primitive, dword in link[1:]:
        if not is_primitive:
            body.append(dword)
            continue
        other = PRIMITIVE_NAMES.get(dword)
        if other == "EOF":
            ended = True
            break
        if other in FRAME_ENDING_PRIMITIVES:
            break
        if other not in IN_FRAME_PRIMITIVES:
            errored = True
    if not ended or len(body) < 2 or len(body) > MAX_PAYLOAD + 1:
        errored = True
    masks = scrambler_masks(len(body))
    plain = [dword ^ mask for dword, mask in zip(body, masks)]
    payload = plain[:-1]
    good = not errored and frame_crc(payload) == plain[-1]
    return name if name in ("SOF", "SOF_R") else None, payload, good


# Payload patterns

def payload_pattern(pattern, length):
    if pattern == 0:
        return [0x00000000] * length
    if pattern == 1:
        return [0xFFFFFFFF] * length
    if pattern == 2:
        return [index for index in range(length)]
    if pattern == 3:
        value = 0x2545F491
        words = []
        for _ in range(length):
            value ^= (value << 13) & 0xFFFFFFFF
            value ^= value >> 17
            value ^= (value << 5) & 0xFFFFFFFF
            words.append(value)
        return words
    raise ValueError(f"pattern {pattern}")


PATTERN_NAMES = ("zeros", "ones", "incrementing", "xorshift32")


# Window and credit

class Transmitter:
    """Frame window, transmit credit and skip count of one lane."""

    def __init__(self, depth=WINDOW_DEPTH):
        self.depth = depth
        self.window = collections.deque()
        self.pointer = 0
        self.outstanding = 0
        self.skip = 0
        self.replay = False
        self.credit = 0
        self.protocol_errors = 0
        self.naks_taken = 0
        self.retired = []

    def open_connection(self):
        self.pointer = 0
        self.outstanding = 0
        self.skip = 0
        self.replay = False
        self.credit = 0

    def can_start(self, frame_ready):
        if self.credit == 0:
            return False
        if self.pointer < len(self.window):
            return True
        return frame_ready and len(self.window) < self.depth

    def start(self, new_frame=None):
        """Start the next frame; return (start primitive name, frame)."""
        if self.pointer < len(self.window):
            frame = self.window[self.pointer]
        else:
            frame = new_frame
            self.window.append(frame)
        start = "SOF_R" if self.replay and self.pointer == 0 else "SOF"
        self.replay = False
        self.pointer += 1
        self.outstanding += 1
        self.credit -= 1
        return start, frame

    def ack(self):
        if self.skip > 0:
            self.protocol_errors += 1
            return None
        if self.outstanding == 0:
            self.protocol_errors += 1
            return None
        frame = self.window.popleft()
        self.pointer -= 1
        self.outstanding -= 1
        self.retired.append(frame)
        return frame

    def nak(self):
        if self.skip > 0:
            self.skip -= 1
            self.outstanding -= 1
            return
        if self.outstanding == 0:
            self.protocol_errors += 1
            return
        self.outstanding -= 1
        self.skip = self.outstanding
        self.pointer = 0
        self.replay = True
        self.naks_taken += 1

    def rrdy(self):
        self.credit = min(CREDIT_SLOTS, self.credit + 1)


class Receiver:
    """ACCEPT and DISCARD states and receive credit of one lane."""

    def __init__(self):
        self.discard = False
        self.held = 0
        self.granted = 0
        self.stored = []

    def open_connection(self):
        self.discard = False
        self.granted = 0

    def grants_due(self, writing=False):
        return CREDIT_SLOTS - self.held - self.granted - int(writing)

    def grant(self):
        self.granted += 1

    def frame(self, start, frame, good, eof=True):
        """Take one received frame; return the response name, or None.
        start is None for a frame that began without SOF, and eof is False
        for one that ended at another primitive."""
        if start is None and not eof:
            # A run of data with neither SOF nor EOF gets no response
            self.discard = True
            return None
        self.granted = max(0, self.granted - 1)
        good = good and start is not None and eof
        accept = good and (start == "SOF_R" or not self.discard)
        if accept:
            self.discard = False
            self.held += 1
            self.stored.append(frame)
            return "ACK"
        if not good:
            self.discard = True
        return "NAK"

    def deliver(self):
        self.held -= 1


def run_link(frames, corrupt=None, depth=WINDOW_DEPTH):
    """Send frames from one lane to the other over one connection with
    every frame and response in flight at once. corrupt(kind, index)
    returns True to corrupt that frame or response. Returns the frames
    delivered and the frames still in the window."""
    transmitter = Transmitter(depth)
    receiver = Receiver()
    pending = collections.deque(frames)
    responses = collections.deque()
    rounds = 0
    frame_count = 0
    response_count = 0
    while pending or transmitter.window:
        rounds += 1
        if rounds > 100:
            break
        while receiver.grants_due() > 0:
            receiver.grant()
            transmitter.rrdy()

        # Send every frame that may start, then answer them in order
        in_flight = []
        while transmitter.can_start(bool(pending)):
            new_frame = pending[0] if transmitter.pointer >= len(transmitter.window) else None
            if new_frame is not None:
                pending.popleft()
            start, frame = transmitter.start(new_frame)
            good = not (corrupt and corrupt("frame", frame_count))
            frame_count += 1
            in_flight.append((start, frame, good))
        for start, frame, good in in_flight:
            responses.append(receiver.frame(start, frame, good))
            receiver.deliver()

        # Deliver the responses, dropping corrupted ones
        while responses:
            response = responses.popleft()
            lost = corrupt and corrupt("response", response_count)
            response_count += 1
            if lost:
                continue
            if response == "ACK":
                transmitter.ack()
            else:
                transmitter.nak()
        if not in_flight and not responses:
            break
    return receiver.stored, list(transmitter.window), transmitter


# Vectors

def write_vectors(folder):
    os.makedirs(folder, exist_ok=True)
    header = f"// {GENERATED_BY}\n"

    # Write the scrambler masks
    path = os.path.join(folder, "sll_ref_scrambler.hex")
    with open(path, "w") as out:
        out.write(header)
        out.write("// mask for dword 0 to 299 after SOF\n")
        for mask in scrambler_masks(300):
            out.write(f"{mask:08x}\n")
    print(f"wrote {path}")

    # Write the CRC records
    path = os.path.join(folder, "sll_ref_crc.hex")
    records = 0
    with open(path, "w") as out:
        out.write(header)
        out.write("// length, payload, CRC dword as sent (complemented, not scrambled)\n")
        for length in (1, 2, 3, 7, 131, 262):
            for pattern, pattern_name in enumerate(PATTERN_NAMES):
                payload = payload_pattern(pattern, length)
                out.write(f"// {length} dwords, {pattern_name}\n")
                out.write(f"{length:08x}\n")
                for dword in payload:
                    out.write(f"{dword:08x}\n")
                out.write(f"{frame_crc(payload):08x}\n")
                records += 1
        out.write("// end\n00000000\n")
    print(f"wrote {path} ({records} frames)")

    # Write the framed and scrambled frames
    path = os.path.join(folder, "sll_ref_frames.hex")
    cases = ((1, 2, False), (2, 3, False), (7, 2, False), (3, 3, True), (262, 3, False))
    with open(path, "w") as out:
        out.write(header)
        out.write("// 33-bit words, bit 32 is the primitive flag\n")
        out.write("// length, payload, then SOF or SOF_R, scrambled payload and CRC, EOF\n")
        for length, pattern, replay in cases:
            payload = payload_pattern(pattern, length)
            start = "SOF_R" if replay else "SOF"
            out.write(f"// {length} dwords, {PATTERN_NAMES[pattern]}, {start}\n")
            out.write(f"0{length:08x}\n")
            for dword in payload:
                out.write(f"0{dword:08x}\n")
            for is_primitive, dword in frame_dwords(payload, replay):
                out.write(f"{int(is_primitive)}{dword:08x}\n")
        out.write("// end\n000000000\n")
    print(f"wrote {path} ({len(cases)} frames)")

    # Write the primitive table
    path = os.path.join(folder, "sll_ref_primitives.hex")
    with open(path, "w") as out:
        out.write(header)
        for name, code in PRIMITIVES.items():
            out.write(f"{code:08x} // {name}\n")
    print(f"wrote {path} ({len(PRIMITIVES)} primitives)")


# Self-test

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def check(self, name, value, expected):
        self.checks += 1
        if value == expected:
            print(f"pass  {name}")
        else:
            self.failures += 1
            print(f"FAIL  {name}: got {value!r}, expected {expected!r}")


def self_test():
    test = SelfTest()

    # Check the scrambler against its known masks
    masks = scrambler_masks(300)
    test.check("scrambler mask 0", f"{masks[0]:08X}", "C2D2768D")
    test.check("scrambler mask 1", f"{masks[1]:08X}", "1F26B368")
    state = SCRAMBLER_SEED
    serial = []
    for _ in range(300):
        mask, state = serial_step(state)
        serial.append(mask)
    test.check("parallel form equals serial form over 300 dwords", masks, serial)
    test.check("scrambler period in dwords", scrambler_period(), 65535)

    # Check the CRC against the CRC-32/BZIP2 check value
    test.check("CRC of the check string", f"{crc_bytes(b'123456789'):08X}", "FC891918")
    payload = payload_pattern(3, 131)
    as_bytes = b"".join(dword.to_bytes(4, "big") for dword in payload)
    test.check("dword CRC equals bytes bit 31 first", frame_crc(payload), crc_bytes(as_bytes))
    test.check("CRC residue", f"{crc_register(payload + [frame_crc(payload)]):08X}", "C704DD7B")
    test.check("CRC of one zero dword", f"{frame_crc([0]):08X}", f"{crc_bytes(bytes(4)):08X}")

    # Check the primitive codes
    codes = list(PRIMITIVES.values())
    test.check("primitive count", len(codes), 13)
    test.check("primitive byte 0", all(code & 0xFF == 0xBC for code in codes), True)
    distance = min(bin(a ^ b).count("1") for i, a in enumerate(codes) for b in codes[i + 1:])
    test.check("primitive minimum distance", distance, 8)

    # Compare a CRC of the whole table in order, to catch a mistyped code
    test.check("primitive table fingerprint", f"{frame_crc(codes):08X}", "18024232")

    # Check framing both ways
    for length in (1, 2, 7, 262):
        payload = payload_pattern(2, length)
        link = frame_dwords(payload)
        test.check(f"frame of {length} dwords has {length + 3} link dwords", len(link), length + 3)
        test.check(f"frame of {length} dwords deframes", deframe(link), ("SOF", payload, True))
        damaged = list(link)
        damaged[1 + length // 2] = (False, damaged[1 + length // 2][1] ^ 0x00010000)
        test.check(f"frame of {length} dwords with one bit flipped is bad", deframe(damaged)[2], False)
    link = frame_dwords([0x12345678], replay=True)
    test.check("replayed frame starts with SOF_R", link[0], (True, PRIMITIVES["SOF_R"]))
    test.check("first data dword is scrambled by mask 0", link[1][1], 0x12345678 ^ 0xC2D2768D)
    with_response = link[:2] + [(True, PRIMITIVES["ACK"])] + link[2:]
    test.check("ACK inside a frame is not part of it", deframe(with_response)[2], True)
    with_align = link[:2] + [(True, PRIMITIVES["ALIGN"])] + link[2:]
    test.check("ALIGN inside a frame ends it errored", deframe(with_align), ("SOF_R", [], False))
    no_sof = link[1:]
    test.check("frame without SOF is errored", deframe(no_sof)[0::2], (None, False))
    invalid = link[:2] + [(True, 0x000000BC)] + link[2:]
    test.check("invalid primitive inside a frame makes it errored", deframe(invalid)[2], False)

    # Check the window and credit rules on one connection
    frames = list(range(6))
    stored, window, transmitter = run_link(frames)
    test.check("clean link delivers every frame in order", stored, frames)
    test.check("clean link empties the window", window, [])
    for target in range(6):
        stored, window, transmitter = run_link(frames, lambda kind, index: kind == "frame" and index == target)
        test.check(f"corrupted frame {target} is replayed in order", stored, frames)
        test.check(f"corrupted frame {target} leaves no protocol error", transmitter.protocol_errors, 0)
    stored, window, transmitter = run_link(frames, lambda kind, index: kind == "response" and index == 0)
    test.check("lost ACK leaves no frame lost", stored, frames)
    test.check("lost ACK leaves one frame for the response timeout", len(window), 1)
    transmitter = Transmitter()
    for _ in range(3):
        transmitter.rrdy()
    for frame in range(3):
        transmitter.start(frame)
    transmitter.nak()
    test.check("NAK sets the skip count to the frames sent after", transmitter.skip, 2)
    test.check("replay starts at the oldest with SOF_R", transmitter.start(), ("SOF_R", 0))
    transmitter.ack()
    test.check("ACK during the skip count is ignored", (transmitter.skip, len(transmitter.window)), (2, 3))
    test.check("ACK during the skip count is a protocol error", transmitter.protocol_errors, 1)
    receiver = Receiver()
    receiver.grant()
    test.check("receiver grants no slot that a frame is written into", receiver.grants_due(writing=True), 1)
    test.check("data with neither SOF nor EOF gets no response", receiver.frame(None, None, False, eof=False), None)
    test.check("and puts the receiver in DISCARD", receiver.frame("SOF", 7, True), "NAK")
    test.check("SOF_R leaves DISCARD", receiver.frame("SOF_R", 7, True), "ACK")
    test.check("frame without SOF ending at EOF gets NAK", receiver.frame(None, 8, True), "NAK")
    transmitter = Transmitter(depth=2)
    for _ in range(5):
        transmitter.rrdy()
    test.check("credit saturates at three", transmitter.credit, 3)
    transmitter.start(0)
    transmitter.start(1)
    test.check("full window stops the next start", transmitter.can_start(True), False)

    print(f"{test.checks - test.failures} of {test.checks} checks passed")
    return test.failures == 0


def scrambler_period():
    """Dwords until the 16-bit state returns to the seed."""
    state = SCRAMBLER_SEED
    count = 0
    while True:
        _, state = parallel_step(state)
        count += 1
        if state == SCRAMBLER_SEED or count > 0x20000:
            return count


def main():
    parser = argparse.ArgumentParser(description="Burnisher-SLL reference model")
    parser.add_argument("--vectors", metavar="FOLDER", help="write the check vectors into FOLDER")
    parser.add_argument("--self-test", action="store_true", help="check the model against known values")
    parser.add_argument("--equations", action="store_true", help="print the parallel scrambler equations")
    args = parser.parse_args()
    if not (args.vectors or args.self_test or args.equations):
        parser.error("give --vectors, --self-test or --equations")
    if args.self_test and not self_test():
        print("SELF-TEST FAIL")
        return 1
    if args.self_test:
        print("SELF-TEST PASS")
    if args.equations:
        print("\n".join(parallel_equations()))
    if args.vectors:
        write_vectors(args.vectors)
    return 0


if __name__ == "__main__":
    sys.exit(main())
