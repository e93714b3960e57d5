#!/usr/bin/env python3
# =============================================================================
# make_cases.py : writes every test case into tests/cases
# =============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import beamformer_model as bf

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_ROOT = os.path.join(ROOT, "tests", "cases")

FULL                      = (1 << 64) - 1
DISCARDED_SAMPLE_WORDS    = 0xFFFF
DISCARDED_REFERENCE_WORDS = 0xFFFF << 16

# -----------------------------------------------------------------------------
# Synthetic sonar scene
# -----------------------------------------------------------------------------

class Scene:
    """Stave samples of one ping: seabed speckle, a few bright targets, noise.

    Integer arithmetic only, so the files repeat on every host. Samples exist
    from -PAD to extent + PAD so that a reference window can reach past the
    ping's own length."""

    PAD = 32

    def __init__(self, seed, length, extent=0):
        self.length = length
        rng = random.Random(seed)
        cells = max(length, extent) + 2 * self.PAD
        field = [[[0, 0] for _ in range(bf.STAVES)] for _ in range(cells)]

        scatterers = []
        for cell in range(cells):
            for _ in range(2):
                amplitude = rng.randrange(900, 5200) * 1024 // (1024 + 2 * cell)
                scatterers.append((cell, amplitude, rng.randrange(256),
                                   rng.randrange(-24, 25), rng.randrange(12, 52)))
        for _ in range(3):
            scatterers.append((rng.randrange(cells), 14000, rng.randrange(256),
                               rng.randrange(-20, 21), rng.randrange(12, 52)))

        # three-tap pulse (1, 2, 1) / 2 around each scatterer
        for cell, amplitude, start_phase, column_step, row_step in scatterers:
            for offset, weight in ((-1, 1), (0, 2), (1, 1)):
                index = cell + offset
                if not 0 <= index < cells:
                    continue
                for stave in range(bf.STAVES):
                    row, column = divmod(stave, bf.COLUMNS)
                    theta = (start_phase + column * column_step + row * row_step) & 255
                    sine, cosine = bf.PHASORS[theta]
                    field[index][stave][0] += amplitude * weight * cosine // 4094
                    field[index][stave][1] += amplitude * weight * sine // 4094

        self.words = []
        for cell in range(cells):
            row_words = []
            for stave in range(bf.STAVES):
                i = field[cell][stave][0] + rng.randrange(-160, 161)
                q = field[cell][stave][1] + rng.randrange(-160, 161)
                row_words.append(bf.join_word(bf.clamp(i, -32768, 32767), bf.clamp(q, -32768, 32767)))
            self.words.append(row_words)

    def word(self, n, stave):
        return self.words[n + self.PAD][stave]

    def range_sample(self, n):
        return self.words[n + self.PAD]


def window_words(scene, block, previous_length, lag_of_block, seed):
    """Reference window of one block: the current ping's columns 0 to 5 seen
    through the lag, plus noise, and zero outside the previous ping."""
    rng = random.Random(seed)
    words = []
    for column in range(bf.CORRELATOR_COLUMNS):
        for offset in range(bf.WINDOW_SAMPLES):
            previous = bf.BLOCK * block - 8 + offset
            if not 0 <= previous < previous_length:
                words.append(0)
                continue
            n = previous - lag_of_block(previous // bf.BLOCK)
            word = 0
            for row in range(bf.ROWS):
                i, q = bf.split_word(scene.word(n, row * bf.COLUMNS + column))
                i = bf.clamp(i + rng.randrange(-400, 401), -32768, 32767)
                q = bf.clamp(q + rng.randrange(-400, 401), -32768, 32767)
                word |= bf.join_word(i, q) << (32 * (1 - row))
            words.append(word)
    return words


# -----------------------------------------------------------------------------
# Coefficient sets and packets
# -----------------------------------------------------------------------------

def steering_word(start, difference, unused=0):
    return (unused << 34) | (bf.wrap(difference, 16) << 18) | bf.wrap(start, 18)


def focus_word(curvature, unused=0):
    return (unused << 16) | bf.wrap(curvature, 16)


def coefficient_set(seed, spread, curvature_peak, unused_every=0):
    """Two words per beam: a fan of steering angles in each row, focus
    curvature largest at broadside, a few beams that clamp at zero and a few
    that reach the far end of the tap window."""
    rng = random.Random(seed)
    words = []
    for beam in range(bf.BEAMS):
        row, index = divmod(beam, bf.BEAMS_PER_ROW)
        difference = (2 * index - 63) * spread // 2 + rng.randrange(-6, 7)
        start = 256 * (20 + 6 * row) + max(0, -11 * difference) + rng.randrange(-128, 129)
        if row == 1 and index < 3:
            start = -512 * (index + 1)
        if row == 0 and index >= 60:
            start = 256 * (196 + 14 * (index - 60))
        curvature = curvature_peak * (1024 - (2 * index - 63) ** 2 // 4) // 1024
        if index % 9 == 4:
            curvature = -curvature // 2
        unused_steering = unused_focus = 0
        if unused_every and index % unused_every == 3:
            unused_steering = rng.getrandbits(30)
            unused_focus = rng.getrandbits(48)
        words.append(steering_word(start, difference, unused_steering))
        words.append(focus_word(curvature, unused_focus))
    return words


def coefficient_packet(address, words):
    packet = [(bf.PACKET_COEFFICIENT << 24) | address]
    for word in words:
        packet.append(word >> 32)
        packet.append(word & 0xFFFFFFFF)
    return packet


def control_packet(carrier_ratio, focus_offset, timeout, reserved=0):
    return [bf.PACKET_CONTROL << 24, (carrier_ratio << 16) | focus_offset,
            (timeout << 16) | (reserved << 8)]


def motion_packet(offset, slope):
    return [bf.PACKET_MOTION << 24, bf.wrap(offset, 18), bf.wrap(slope, 16)]


def ping_header(number, micronav, previous_length):
    return [(bf.PACKET_PING_HEADER << 24) | (int(micronav) << 16) | number, previous_length]


STATUS_REQUEST = [bf.PACKET_STATUS << 24]


# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, lanes):
        self.name = name
        self.model = bf.BeamformerModel(lanes)
        self.lanes = lanes
        self.sample_lines = []
        self.nav_lines = []
        self.ref_lines = []
        self.firsts = 0
        self.resume = (0, 0, 0, 0)
        self.interval = 0
        self.unchecked_status = []
        self.samples = 0
        self.dropped = None

    # stimulus
    def nav_word(self, data, first, last, after_words=0, after_status=0):
        self.nav_lines.append((after_status << 70) | (after_words << 52) | (self.firsts << 34)
                              | (int(first) << 33) | (int(last) << 32) | data)
        self.model.nav_word(data, first, last)

    def packet(self, words, after_words=0, after_status=0):
        for index, word in enumerate(words):
            self.nav_word(word, index == 0, index == len(words) - 1, after_words, after_status)

    def after_beam_zero(self, words):
        """Send a packet once beam 0 of the range sample just formed has been received."""
        self.packet(words, after_words=len(self.expected()) - bf.BEAMS + 1)

    def status_requests(self, count, after_words=0):
        """Status requests, each after the packet before it has been received,
        so that none is merged into another."""
        for index in range(count):
            self.packet(STATUS_REQUEST, after_words, len(self.model.status_words) if index else 0)

    def after_status(self, words):
        """Send a packet once every requested status packet has been received.

        A packet's values are taken when its word 0 is offered, which can be a
        whole range sample after the request."""
        self.packet(words, after_status=len(self.model.status_words))

    def ref_word(self, data, first=False, after_words=0):
        self.ref_lines.append((after_words << 84) | (self.firsts << 65) | (int(first) << 64) | data)
        self.model.ref_word(data, first)

    def window(self, ping, block, words, after_words=0):
        self.ref_word((ping << 16) | block, first=True, after_words=after_words)
        for word in words:
            self.ref_word(word)

    def sample_word(self, data, first=False, wait=None):
        if wait is None:
            wait = len(self.nav_lines)
        self.sample_lines.append((wait << 33) | (int(first) << 32) | data)
        if first:
            self.firsts += 1
        self.model.sample_word(data, first)

    def ping(self, scene, windows=(), events=None):
        """A whole ping. Its windows are offered once its first word is accepted.
        events maps a range sample to a step taken once its words are written."""
        for n in range(scene.length):
            for stave, word in enumerate(scene.range_sample(n)):
                self.sample_word(word, first=(n == 0 and stave == 0))
                if n == 0 and stave == 0:
                    for ping_number, block, words in windows:
                        self.window(ping_number, block, words)
            if events and n in events:
                events[n]()
        self.samples += scene.length

    def finish(self, number, previous_length, seed, requests=1, after_status=False):
        """Start one more ping with a single word and request status in it.

        No beam runs after that start, so every status field is settled.
        after_status holds the start until earlier status packets have left,
        since a ping start clears E."""
        header = ping_header(number, False, previous_length)
        if after_status:
            self.after_status(header)
        else:
            self.packet(header)
        self.sample_word(random.Random(seed).getrandbits(32), first=True)
        self.status_requests(requests)

    def reset(self, kind):
        self.resume = (len(self.expected()), len(self.sample_lines),
                       len(self.nav_lines), len(self.ref_lines))
        if kind == "core":
            self.model.core_reset()
        elif kind == "sample":
            words = self.model.beam_words
            start = len(words) - self.model.next_sample * bf.BEAMS
            sent = self.sample_reset_sent()
            self.dropped = (start + sent, words[start + sent:])
            self.model.sample_reset(words_sent=sent)
        else:
            self.model.core_reset()
            self.model.sample_reset()
            self.model.set_test_mode(True)

    def sample_reset_sent(self):
        """Beam words of the ping in progress taken when the testbench asserts a
        sample reset: up to the first beam 30 at or after half of the words
        before the reset. The word it then holds and any word before it belong
        to the same range sample, so the mark does not depend on them."""
        words = self.expected()
        start = len(words) - self.model.next_sample * bf.BEAMS
        for index in range(max(len(words) // 2 - 1, start), len(words)):
            if (words[index] >> 48) & 127 == 30:
                return index - start + 1
        raise SystemExit("%s: no beam 30 in the second half before the sample reset" % self.name)

    def leave_unchecked(self, packet, word, bits):
        self.unchecked_status.append((packet, word, bits))

    # results
    def expected(self):
        """Every beam word formed before a sample reset stays in, because the
        testbench takes any prefix of them before the mark."""
        words = list(self.model.beam_words)
        if self.dropped:
            position, dropped = self.dropped
            words[position:position] = dropped
        return words

    def status_masks(self):
        masks = list(self.model.status_masks)
        for packet, word, bits in self.unchecked_status:
            index = 4 * packet + word
            masks[index] &= ~bits & FULL
        return masks

    def write(self, root):
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        expected = self.expected()
        status = self.model.status_words
        parameters = [len(self.sample_lines), len(self.nav_lines), len(self.ref_lines),
                      len(expected), len(status), self.interval, self.lanes,
                      self.resume[0], self.resume[1], self.resume[2], self.resume[3]]
        files = (("case.hex", parameters, 8), ("sample.hex", self.sample_lines, 13),
                 ("nav.hex", self.nav_lines, 13), ("ref.hex", self.ref_lines, 21),
                 ("expect.hex", expected, 16), ("status.hex", status, 16),
                 ("status_mask.hex", self.status_masks(), 16))
        for name, values, digits in files:
            with open(os.path.join(directory, name), "w", newline="\n") as handle:
                handle.writelines("%0*x\n" % (digits, value) for value in values)

    def check_corrections(self, ping, expected):
        """Fail unless each block's correlation found its intended lag."""
        found = {block: value // 256 for number, block, value, reason in self.model.correction_log
                 if number == ping and reason == "finished"}
        for block, lag in expected.items():
            if found.get(block) != lag:
                raise SystemExit("%s: block %d of ping %04x gave lag %s, intended %d"
                                 % (self.name, block, ping, found.get(block), lag))


def setup(case, coefficients, carrier_ratio, focus_offset, motion, slope,
          timeout=bf.RESET_TIMEOUT, reserved=0):
    case.packet(control_packet(carrier_ratio, focus_offset, timeout, reserved))
    case.packet(motion_packet(motion, slope))

    # first packet wraps from address 255 to 0
    case.packet(coefficient_packet(0x40, coefficients[0x40:] + coefficients[:0x20]))
    case.packet(coefficient_packet(0x20, coefficients[0x20:0x40]))


def constant_lag(lag):
    return lambda block: lag


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_workload(lanes):
    case = Case("workload", lanes)
    first = Scene(1101, 250)
    second = Scene(1102, 200, extent=256)
    third = Scene(1103, 20)
    lags = {0: 3, 1: -2}
    lag_of_block = lambda block: lags.get(block, -2)
    setup(case, coefficient_set(1100, 48, 420, unused_every=7), 0x5A3C, 40, 589, -9, reserved=0x5A)

    case.packet(ping_header(0x0A10, False, 0))
    case.ping(first)

    # Block 2 correlates against the first ping's own samples, which match
    # nothing, so its peak rests on small differences between lags.
    case.packet(ping_header(0x0A11, True, 250))
    windows = [(0x0A11, block, window_words(second, block, 250, lag_of_block, 1110 + block))
               for block in range(2)]
    windows.append((0x0A11, 2, window_words(first, 2, 250, constant_lag(0), 1112)))
    case.ping(second, windows)

    # Window 1 comes twice while both banks are taken, and the ping ends in
    # block 0, so window 2 is still waiting when the next ping starts.
    case.packet(ping_header(0x0A12, True, 200))
    repeated = window_words(second, 1, 200, constant_lag(0), 1131)
    windows = [(0x0A12, 0, window_words(second, 0, 200, constant_lag(0), 1130)),
               (0x0A12, 1, repeated),
               (0x0A12, 1, repeated),
               (0x0A12, 2, window_words(second, 2, 200, constant_lag(0), 1132))]
    case.ping(third, windows)
    case.finish(0x0A13, 20, 1120)

    case.check_corrections(0x0A11, lags)
    case.interval = case.model.range_sample_interval()
    return case


def case_stall_random(lanes):
    case = Case("stall_random", lanes)
    setup(case, coefficient_set(1200, 40, 300), 0x3A80, 64, -300, 14)
    case.packet(ping_header(0x0B20, False, 0))
    case.ping(Scene(1201, 40))
    case.packet(ping_header(0x0B21, True, 40))
    case.ping(Scene(1202, 30))
    case.finish(0x0B22, 30, 1220)
    return case


def case_reset_core(lanes):
    case = Case("reset_core", lanes)
    setup(case, coefficient_set(1300, 44, 360), 0x4C20, 48, 200, -5)
    case.packet(ping_header(0x0C30, False, 0))
    case.ping(Scene(1301, 64))
    case.packet(ping_header(0x0C31, True, 64))
    cut = Scene(1302, 64)
    case.ping(cut, [(0x0C31, 0, window_words(cut, 0, 64, constant_lag(5), 1310))])

    case.reset("core")
    case.packet(control_packet(0x6100, 56, 12000))
    case.packet(motion_packet(-150, 7))
    case.packet(ping_header(0x0C40, True, 64))
    rng = random.Random(1311)
    for _ in range(200):
        case.ref_word(rng.getrandbits(64))
    after = Scene(1303, 32)
    case.ping(after, [(0x0C40, 0, window_words(after, 0, 64, constant_lag(5), 1312))])
    case.finish(0x0C41, 32, 1320)
    case.leave_unchecked(0, 0, DISCARDED_SAMPLE_WORDS)
    case.leave_unchecked(0, 1, DISCARDED_REFERENCE_WORDS)
    return case


def case_reset_sample(lanes):
    case = Case("reset_sample", lanes)
    setup(case, coefficient_set(1400, 52, 380), 0x2E00, 64, 420, 3)
    case.packet(ping_header(0x0D50, False, 0))
    case.ping(Scene(1401, 16))
    case.packet(ping_header(0x0D51, False, 16))
    case.ping(Scene(1404, 1))

    # The third ping start since the resets leaves the ping toggles odd
    case.packet(ping_header(0x0D52, False, 1))
    case.ping(Scene(1402, 64))

    case.reset("sample")
    case.packet(ping_header(0x0D53, True, 64))
    after = Scene(1403, 65)
    case.ping(after, [(0x0D53, 0, window_words(after, 0, 64, constant_lag(-4), 1410))])
    case.finish(0x0D54, 65, 1420)
    case.leave_unchecked(0, 0, DISCARDED_SAMPLE_WORDS)
    return case


def case_short_pings(lanes):
    case = Case("short_pings", lanes)
    setup(case, coefficient_set(1500, 36, 500), 0x7300, 32, 0, 0)
    case.packet(ping_header(0x0E60, True, 70))
    case.ping(Scene(1501, 70))
    case.packet(ping_header(0x0E61, True, 70))
    second = Scene(1502, 129)
    case.ping(second, [(0x0E61, 0, window_words(second, 0, 70, constant_lag(-3), 1510))])
    case.finish(0x0E62, 129, 1520)
    case.check_corrections(0x0E61, {0: -3})
    return case


# A late window of ref_timeout waits for beam TIE_BEAM of range sample
# TIE_SAMPLE of its block. The block's correction then becomes ready in cycle
# TIE_CYCLE of the wait at the next load, and the next lane slot falls in
# cycle TIE_SLOT. Both were measured on the RTL, because the specification
# fixes neither the correlator's latency nor the dispatch schedule.
TIE_SAMPLE = 52
TIE_BEAM   = 58
TIE_CYCLE  = 111
TIE_SLOT   = 118


def case_ref_timeout(lanes):
    case = Case("ref_timeout", lanes)
    setup(case, coefficient_set(1600, 50, 250), 0x5000, 64, 330, -11, timeout=300)
    case.packet(ping_header(0x0F70, False, 0))
    first = Scene(1601, 64)
    case.ping(first)
    case.packet(ping_header(0x0F71, True, 64))
    second = Scene(1602, 65)
    case.ping(second)
    case.packet(ping_header(0x0F72, False, 65))
    late = window_words(second, 0, 64, constant_lag(2), 1610)
    case.ping(Scene(1603, 4), [(0x0F71, 0, late)])

    # Time-out tie at block 0, then a time-out just past the lane slot at
    # block 1
    case.packet(ping_header(0x0F73, False, 0))
    case.ping(Scene(1604, 128))
    case.packet(control_packet(0x5000, 64, TIE_CYCLE))
    case.packet(ping_header(0x0F74, True, 128))
    tie = Scene(1605, 129)
    lags = {0: 5, 1: 6}
    windows = [window_words(tie, block, 128, constant_lag(lags[block]), 1630 + block)
               for block in range(2)]
    case.ping(tie, [], {TIE_SAMPLE: late_window(case, 0x0F74, 0, windows[0]),
                        64: after_load(case, TIE_SLOT + 1),
                        64 + TIE_SAMPLE: late_window(case, 0x0F74, 1, windows[1]),
                        128: after_load(case, None)})
    case.check_corrections(0x0F74, lags)

    # Every phase of the lane slots before the time-out
    case.after_beam_zero(control_packet(0x5000, 64, WAIT_TIMEOUTS[0]))
    number, length = wait_sweep(case, 0x0F75, 129, 1640)
    case.finish(number, length, 1620, after_status=True)
    return case


# Time-outs of the wait sweep, one a load. With the correction ready in cycle
# TIE_CYCLE of every wait, 112 to 123 place it in each of the 12 cycles
# before the time-out expires, one for each phase of the lane slots. 119 is
# left out because the tie ping already has it.
WAIT_TIMEOUTS = (112, 113, 114, 115, 116, 117, 118, 120, 121, 122, 123, 0, 1)
WAIT_LAGS     = (3, -4, 5, -2, 7, -6, 4, -3, 6, -5, 2, -7, 1)


def wait_sweep(case, number, previous_length, seed):
    """Late windows at two loads a ping, each ping the reference of the next.

    The time-out of each load is sent once beam 0 of the load before it has
    been received. Returns the number and length of the last ping."""
    index = 0
    while index < len(WAIT_TIMEOUTS):
        loads = min(2, len(WAIT_TIMEOUTS) - index)
        scene = Scene(seed + index, bf.BLOCK * loads + 1)
        lags = {}
        steps = {}
        for block in range(loads):
            load = index + block
            lags[block] = WAIT_LAGS[load]
            words = window_words(scene, block, previous_length, constant_lag(WAIT_LAGS[load]),
                                 seed + 20 + load)
            steps[bf.BLOCK * block + TIE_SAMPLE] = late_window(case, number, block, words)
            following = WAIT_TIMEOUTS[load + 1] if load + 1 < len(WAIT_TIMEOUTS) else None
            steps[bf.BLOCK * (block + 1)] = after_load(case, following)

        case.after_status(ping_header(number, True, previous_length))
        case.ping(scene, [], steps)
        case.check_corrections(number, lags)
        index += loads
        number += 1
        previous_length = scene.length
    return number, previous_length


def late_window(case, ping, block, words):
    """Window sent once beam TIE_BEAM of range sample TIE_SAMPLE of its block
    has been received, so its correction is ready in cycle TIE_CYCLE."""
    def step():
        case.window(ping, block, words, len(case.expected()) - bf.BEAMS + 1 + TIE_BEAM)
        case.model.correction_ready_in(block, TIE_CYCLE)
    return step


def after_load(case, timeout):
    """Time-out of the next load, then a status request, once beam 0 of the
    load's range sample has been received."""
    def step():
        if timeout is not None:
            case.after_beam_zero(control_packet(0x5000, 64, timeout))
        case.status_requests(1, len(case.expected()) - bf.BEAMS + 1)
    return step


def case_timeout_wait(lanes):
    """The wait sweep of ref_timeout alone, from reset."""
    case = Case("timeout_wait", lanes)
    setup(case, coefficient_set(1600, 50, 250), 0x5000, 64, 330, -11, timeout=WAIT_TIMEOUTS[0])
    case.packet(ping_header(0x0F74, False, 0))
    case.ping(Scene(2201, 129))
    number, length = wait_sweep(case, 0x0F75, 129, 1640)
    case.finish(number, length, 2210, after_status=True)
    return case


def case_nav_errors(lanes):
    case = Case("nav_errors", lanes)
    coefficients = coefficient_set(1700, 46, 340)

    # words before any sample_first, discarded and counted
    rng = random.Random(1705)
    for _ in range(10):
        case.sample_word(rng.getrandbits(32))
    setup(case, coefficients, 0x4400, 64, 120, 2)

    # malformed packets
    case.packet([bf.PACKET_MOTION << 24, bf.wrap(-700, 18)])
    case.packet(control_packet(0x1111, 11, 111) + [0])
    case.packet([0x3C << 24, 0x12345678, 0x9ABCDEF0])
    case.nav_word((bf.PACKET_PING_HEADER << 24) | 0x0777, first=True, last=False)
    case.packet(control_packet(0x5280, 44, 9000))
    odd_pair = steering_word(256 * 31, -90)
    case.packet([(bf.PACKET_COEFFICIENT << 24) | 42, odd_pair >> 32, odd_pair & 0xFFFFFFFF,
                 0x00012345])
    case.packet(STATUS_REQUEST)

    case.packet(ping_header(0x1080, False, 0))
    case.ping(Scene(1701, 24))

    # The coefficient write starts once ping 0x1080 has completed, and the
    # rest of the range sample waits for its first six words.
    case.packet(ping_header(0x1081, False, 24))
    cut = Scene(1704, 1).range_sample(0)
    case.sample_word(cut[0], first=True)
    rewrite = coefficient_set(1702, 38, 440)
    interrupted = coefficient_packet(16, rewrite[16:24])
    for index, word in enumerate(interrupted[:6]):
        case.nav_word(word, first=(index == 0), last=False)
    for word in cut[1:]:
        case.sample_word(word)
    case.samples += 1

    # The first word of the next ping is on offer when the reset falls, so it
    # waits only for the navigation words before the reset. The ping runs on
    # the registers' reset values.
    case.reset("core")
    held_wait = len(case.nav_lines)
    case.packet(STATUS_REQUEST)
    for index, word in enumerate(interrupted[6:9]):
        case.nav_word(word, first=False, last=(index == 2))
    held = Scene(1706, 4)
    for n in range(held.length):
        for stave, word in enumerate(held.range_sample(n)):
            if n == 0 and stave == 0:
                case.sample_word(word, first=True, wait=held_wait)
                case.packet(STATUS_REQUEST)
            else:
                case.sample_word(word)
    case.samples += held.length

    # A one-word ping, so that the packets below wait until the beams above
    # have completed
    case.sample_word(random.Random(1710).getrandbits(32), first=True)
    case.packet(coefficient_packet(0, rewrite))
    case.packet(control_packet(0x6A00, 52, 16384))
    case.packet(motion_packet(-64, -3))
    case.packet(ping_header(0x1090, False, 0))
    case.ping(Scene(1703, 24))
    case.finish(0x1091, 24, 1720)
    return case


def case_lag_minus7(lanes):
    case = Case("lag_minus7", lanes)
    setup(case, coefficient_set(1800, 42, 390), 0x58C0, 60, 260, -4)
    case.packet(ping_header(0x1100, True, 0))
    case.ping(Scene(1801, 128))
    case.packet(ping_header(0x1101, True, 128))
    second = Scene(1802, 129, extent=136)
    windows = [(0x1101, block, window_words(second, block, 128, constant_lag(-7), 1810 + block))
               for block in range(2)]
    case.ping(second, windows)
    case.finish(0x1102, 129, 1820)
    case.check_corrections(0x1101, {0: -7, 1: -7})

    # One coefficient word and one sample word everywhere, so that every SRAM
    # output holds a known word when test mode disables the memories. Stave
    # address 0 still holds range sample 128 of ping 0x1101.
    held = steering_word(256 * 40 + 77, 300)
    case.packet(coefficient_packet(0, [held] * 256))
    case.packet(ping_header(0x1103, False, 0))
    constant = bf.join_word(0x7FFF, -0x4000)
    for n in range(4):
        for stave in range(bf.STAVES):
            case.sample_word(constant, first=(n == 0 and stave == 0))
    case.samples += 4

    # Both resets with test_mode raised, which the testbench asserts while the
    # lanes read range sample 2. The windows hold a single bright sample that
    # only lag +8 reaches, and the disabled banks never see it.
    case.reset("test")
    case.packet(control_packet(0x58C0, 60, bf.RESET_TIMEOUT))
    case.packet(motion_packet(260, -4))
    case.packet(ping_header(0x1110, False, 0))
    case.ping(Scene(1803, 128))
    case.packet(ping_header(0x1111, True, 128))
    tested = Scene(1804, 129)
    case.ping(tested, [(0x1111, block, impulse_window()) for block in range(2)])
    case.finish(0x1112, 129, 1830)
    case.check_corrections(0x1111, {0: -8, 1: -8})
    return case


def impulse_window():
    """Zero but for the last sample of every column, 0x7F00 in I of both rows."""
    words = [0] * bf.WINDOW_WORDS
    for column in range(bf.CORRELATOR_COLUMNS):
        words[column * bf.WINDOW_SAMPLES + bf.WINDOW_SAMPLES - 1] = (0x7F00 << 48) | (0x7F00 << 16)
    return words


def case_phases(lanes):
    case = Case("phases", lanes)
    setup(case, coefficient_set(1900, 30, 280), 0x3300, 64, 77, 1)
    case.packet(ping_header(0x1200, False, 0))
    case.ping(Scene(1901, 40))

    # Short pings, so that ping starts meet the stave counter at many phases
    previous = 40
    for index in range(13):
        case.packet(ping_header(0x1201 + index, False, previous))
        case.ping(Scene(1930 + index, 2))
        previous = 2
    case.finish(0x1201 + 13, previous, 1920)
    return case


def case_early_reference(lanes):
    case = Case("early_reference", lanes)
    setup(case, coefficient_set(2000, 54, 310), 0x4780, 64, 512, -6)
    case.packet(ping_header(0xFFFF, False, 0))
    second = Scene(2002, 65)
    early = window_words(second, 0, 64, constant_lag(4), 2010)
    case.ping(Scene(2001, 64), [(0x0000, 0, early)])
    case.packet(ping_header(0x0000, True, 64))
    case.ping(second)
    case.finish(0x0001, 65, 2020)
    case.check_corrections(0x0000, {0: 4})
    return case


CASES = (case_workload, case_stall_random, case_reset_core, case_reset_sample,
         case_short_pings, case_ref_timeout, case_nav_errors, case_lag_minus7,
         case_phases, case_early_reference, case_timeout_wait)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the test cases of sas_beamformer.")
    parser.add_argument("--lanes", type=int, default=2, help="LANES of the design (2 to 4)")
    parser.add_argument("--out", default=CASE_ROOT, help="directory of the case folders")
    parser.add_argument("--only", nargs="*", help="case names to write")
    arguments = parser.parse_args()

    total = 0
    for build in CASES:
        name = build.__name__[len("case_"):]
        if arguments.only and name not in arguments.only:
            continue
        case = build(arguments.lanes)
        case.write(arguments.out)
        total += case.samples
        print("%-16s %5d range samples %7d words %3d status words"
              % (case.name, case.samples, len(case.expected()), len(case.model.status_words)))
    print("%-16s %5d range samples" % ("total", total))


if __name__ == "__main__":
    main()
