# =============================================================================
# beamformer_model.py : bit-exact reference model of sas_beamformer
# =============================================================================

import math
from collections import deque

# -----------------------------------------------------------------------------
# Sizes and register defaults
# -----------------------------------------------------------------------------

ROWS               = 2
COLUMNS            = 12
STAVES             = ROWS * COLUMNS
BEAMS              = 128
BEAMS_PER_ROW      = 64
CLAMP_LIMIT        = 239
BLOCK              = 64
LAGS               = range(-8, 9)
WINDOW_SAMPLES     = BLOCK + 16
CORRELATOR_COLUMNS = 6
WINDOW_WORDS       = CORRELATOR_COLUMNS * WINDOW_SAMPLES
OUTSTANDING_LIMIT  = 16

SHADING = (392, 879, 1724, 2699, 3543, 4031, 4031, 3543, 2699, 1724, 879, 392)

RESET_CARRIER_RATIO = 4096
RESET_FOCUS_OFFSET  = 64
RESET_TIMEOUT       = 16384

PACKET_PING_HEADER = 0x01
PACKET_MOTION      = 0x02
PACKET_COEFFICIENT = 0x03
PACKET_CONTROL     = 0x04
PACKET_STATUS      = 0x05
PACKET_LENGTH      = {PACKET_PING_HEADER: 2, PACKET_MOTION: 3, PACKET_CONTROL: 3, PACKET_STATUS: 1}

PHASE_SHIFT = 12

WORD_BEAM   = 0
WORD_STATUS = 1
WORD_CUT    = 2

# Cycles from a beam start to its word at the beam port. The value is an
# assumption of the model and changes no interval, because every beam takes it.
BEAM_LATENCY = 20


class UnspecifiedError(Exception):
    """Raised where the specification leaves the outcome open."""


# -----------------------------------------------------------------------------
# Fixed-width arithmetic
# -----------------------------------------------------------------------------

def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def split_word(word):
    return signed(word >> 16, 16), signed(word, 16)


def join_word(i, q):
    return (wrap(i, 16) << 16) | wrap(q, 16)


# -----------------------------------------------------------------------------
# Ingress shading
# -----------------------------------------------------------------------------

def shade(word, column):
    i, q = split_word(word)
    weight = SHADING[column]
    return (i * weight) >> 12, (q * weight) >> 12


# -----------------------------------------------------------------------------
# Focus scale and delay recursion
# -----------------------------------------------------------------------------

def focus_scale(n, focus_offset):
    if n + focus_offset <= 64:
        return 65535
    return (1 << 22) // (n + focus_offset)


def coefficient_fields(steering, focus):
    start = signed(steering, 18)
    difference = signed(steering >> 18, 16)
    curvature = signed(focus, 16)
    return start, difference, curvature


def delays(steering, focus, n, motion, slope, correction, focus_offset):
    start, difference, curvature = coefficient_fields(steering, focus)
    high = 256 * min(CLAMP_LIMIT, n)
    second = (curvature * focus_scale(n, focus_offset)) >> 16
    delay = clamp(start + motion + correction, 0, high)
    step = difference + slope
    result = [delay]
    for _ in range(COLUMNS - 1):
        delay = clamp(delay + step, 0, high)
        step += second
        result.append(delay)
    return result


# -----------------------------------------------------------------------------
# Phase table and rotation
# -----------------------------------------------------------------------------

def quarter_sine(index):
    return int(math.floor(2047 * math.sin(2 * math.pi * index / 256) + 0.5))


SINE_TABLE = tuple(quarter_sine(index) for index in range(65))


def sine_cosine(theta):
    quadrant = (theta >> 6) & 3
    index = theta & 63
    low = SINE_TABLE[index]
    high = SINE_TABLE[64 - index]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


PHASORS = tuple(sine_cosine(theta) for theta in range(256))


def phase(delay, carrier_ratio):
    return ((delay * carrier_ratio) >> PHASE_SHIFT) & 255


def rotate(i, q, theta):
    sine, cosine = PHASORS[theta]
    return (i * cosine + q * sine) >> 11, (q * cosine - i * sine) >> 11


# -----------------------------------------------------------------------------
# Beam formation
# -----------------------------------------------------------------------------

def beam_word(n, beam, i, q):
    return (WORD_BEAM << 62) | ((n & 127) << 55) | (beam << 48) | (wrap(i, 24) << 24) | wrap(q, 24)


class HeldWord:
    """Read side of a disabled SRAM: every address gives the word on its output."""

    def __init__(self, word):
        self.word = word

    def __getitem__(self, address):
        return self.word


def form_range_sample(memory, coefficients, pointer, n, motion, slope,
                      correction, carrier_ratio, focus_offset, reads=None):
    high = 256 * min(CLAMP_LIMIT, n)
    scale = focus_scale(n, focus_offset)
    words = []
    for beam in range(BEAMS):
        row_base = (beam // BEAMS_PER_ROW) << 8
        steering = coefficients[2 * beam]
        focus = coefficients[2 * beam + 1]
        if steering is None or focus is None:
            raise UnspecifiedError("beam %d reads an unwritten coefficient word" % beam)
        start, difference, curvature = coefficient_fields(steering, focus)
        second = (curvature * scale) >> 16
        delay = clamp(start + motion + correction, 0, high)
        step = difference + slope
        total_i = 0
        total_q = 0
        for column in range(COLUMNS):
            stored = memory[column][row_base | ((pointer - (delay >> 8)) & 255)]
            if stored is None:
                raise UnspecifiedError("tap reads an unwritten stave word")
            if reads is not None:
                reads[column].add(stored)
            i, q = stored
            sine, cosine = PHASORS[((delay * carrier_ratio) >> PHASE_SHIFT) & 255]
            total_i += (i * cosine + q * sine) >> 11
            total_q += (q * cosine - i * sine) >> 11
            delay += step
            delay = 0 if delay < 0 else high if delay > high else delay
            step += second
        words.append(beam_word(n, beam, total_i, total_q))
    return words


# -----------------------------------------------------------------------------
# Correlator arithmetic
# -----------------------------------------------------------------------------

def reference_samples(word):
    return ((signed(word >> 48, 16) >> 8, signed(word >> 32, 16) >> 8),
            (signed(word >> 16, 16) >> 8, signed(word, 16) >> 8))


def correlate_sample(sums, current, window, offset):
    """Add one current range sample to the lag sums.

    current[column][row] holds the shaded stave word as (I, Q); offset is the
    sample's position in its block."""
    for column in range(CORRELATOR_COLUMNS):
        base = column * WINDOW_SAMPLES + offset
        for row in range(ROWS):
            x_i = current[column][row][0] >> 8
            x_q = current[column][row][1] >> 8
            for lag_index in range(len(LAGS)):
                y_i, y_q = window[base + lag_index][row]
                total = sums[lag_index]
                total[0] = signed(total[0] + x_i * y_i + x_q * y_q, 26)
                total[1] = signed(total[1] + x_q * y_i - x_i * y_q, 26)


def peak_lag(sums):
    best_lag = None
    best_metric = -1
    for lag, (real, imaginary) in zip(LAGS, sums):
        metric = abs(real) + abs(imaginary)
        if metric > best_metric:
            best_metric = metric
            best_lag = lag
    return best_lag


def correlate_block(current_block, window_words):
    window = [reference_samples(word) for word in window_words]
    sums = [[0, 0] for _ in LAGS]
    for offset, current in enumerate(current_block):
        correlate_sample(sums, current, window, offset)
    return peak_lag(sums), sums


# -----------------------------------------------------------------------------
# Dispatch schedule
# -----------------------------------------------------------------------------

def dispatch_schedule(lanes, samples, phase_offset=0, latency=BEAM_LATENCY):
    """Beam starts as (cycle, lane), and the cycle of each range sample's last word.

    Input is always ahead and the beam port always ready. phase_offset is the
    stave counter value in the first cycle in which beam 0 may start."""
    starts = []
    transfers = deque()
    cycle = 0
    total = BEAMS * samples
    while len(starts) < total:
        counter = (cycle + phase_offset) % COLUMNS
        while transfers and transfers[0] < cycle:
            transfers.popleft()
        if counter < lanes and len(transfers) < OUTSTANDING_LIMIT:
            starts.append((cycle, counter))
            transfers.append(cycle + latency)
        cycle += 1
    completions = [starts[BEAMS * n + BEAMS - 1][0] + latency for n in range(samples)]
    return starts, completions


def steady_interval(lanes, samples=24, settle=4):
    largest = 0
    for phase_offset in range(COLUMNS):
        _, completions = dispatch_schedule(lanes, samples, phase_offset)
        for n in range(settle, samples):
            largest = max(largest, completions[n] - completions[n - 1])
    return largest


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class Bank:
    def __init__(self):
        self.state = "free"
        self.block = None
        self.words = [None] * WINDOW_WORDS

    def free(self):
        self.state = "free"
        self.block = None


class BeamformerModel:
    """Transaction model of sas_beamformer.

    Every port call completes at once: a written range sample is dispatched
    before the next call returns, and a reference word is taken as soon as the
    block may take it. Results equal the block's for any pacing in which the
    order of events that matter is the order of the calls."""

    def __init__(self, lanes=2):
        if not 2 <= lanes <= 4:
            raise ValueError("LANES must be 2 to 4")
        self.lanes = lanes
        self.stave_memory = [[None] * 512 for _ in range(COLUMNS)]
        self.coefficients = [None] * 256
        self.beam_words = []
        self.status_words = []
        self.status_masks = []
        self.correction_log = []
        self.discarded_sample_words = 0
        self.write_pointer = 0
        self.ingress_words = []
        self.ingress_discarding = True
        self.reference_queue = deque()
        self.banks = [Bank(), Bank()]
        self.test_mode = False
        self.stave_reads = [set() for _ in range(COLUMNS)]
        self.coefficient_reads = set()
        self.held_staves = None
        self.held_coefficient = None
        self._reset_core_registers()

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def _reset_core_registers(self):
        self.next_ping_number = 0
        self.next_micronav = False
        self.next_previous_length = 0
        self.motion_offset = 0
        self.motion_slope = 0
        self.carrier_ratio = RESET_CARRIER_RATIO
        self.focus_offset = RESET_FOCUS_OFFSET
        self.timeout = RESET_TIMEOUT
        self.reserved_field = 0

        self.ping_number = 0
        self.ping_active = False
        self.ping_seen = False
        self.micronav = False
        self.previous_length = 0
        self.ping_without_reference = True
        self.next_without_reference = True
        self.ping_base = 0
        self.next_sample = 0
        self.applied_correction = 0

        self.aborted_pings = 0
        self.discarded_windows = 0
        self.discarded_reference_words = 0
        self.malformed_packets = 0
        self.late_references = 0
        self.blocks_without_reference = 0

        self.packet = None
        self.reference_queue.clear()
        self.window = None
        self.reference_resync = True
        for bank in self.banks:
            bank.free()
        self._clear_correlator()

    def _flush_ingress(self):
        self.write_pointer = 0
        self.ingress_words = []
        self.ingress_discarding = True

    def core_reset(self):
        self._reset_core_registers()
        self._flush_ingress()

    def sample_reset(self, words_sent=None):
        """Sample reset. words_sent counts the current ping's beam words that
        left the beam port before it; by default every formed word did."""
        self._flush_ingress()
        self.discarded_sample_words = 0
        if self.ping_active:
            self._abandon_ping(words_sent)
        self.ping_base = 0

    def _abandon_ping(self, words_sent):
        formed = self.next_sample * BEAMS
        if words_sent is None:
            words_sent = formed
        if words_sent < formed:
            del self.beam_words[len(self.beam_words) - (formed - words_sent):]
        cut_sample = words_sent // BEAMS
        self.beam_words.append((WORD_CUT << 62) | (self.ping_number << 16) | (cut_sample & 0xFFFF))
        self.aborted_pings = wrap(self.aborted_pings + 1, 16)
        self.ping_active = False
        self.next_without_reference = True
        if self.window is not None and self.window["bank"] is not None:
            raise UnspecifiedError("reference window filling when the ping is abandoned")
        for bank in self.banks:
            bank.free()
        self._clear_correlator()

    # -------------------------------------------------------------------------
    # Test mode
    # -------------------------------------------------------------------------

    def set_test_mode(self, on):
        """test_mode, changed only while both domains are in reset.

        Every SRAM is then disabled. It keeps its contents and the last word it
        read stays on its output, so that word must be known. It is known when
        every read of the last ping gave one value."""
        if on and not self.test_mode:
            held = []
            for column, values in enumerate(self.stave_reads):
                if len(values) != 1:
                    raise UnspecifiedError("stave memory %d holds an unknown word in test mode"
                                           % column)
                held.append(HeldWord(next(iter(values))))
            if len(self.coefficient_reads) != 1:
                raise UnspecifiedError("coefficient memory holds an unknown word in test mode")
            self.held_staves = held
            self.held_coefficient = HeldWord(next(iter(self.coefficient_reads)))
        self.test_mode = on

    # -------------------------------------------------------------------------
    # Sample port
    # -------------------------------------------------------------------------

    def sample_word(self, data, first=False):
        if first:
            if self.ingress_words:
                self.discarded_sample_words = wrap(self.discarded_sample_words + len(self.ingress_words), 16)
                self.ingress_words = []
            self.ingress_discarding = False
            self._ping_start()
        elif self.ingress_discarding:
            self.discarded_sample_words = wrap(self.discarded_sample_words + 1, 16)
            return

        self.ingress_words.append(data)
        if len(self.ingress_words) < STAVES:
            return

        address = self.write_pointer & 255
        for stave, word in enumerate(self.ingress_words):
            row, column = divmod(stave, COLUMNS)
            if not self.test_mode:
                self.stave_memory[column][(row << 8) | address] = shade(word, column)
        self.ingress_words = []
        self.write_pointer += 1
        self._advance_core()

    # -------------------------------------------------------------------------
    # Ping start and dispatch
    # -------------------------------------------------------------------------

    def _ping_start(self):
        if self.window is not None and self.window["bank"] is not None:
            raise UnspecifiedError("reference window filling at a ping start")
        self.ping_active = True
        self.ping_seen = True
        self.ping_number = self.next_ping_number
        self.micronav = self.next_micronav
        self.previous_length = self.next_previous_length
        self.ping_without_reference = self.next_without_reference
        self.next_without_reference = False
        self.ping_base = self.write_pointer
        self.next_sample = 0
        self.stave_reads = [set() for _ in range(COLUMNS)]
        self.coefficient_reads = set()
        for bank in self.banks:
            bank.free()
        self._clear_correlator()
        self.applied_correction = 0
        self._service_reference()

    def _advance_core(self):
        self._service_reference()
        while self.ping_active and self.ping_base + self.next_sample < self.write_pointer:
            self._dispatch_range_sample()

    def _dispatch_range_sample(self):
        n = self.next_sample
        if n % BLOCK == 0:
            self._load_correction(n // BLOCK)
        pointer = self.ping_base + n
        if self.test_mode:
            memory, coefficients, reads = self.held_staves, self.held_coefficient, None
        else:
            memory, coefficients, reads = self.stave_memory, self.coefficients, self.stave_reads
            self.coefficient_reads.update(self.coefficients)
        self.beam_words.extend(form_range_sample(
            memory, coefficients, pointer, n, self.motion_offset, self.motion_slope,
            self.applied_correction, self.carrier_ratio, self.focus_offset, reads))
        self.next_sample += 1

    def range_sample_interval(self):
        return steady_interval(self.lanes)

    def has_reference(self, block):
        return (self.ping_active and self.micronav and not self.ping_without_reference
                and BLOCK * (block + 1) <= self.previous_length)

    def _load_correction(self, block):
        if block == 0:
            self.applied_correction = 0
            return
        previous = block - 1
        if not self.has_reference(previous):
            self.applied_correction = 0
            self.blocks_without_reference = wrap(self.blocks_without_reference + 1, 16)
            reason = "no reference"
        elif (self.pending is not None and self.pending[0] == previous
              and not self._timed_out(previous)):
            self.applied_correction = self.pending[1]
            self.pending = None
            reason = "correlated"
        else:
            reason = "late"
            if self.pending is not None and self.pending[0] == previous:
                # ready as the time-out expired or after it, so dropped
                if self.ready_cycles[previous] == max(self.timeout, 1):
                    reason = "tie"
                self.pending = None
            self.applied_correction = 0
            self.late_references = wrap(self.late_references + 1, 16)
            self._abandon_block(previous)
        self.correlator_block = max(self.correlator_block, block)
        self.correction_log.append((self.ping_number, previous, self.applied_correction, reason))
        self._service_reference()

    def correction_ready_in(self, block, cycle):
        """State the cycle of the correction wait in which block's correction
        becomes ready, for a case whose window comes after the wait has begun.

        The model has no clock, so only the case can know it. The time-out
        wins from cycle max(T, 1) on, the cycle in which it expires included."""
        self.ready_cycles[block] = cycle

    def _timed_out(self, block):
        return self.ready_cycles.get(block, 0) >= max(self.timeout, 1)

    # -------------------------------------------------------------------------
    # Correlator
    # -------------------------------------------------------------------------

    def _clear_correlator(self):
        self.ready_cycles = {}
        self.correlator_block = 0
        self.correlator_count = 0
        self.correlator_window = None
        self.correlator_sums = [[0, 0] for _ in LAGS]
        self.pending = None

    def _abandon_block(self, block):
        for bank in self.banks:
            if bank.block == block and bank.state in ("full", "in use"):
                bank.free()
        if self.correlator_block == block:
            self.correlator_block = block + 1
            self.correlator_count = 0
            self.correlator_window = None
            self.correlator_sums = [[0, 0] for _ in LAGS]

    def _correlator_step(self):
        if not self.ping_active or self.pending is not None:
            return False
        block = self.correlator_block
        if not self.has_reference(block):
            return False
        bank = next((bank for bank in self.banks
                     if bank.block == block and bank.state in ("full", "in use")), None)
        if bank is None:
            return False
        n = block * BLOCK + self.correlator_count
        pointer = self.ping_base + n
        if pointer >= self.write_pointer:
            return False

        # In test mode every lag reads the same held word, so all lags tie and
        # lag -8 wins whatever that word is. Zero stands in for it.
        if bank.state == "full":
            bank.state = "in use"
            words = [0] * WINDOW_WORDS if self.test_mode else bank.words
            self.correlator_window = [reference_samples(word) for word in words]
        address = pointer & 255
        if self.test_mode:
            current = [[self.held_staves[column][0]] * ROWS for column in range(CORRELATOR_COLUMNS)]
        else:
            current = [[self.stave_memory[column][(row << 8) | address] for row in range(ROWS)]
                       for column in range(CORRELATOR_COLUMNS)]
            for column in range(CORRELATOR_COLUMNS):
                self.stave_reads[column].update(current[column])
        correlate_sample(self.correlator_sums, current, self.correlator_window, self.correlator_count)
        self.correlator_count += 1
        if self.correlator_count == BLOCK:
            lag = peak_lag(self.correlator_sums)
            self.pending = (block, 256 * lag)
            self.correction_log.append((self.ping_number, block, 256 * lag, "finished"))
            bank.free()
            self.correlator_block = block + 1
            self.correlator_count = 0
            self.correlator_window = None
            self.correlator_sums = [[0, 0] for _ in LAGS]
        return True

    # -------------------------------------------------------------------------
    # Reference port
    # -------------------------------------------------------------------------

    def ref_word(self, data, first=False):
        self.reference_queue.append((first, data))
        self._service_reference()

    def expected_block(self):
        block = self.correlator_block
        while any(bank.state != "free" and bank.block == block for bank in self.banks):
            block += 1
        return block

    def _judge_header(self, ping, block):
        if not self.ping_seen:
            return "held"
        distance = (ping - self.ping_number) & 0xFFFF
        if 1 <= distance <= 32767:
            return "held"
        if distance != 0:
            return "discard"
        expected = self.expected_block()
        if block < expected or not self.has_reference(block):
            return "discard"
        if block > expected:
            return "held"
        if all(bank.state != "free" for bank in self.banks):
            return "held"
        return "accept"

    def _reference_step(self):
        if not self.reference_queue:
            return False
        first, data = self.reference_queue[0]

        if first:
            if self.window is not None:
                if self.window["bank"] is not None:
                    self.window["bank"].free()
                    self.discarded_windows = wrap(self.discarded_windows + 1, 16)
                self.window = None
            self.reference_resync = False
            ping = (data >> 16) & 0xFFFF
            block = data & 0xFFFF
            outcome = self._judge_header(ping, block)
            if outcome == "held":
                return False
            self.reference_queue.popleft()
            if outcome == "accept":
                bank = next(bank for bank in self.banks if bank.state == "free")
                bank.state = "filling"
                bank.block = block
                self.window = {"bank": bank, "count": 0}
            else:
                self.discarded_windows = wrap(self.discarded_windows + 1, 16)
                self.window = {"bank": None, "count": 0}
            return True

        self.reference_queue.popleft()
        if self.reference_resync or self.window is None:
            self.discarded_reference_words = wrap(self.discarded_reference_words + 1, 16)
            return True
        bank = self.window["bank"]
        if bank is not None and not self.test_mode:
            bank.words[self.window["count"]] = data
        self.window["count"] += 1
        if self.window["count"] == WINDOW_WORDS:
            if bank is not None:
                bank.state = "full"
            self.window = None
        return True

    def _service_reference(self):
        progress = True
        while progress:
            progress = self._reference_step() or self._correlator_step()

    # -------------------------------------------------------------------------
    # Navigation port
    # -------------------------------------------------------------------------

    def nav_word(self, data, first=False, last=False):
        if first:
            if self.packet is not None:
                self._malformed()
            kind = (data >> 24) & 0xFF
            known = kind in PACKET_LENGTH or kind == PACKET_COEFFICIENT
            self.packet = {"type": kind, "words": [data], "counted": False,
                           "address": data & 0xFF, "high": None}
            if not known:
                self._malformed()
        elif self.packet is None:
            return
        else:
            self._packet_word(data)

        if last:
            self._end_packet()
            self.packet = None

    def _malformed(self):
        if not self.packet["counted"]:
            self.packet["counted"] = True
            self.malformed_packets = wrap(self.malformed_packets + 1, 16)

    def _packet_word(self, data):
        packet = self.packet
        if packet["counted"]:
            return
        packet["words"].append(data)
        kind = packet["type"]
        if kind == PACKET_COEFFICIENT:
            if packet["high"] is None:
                packet["high"] = data
            else:
                if not self.test_mode:
                    self.coefficients[packet["address"]] = (packet["high"] << 32) | data
                packet["address"] = (packet["address"] + 1) & 0xFF
                packet["high"] = None
        elif len(packet["words"]) > PACKET_LENGTH[kind]:
            self._malformed()

    def _end_packet(self):
        packet = self.packet
        if packet["counted"]:
            return
        kind = packet["type"]
        words = packet["words"]
        if kind == PACKET_COEFFICIENT:
            if len(words) == 1 or packet["high"] is not None:
                self._malformed()
            return
        if len(words) != PACKET_LENGTH[kind]:
            self._malformed()
            return

        if kind == PACKET_PING_HEADER:
            self.next_micronav = bool((words[0] >> 16) & 1)
            self.next_ping_number = words[0] & 0xFFFF
            self.next_previous_length = words[1] & 0xFFFF
        elif kind == PACKET_MOTION:
            self.motion_offset = signed(words[1], 18)
            self.motion_slope = signed(words[2], 16)
        elif kind == PACKET_CONTROL:
            self.carrier_ratio = (words[1] >> 16) & 0xFFFF
            self.focus_offset = words[1] & 0xFFFF
            self.timeout = (words[2] >> 16) & 0xFFFF
            self.reserved_field = (words[2] >> 8) & 0xFF
        elif kind == PACKET_STATUS:
            self._send_status()

    # -------------------------------------------------------------------------
    # Status packet
    # -------------------------------------------------------------------------

    def status_packet(self):
        header = WORD_STATUS << 62
        return [
            header | (0 << 60) | (self.ping_number << 32) | (self.aborted_pings << 16)
            | self.discarded_sample_words,
            header | (1 << 60) | (self.discarded_windows << 32)
            | (self.discarded_reference_words << 16) | self.malformed_packets,
            header | (2 << 60) | (self.late_references << 32) | (self.blocks_without_reference << 16),
            header | (3 << 60) | (wrap(self.applied_correction, 18) << 24),
        ]

    def _send_status(self):
        masks = [(1 << 64) - 1] * 4
        self.status_words.extend(self.status_packet())
        self.status_masks.extend(masks)
