#!/usr/bin/env python3
# ======================================================================
# link_model.py    Reference model of the Ischitella-LL link layer
# ======================================================================

import argparse
import random
import sys
from collections import deque

LANES = 8
SLOTS = 15
BEATS = 16
WINDOW = 32
STAGING_DEPTH = 16
MASK256 = (1 << 256) - 1

KIND_IDLE = 0
KIND_DATA = 1
KIND_INIT = 2
KIND_RESERVED = 3

# Decoder verdicts, in the order the checks are made
GOOD = 0
BAD_CRC = 1
BAD_KIND = 2
BAD_RESERVED = 3
BAD_NUMBERING = 4
BAD_INIT_FIELDS = 5
BAD_EMPTY_SLOT = 6
BAD_INIT_RX = 7


# ----------------------------------------------------------------------
# CRC-32
# ----------------------------------------------------------------------

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ 0x04C11DB7) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc_bytes(data, crc=0xFFFFFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def flit_crc(beats):
    # Bit 255 of each beat goes first, so every beat is fed big-endian.
    crc = 0xFFFFFFFF
    for index, beat in enumerate(beats):
        if index == BEATS - 1:
            beat &= ~(0xFFFFFFFF << 224) & MASK256
        crc = crc_bytes(beat.to_bytes(32, "big"), crc)
    return crc


# ----------------------------------------------------------------------
# Trailer
# ----------------------------------------------------------------------

class Trailer:
    def __init__(self, kind=KIND_IDLE, init_rx=0, slots=None, seq=0,
                 ack=None, nak=None, credits=None):
        self.kind = kind
        self.init_rx = init_rx
        self.slots = slots if slots is not None else [None] * SLOTS
        self.seq = seq
        self.ack = ack
        self.nak = nak
        self.credits = credits if credits is not None else [0] * LANES

    def encode(self):
        word = self.kind | (self.init_rx << 2)
        for i, lane in enumerate(self.slots):
            if lane is not None:
                word |= (8 | lane) << (4 + 4 * i)
        word |= (self.seq & 0xFF) << 64
        if self.ack is not None:
            word |= (0x100 | (self.ack & 0xFF)) << 72
        if self.nak is not None:
            word |= (0x100 | (self.nak & 0xFF)) << 81
        for lane, count in enumerate(self.credits):
            word |= (count & 0xFFF) << (90 + 12 * lane)
        return word

    @classmethod
    def decode(cls, word):
        slots = []
        for i in range(SLOTS):
            field = (word >> (4 + 4 * i)) & 0xF
            slots.append(field & 7 if field & 8 else None)
        ack = (word >> 72) & 0xFF if (word >> 80) & 1 else None
        nak = (word >> 81) & 0xFF if (word >> 89) & 1 else None
        credits = [(word >> (90 + 12 * lane)) & 0xFFF for lane in range(LANES)]
        return cls(word & 3, (word >> 2) & 1, slots, (word >> 64) & 0xFF,
                   ack, nak, credits)


def make_flit(payload, trailer):
    beats = list(payload) + [trailer.encode()]
    beats[-1] |= flit_crc(beats) << 224
    return beats


def check_flit(beats):
    word = beats[-1]
    trailer = Trailer.decode(word)
    if (word >> 224) != flit_crc(beats):
        return BAD_CRC
    if trailer.kind == KIND_RESERVED:
        return BAD_KIND
    if (word >> 3) & 1 or (word >> 186) & ((1 << 38) - 1):
        return BAD_RESERVED
    if trailer.kind != KIND_DATA:
        if any(lane is not None for lane in trailer.slots) or trailer.seq:
            return BAD_NUMBERING
    if trailer.kind == KIND_INIT:
        if (word >> 72) & ((1 << 114) - 1):
            return BAD_INIT_FIELDS
    for beat, lane in zip(beats, trailer.slots):
        if lane is None and beat:
            return BAD_EMPTY_SLOT
    if trailer.kind != KIND_INIT and trailer.init_rx:
        return BAD_INIT_RX
    return GOOD


def newer(a, b, bits):
    return 1 <= (a - b) % (1 << bits) < (1 << (bits - 1))


# ----------------------------------------------------------------------
# Flit vectors for the testbench
# ----------------------------------------------------------------------

def random_flit(rng, kind, broken=GOOD):
    slots = [None] * SLOTS
    payload = [0] * SLOTS
    seq = 0
    ack = None
    nak = None
    credits = [0] * LANES
    init_rx = 0
    if kind == KIND_DATA:
        seq = rng.randrange(256)
        for i in range(SLOTS):
            if rng.random() < 0.8:
                slots[i] = rng.randrange(LANES)
                payload[i] = rng.getrandbits(256)
    if kind == KIND_INIT:
        init_rx = rng.randrange(2)
    else:
        ack = rng.randrange(256) if rng.random() < 0.9 else None
        nak = rng.randrange(256) if rng.random() < 0.3 else None
        credits = [rng.randrange(4096) for _ in range(LANES)]
    beats = make_flit(payload, Trailer(kind, init_rx, slots, seq, ack, nak, credits))

    # Damage after the CRC is placed, then place it again unless the CRC is the fault
    if broken == BAD_CRC:
        beats[rng.randrange(BEATS)] ^= 1 << rng.randrange(256)
        return beats
    if broken == BAD_KIND:
        beats[-1] |= KIND_RESERVED
    elif broken == BAD_RESERVED:
        beats[-1] |= 1 << rng.choice([3, 186, 200, 223])
    elif broken == BAD_NUMBERING:
        beats[-1] |= 0x8 << (4 + 4 * rng.randrange(SLOTS))
    elif broken == BAD_INIT_FIELDS:
        beats[-1] |= 1 << rng.choice([72, 80, 89, 100, 185])
    elif broken == BAD_EMPTY_SLOT:
        empty = [i for i in range(SLOTS) if slots[i] is None]
        beats[empty[0] if empty else 0] |= 1 << rng.randrange(256)
        if not empty:
            beats[-1] &= ~(0xF << 4)
    elif broken == BAD_INIT_RX:
        beats[-1] |= 1 << 2
    beats[-1] &= (1 << 224) - 1
    beats[-1] |= flit_crc(beats) << 224
    return beats


def write_vectors(out, seed=7):
    rng = random.Random(seed)
    cases = [(KIND_DATA, GOOD)] * 10 + [(KIND_IDLE, GOOD)] * 4 + [(KIND_INIT, GOOD)] * 4
    cases += [(KIND_DATA, BAD_CRC), (KIND_IDLE, BAD_CRC), (KIND_INIT, BAD_CRC),
              (KIND_DATA, BAD_KIND), (KIND_IDLE, BAD_RESERVED), (KIND_DATA, BAD_RESERVED),
              (KIND_IDLE, BAD_NUMBERING), (KIND_INIT, BAD_NUMBERING),
              (KIND_INIT, BAD_INIT_FIELDS), (KIND_DATA, BAD_EMPTY_SLOT),
              (KIND_IDLE, BAD_EMPTY_SLOT), (KIND_DATA, BAD_INIT_RX)]
    flits = []
    for kind, broken in cases:
        beats = random_flit(rng, kind, broken)
        verdict = check_flit(beats)
        if verdict != broken:
            sys.exit(f"vector generator: wanted verdict {broken}, model gave {verdict}")
        flits.append((beats, verdict))

    # Known values first, so that a wrong table shows at once
    zero_flit = [0] * BEATS
    flits.insert(0, (zero_flit, check_flit(zero_flit)))

    print("// Generated by: python3 model/link_model.py vectors > tests/cases/flit_vectors.hex", file=out)
    print("// Word 0 holds the count. Each flit is 16 beats and one word {verdict[39:32], crc[31:0]}.", file=out)
    print(f"{len(flits):064x}", file=out)
    for beats, verdict in flits:
        for beat in beats:
            print(f"{beat:064x}", file=out)
        print(f"{(verdict << 32) | flit_crc(beats):064x}", file=out)


# ----------------------------------------------------------------------
# Flit-level link model
# ----------------------------------------------------------------------

class Flit:
    def __init__(self, kind, seq=0, lanes=None, init_rx=0):
        self.kind = kind
        self.seq = seq
        self.lanes = lanes or []
        self.init_rx = init_rx
        self.ack = None
        self.nak = None
        self.credits = [0] * LANES
        self.bad = False


class Port:
    """One end of a link with its switch, at flit granularity."""

    def __init__(self, name, lanes, depth, timeout, decide_latency):
        self.name = name
        self.lanes = lanes
        self.timeout = timeout
        self.decide_latency = decide_latency
        self.start_link()
        self.relayed = [0] * LANES
        self.accepted = [0] * LANES
        self.owed = [depth if lane in lanes else 0 for lane in range(LANES)]
        self.grant_pointer = 0
        self.pool = deque()
        self.delivered = []
        self.beat = 0
        self.current = None
        self.pending = deque()
        self.replay_count = 0
        self.naks_sent = 0

    def start_link(self, init_rx=0):
        self.up = False
        self.init_rx = init_rx
        self.next_seq = 0
        self.window = {}
        self.oldest = 0
        self.replay_next = None
        self.latest_replay = None
        self.replay_request = None
        self.last_send = {}
        self.expected = 0
        self.nak_request = None
        self.nak_since = None
        self.far = [0] * LANES
        self.sent = [0] * LANES

    # Transmitter
    def choose(self, now):
        if not self.up:
            return Flit(KIND_INIT, init_rx=self.init_rx)
        if self.replay_request is not None:
            self.replay_next = self.replay_request
            self.latest_replay = self.replay_request
            self.replay_request = None
        if self.replay_next is not None and not newer(self.next_seq, self.replay_next, 8):
            self.replay_next = None
        if self.replay_next is not None and newer(self.oldest, self.replay_next, 8):
            self.replay_next = self.oldest
        if self.replay_next is not None:
            seq = self.replay_next
            self.replay_next = (seq + 1) % 256
            if self.replay_next == self.next_seq:
                self.replay_next = None
            self.replay_count += 1
            self.last_send[seq] = now
            return Flit(KIND_DATA, seq, self.window[seq])
        if (self.next_seq - self.oldest) % 256 < WINDOW:
            lanes = []
            for _ in range(SLOTS):
                for lane in self.lanes:
                    if 1 <= (self.far[lane] - self.sent[lane]) % 4096 < 2048:
                        self.sent[lane] += 1
                        lanes.append(lane)
                        break
            if lanes:
                seq = self.next_seq
                self.window[seq] = lanes
                self.next_seq = (seq + 1) % 256
                self.last_send[seq] = now
                return Flit(KIND_DATA, seq, lanes)
        return Flit(KIND_IDLE)

    def finish(self, flit):
        if flit.kind == KIND_INIT:
            return
        flit.ack = self.expected
        flit.credits = list(self.relayed)
        if self.nak_request is not None:
            flit.nak = self.nak_request
            self.nak_request = None
            self.naks_sent += 1

    def check_timeout(self, now):
        if self.up and self.window and self.replay_next is None and self.replay_request is None:
            sent = self.last_send[self.oldest]
            if now - sent >= self.timeout:
                self.replay_request = self.oldest

    # Receiver
    def receive(self, flit, now):
        if flit.bad or flit.kind == KIND_RESERVED:
            if self.up:
                self.request_nak(now)
            return
        if flit.kind == KIND_INIT:
            if not self.up:
                self.init_rx = 1
                self.expected = 0
                self.far = [0] * LANES
                self.sent = [0] * LANES
                if flit.init_rx:
                    self.up = True
            elif not flit.init_rx:
                self.restart(now)
            return
        if not self.up:
            if not self.init_rx:
                return
            self.up = True
        if flit.kind == KIND_DATA:
            if flit.seq == self.expected:
                for lane in flit.lanes:
                    self.pool.append((lane, flit.seq))
                    self.accepted[lane] += 1
                self.expected = (self.expected + 1) % 256
                self.nak_since = None
            elif newer(flit.seq, self.expected, 8):
                self.request_nak(now)
        self.take_fields(flit)

    def request_nak(self, now):
        if self.nak_since is not None and now - self.nak_since < self.timeout:
            return
        self.nak_request = self.expected
        self.nak_since = now

    def take_fields(self, flit):
        if flit.ack is not None:
            span = (self.next_seq - self.oldest) % 256
            if (flit.ack - self.oldest) % 256 <= span:
                for seq in range(self.oldest, self.oldest + (flit.ack - self.oldest) % 256):
                    self.window.pop(seq % 256, None)
                self.oldest = flit.ack
                if self.replay_next is not None and not self.window:
                    self.replay_next = None
        if flit.nak is not None and flit.nak in self.window:
            if flit.nak != self.latest_replay:
                self.replay_request = flit.nak
        for lane in range(LANES):
            if newer(flit.credits[lane], self.far[lane], 12):
                self.far[lane] = flit.credits[lane]

    def restart(self, now):
        self.start_link(init_rx=1)
        for lane in range(LANES):
            self.relayed[lane] = (self.relayed[lane] - self.accepted[lane]) % 4096
            self.accepted[lane] = 0

    # Switch and drain
    def drain_and_grant(self, now):
        if self.pool:
            lane, seq = self.pool.popleft()
            self.delivered.append((now, seq))
            self.owed[lane] += 1
        for step in range(LANES):
            lane = (self.grant_pointer + step) % LANES
            if self.owed[lane]:
                self.owed[lane] -= 1
                self.relayed[lane] = (self.relayed[lane] + 1) % 4096
                self.grant_pointer = (lane + 1) % LANES
                break


class Link:
    """Two ports joined by a channel with delay, pacing and error injection."""

    def __init__(self, one_way, paced=False, lanes=range(LANES), depth=128,
                 timeout=1024, decide_latency=4):
        self.one_way = one_way
        self.paced = paced
        self.ports = [Port(name, list(lanes), depth, timeout, decide_latency) for name in (0, 1)]
        self.channel = [deque(), deque()]
        self.credit = [0, 0]
        self.corrupt = []
        self.now = 0

    def line_ready(self, side):
        if not self.paced:
            return True
        self.credit[side] += 200
        if self.credit[side] >= 256:
            self.credit[side] -= 256
            return True
        return False

    def step(self):
        now = self.now
        for side, port in enumerate(self.ports):
            port.check_timeout(now)
            if self.line_ready(side):
                if port.beat == 0:
                    port.current = port.choose(now)
                port.beat += 1
                if port.beat == BEATS:
                    port.beat = 0
                    port.finish(port.current)
                    flit = port.current
                    for test in self.corrupt:
                        if test(side, flit, now):
                            flit.bad = True
                    self.channel[side].append((now + self.one_way, flit))
            far = self.ports[1 - side]
            while self.channel[side] and self.channel[side][0][0] <= now:
                arrival, flit = self.channel[side].popleft()
                far.pending.append((arrival + far.decide_latency, flit))
            while far.pending and far.pending[0][0] <= now:
                far.receive(far.pending.popleft()[1], now)
        for port in self.ports:
            port.drain_and_grant(now)
        self.now += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def rate(self, side, start, stop):
        count = sum(1 for t, _ in self.ports[side].delivered if start <= t < stop)
        return 1000.0 * count / (stop - start)


# ----------------------------------------------------------------------
# Predicted figures
# ----------------------------------------------------------------------

def predict_rate(one_way, paced, lanes=range(LANES), depth=128, warm=3000, measure=4096):
    link = Link(one_way, paced, lanes, depth)
    link.run(warm + measure)
    return min(link.rate(side, warm, warm + measure) for side in (0, 1))


def predict_recovery(one_way, warm=3000):
    """Cycles from a corrupted trailer entering the channel to the first delivery of its flit's slots."""
    link = Link(one_way)
    hit = {}

    def corrupt(side, flit, now):
        if side == 0 and not hit and now >= warm and flit.kind == KIND_DATA:
            hit.update(seq=flit.seq, cycle=now)
            return True
        return False

    link.corrupt.append(corrupt)
    link.run(warm + 4 * one_way + 1200)
    resumed = min(t for t, seq in link.ports[1].delivered if seq == hit["seq"] and t > hit["cycle"])
    recovery = resumed - hit["cycle"]
    full = link.rate(1, hit["cycle"] + 4 * one_way, hit["cycle"] + 4 * one_way + 1024)
    return recovery, full


def predict_coverage(paced):
    """Longest round trip, in steps of 10 cycles, at which the rate stays full."""
    ideal = 937.5 * (200 / 256 if paced else 1)
    longest = 0
    for round_trip in range(300, 800, 10):
        if predict_rate(round_trip // 2, paced, depth=256) >= ideal - 1.0:
            longest = round_trip
        else:
            break
    return longest


def write_figures(out):
    recovery, _ = predict_recovery(128)
    paced = predict_rate(255, True)
    print("// Generated by: python3 model/link_model.py figures > tests/cases/model_figures.hex", file=out)
    print("// crc_error recovery cycles at a 256-cycle round trip, paced slots per kcycle x10 at 510", file=out)
    print(f"{recovery:08x}", file=out)
    print(f"{int(round(paced * 10)):08x}", file=out)


def report(out):
    print(f"workload, 256-cycle round trip:     {predict_rate(128, False):7.1f} slots per kcycle", file=out)
    print(f"one lane, 256-cycle round trip:     {predict_rate(128, False, lanes=[3], depth=512):7.1f}", file=out)
    print(f"paced, 510-cycle round trip:        {predict_rate(255, True):7.1f} (ideal 732.4)", file=out)
    print(f"full rate, 510-cycle round trip:    {predict_rate(255, False, depth=256):7.1f}", file=out)
    recovery, full = predict_recovery(128)
    print(f"crc_error recovery:                 {recovery:7d} cycles, then {full:.1f}", file=out)
    print(f"window covers at full rate up to:   {predict_coverage(False):7d} cycles round trip", file=out)
    print(f"window covers at the paced rate to: {predict_coverage(True):7d} cycles round trip", file=out)


def self_test():
    assert crc_bytes(b"123456789") == 0x0376E6E7
    rng = random.Random(1)
    for kind in (KIND_IDLE, KIND_DATA, KIND_INIT):
        beats = random_flit(rng, kind)
        assert check_flit(beats) == GOOD
        word = beats[-1] & ((1 << 224) - 1)
        assert Trailer.decode(word).encode() == word
        beats[5] ^= 1 << 77
        assert check_flit(beats) == BAD_CRC
    assert newer(0, 255, 8) and not newer(255, 0, 8) and not newer(128, 0, 8)
    print("model self-test passed")


def main():
    parser = argparse.ArgumentParser(description="Ischitella-LL link model")
    parser.add_argument("command", choices=["vectors", "figures", "report", "test"])
    args = parser.parse_args()
    if args.command == "vectors":
        write_vectors(sys.stdout)
    elif args.command == "figures":
        write_figures(sys.stdout)
    elif args.command == "report":
        report(sys.stdout)
    else:
        self_test()


if __name__ == "__main__":
    main()
