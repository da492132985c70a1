#!/usr/bin/env python3
"""Burnisher-SLL reference model"""

import argparse
import collections
import os
import sys

WINDOW_DEPTH = 32
MAX_CREDIT = 3
MAX_PAYLOAD = 262

RING_WORDS = 512
RESERVATION_WORDS = 132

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
        self.credit = min(MAX_CREDIT, self.credit + 1)


def stored_words(length):
    """Words of the ring that a stored frame of length payload dwords keeps."""
    # Count the length dword and the payload. The CRC is not delivered, so it is kept only
    # where it shares the last word with payload.
    return (length + 2) // 2


class ReceiveRing:
    """Receive buffer of one lane as a ring of 64-bit words."""

    def __init__(self, size=RING_WORDS):
        self.size = size
        self.committed = 0
        self.released = 0
        self.frames = collections.deque()

    # Wrap the pointers at twice the size, so that a full ring and an empty one differ
    def wrap(self, pointer):
        return pointer % (2 * self.size)

    def used(self):
        return self.wrap(self.committed - self.released)

    def empty(self):
        return self.used() == 0

    def commit(self, frame, words):
        self.committed = self.wrap(self.committed + words)
        self.frames.append([frame, words])

    def release_word(self):
        """Free the oldest word; return its frame once the frame's last word is freed."""
        entry = self.frames[0]
        self.released = self.wrap(self.released + 1)
        entry[1] -= 1
        if entry[1] > 0:
            return None
        self.frames.popleft()
        return entry[0]


class Receiver:
    """ACCEPT and DISCARD states and ring receive credit of one lane."""

    def __init__(self):
        self.discard = False
        self.granted = 0
        self.reserving = False
        self.ring = ReceiveRing()
        self.stored = []
        self.delivered = []

    def open_connection(self):
        self.discard = False
        self.granted = 0
        self.reserving = False

    def outstanding(self):
        """RRDYs not yet matched by a frame, and the frame in progress if it holds space."""
        return self.granted + int(self.reserving)

    def fits(self, reservations):
        return self.ring.used() + reservations * RESERVATION_WORDS <= self.ring.size

    def may_grant(self):
        outstanding = self.outstanding()
        return outstanding < MAX_CREDIT and self.fits(outstanding + 1)

    def grant(self):
        """Send one RRDY if the rule allows it; return True if sent."""
        if not self.may_grant():
            return False
        self.granted += 1
        return True

    def begin(self):
        """Take the SOF or SOF_R of a frame; return True if its words are written."""
        if self.granted > 0:
            self.granted -= 1
            self.reserving = True
        else:
            self.reserving = self.fits(self.outstanding() + 1)
        return self.reserving

    def end(self, start, frame, good, eof=True, length=1):
        """End the frame in progress; return the response name, or None.
        start is None for a frame that began without SOF, and eof is False
        for one that ended at another primitive."""
        written = self.reserving
        self.reserving = False
        if start is None and not eof:
            # A run of data with neither SOF nor EOF gets no response
            self.discard = True
            return None
        if start is None:
            # Match the credit that the far end spent on a frame whose SOF was lost
            self.granted = max(0, self.granted - 1)
        good = good and start is not None and eof
        accept = good and written and (start == "SOF_R" or not self.discard)
        self.discard = not accept
        if not accept:
            return "NAK"
        self.ring.commit(frame, stored_words(length))
        self.stored.append(frame)
        return "ACK"

    def frame(self, start, frame, good, eof=True, length=1):
        """Take one whole received frame; return the response name, or None."""
        if start is not None:
            self.begin()
        return self.end(start, frame, good, eof, length)

    def deliver_words(self, count):
        """Send up to count words to the spine in ring order; return the frames finished."""
        finished = []
        for _ in range(count):
            if not self.ring.frames:
                break
            frame = self.ring.release_word()
            if frame is not None:
                finished.append(frame)
        self.delivered += finished
        return finished

    def deliver(self):
        """Send the oldest stored frame, if any, to the spine."""
        if not self.ring.frames:
            return []
        return self.deliver_words(self.ring.frames[0][1])

    def idle(self):
        return self.ring.empty() and not self.reserving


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
        while receiver.grant():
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
            response = receiver.frame(start, frame, good)
            responses.append(response)
            if response == "ACK":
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


def count_grants(receiver):
    grants = 0
    while grants < 8 and receiver.grant():
        grants += 1
    return grants


def filled_receiver(lengths):
    """Receiver with frames of the given payload lengths stored without credit."""
    receiver = Receiver()
    for index, length in enumerate(lengths):
        receiver.frame("SOF", index, True, length=length)
    return receiver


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
    test.check("data with neither SOF nor EOF gets no response", receiver.frame(None, None, False, eof=False), None)
    test.check("and puts the receiver in DISCARD", receiver.frame("SOF", 7, True), "NAK")
    test.check("SOF_R leaves DISCARD", receiver.frame("SOF_R", 7, True), "ACK")
    test.check("frame without SOF ending at EOF gets NAK", receiver.frame(None, 8, True), "NAK")
    receiver = Receiver()
    receiver.grant()
    receiver.frame(None, 9, True)
    test.check("frame without SOF ending at EOF uses up one credit", receiver.outstanding(), 0)

    # Check the ring receive credit
    test.check("largest frame takes one reservation", stored_words(MAX_PAYLOAD), RESERVATION_WORDS)
    test.check("frame of one dword takes one word", stored_words(1), 1)
    receiver = Receiver()
    test.check("empty ring grants three credits", count_grants(receiver), 3)
    receiver.begin()
    test.check("frame being written keeps its reservation",
               (receiver.outstanding(), receiver.may_grant()), (3, False))
    receiver.end("SOF", "short", True, length=2)
    test.check("short frame returns its reservation at EOF",
               (receiver.outstanding(), receiver.may_grant()), (2, True))

    # Hold a long frame and send short frames behind it
    receiver = Receiver()
    receiver.grant()
    receiver.frame("SOF", "long", True, length=MAX_PAYLOAD)
    receiver.deliver_words(10)
    test.check("long frame in delivery leaves two credits",
               (count_grants(receiver), receiver.outstanding()), (2, 2))
    responses = []
    outstanding = []
    for index in range(20):
        responses.append(receiver.frame("SOF", index, True, length=2))
        receiver.grant()
        outstanding.append(receiver.outstanding())
    test.check("short frames behind it keep getting credit",
               (responses, outstanding), (["ACK"] * 20, [2] * 20))
    while receiver.ring.frames and not receiver.grant():
        receiver.deliver_words(1)
    test.check("third credit follows at 116 used words",
               (receiver.ring.used(), receiver.outstanding()), (116, 3))
    receiver.deliver()
    test.check("long frame is delivered first and whole", receiver.delivered, ["long"])

    # Refuse credit and frames whose reservations do not fit
    receiver = filled_receiver((262, 231))
    test.check("ring at 248 used words grants two credits",
               (receiver.ring.used(), count_grants(receiver)), (248, 2))
    receiver = filled_receiver((262, 233))
    test.check("ring at 249 used words grants one credit",
               (receiver.ring.used(), count_grants(receiver)), (249, 1))
    receiver = filled_receiver((262, 262, 231))
    response = receiver.frame("SOF", "late", True)
    test.check("frame without credit at 380 used words is stored",
               (response, receiver.ring.used()), ("ACK", 381))
    receiver = filled_receiver((262, 262, 233))
    response = receiver.frame("SOF", "late", True)
    test.check("frame without credit at 381 used words is refused unwritten",
               (response, receiver.ring.used(), receiver.stored[-1]), ("NAK", 381, 2))
    receiver.deliver()
    responses = (receiver.frame("SOF", "next", True), receiver.frame("SOF_R", "next", True))
    test.check("refused frame puts the receiver in DISCARD", responses, ("NAK", "ACK"))

    # Fill the ring to 512 words and drain it
    receiver = Receiver()
    ring = receiver.ring
    count_grants(receiver)
    for index, length in enumerate((262, 262, 231)):
        receiver.frame("SOF", index, True, length=length)
    test.check("ring at 380 used words grants the last credit",
               (ring.used(), receiver.grant()), (380, True))
    receiver.frame("SOF", 3, True, length=MAX_PAYLOAD)
    same_address = ring.committed % ring.size == ring.released % ring.size
    test.check("full ring counts 512 used words", (ring.used(), same_address), (512, True))
    test.check("full ring is not taken for empty",
               (ring.empty(), receiver.idle(), receiver.may_grant()), (False, False, False))
    test.check("frame without credit on a full ring gets NAK", receiver.frame("SOF_R", 4, True), "NAK")
    for _ in range(4):
        receiver.deliver()
    test.check("drained ring is empty", (ring.used(), ring.empty(), receiver.idle(), receiver.delivered),
               (0, True, True, [0, 1, 2, 3]))

    # Check the transmit credit
    transmitter = Transmitter()
    for _ in range(5):
        transmitter.rrdy()
    starts = 0
    while transmitter.can_start(True) and starts < 8:
        transmitter.start(starts)
        starts += 1
    test.check("RRDYs beyond three start no fourth frame", starts, 3)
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
