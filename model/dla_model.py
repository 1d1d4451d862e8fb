import math
import random
import sys
from dataclasses import dataclass
from fractions import Fraction

import numpy as np

# SIZES
CHANNELS = 8
SAMPLE_BITS = 12
COEF_BITS = 12
COEF_FRACTION = 10
PHASES = 256
BANK_TAPS = 8
OFFSET_MAX = 7
DELAY_MAX = 0x7FF  # offset and phase read as one number in 1/256 sample
LANE_DEPTH = 256
TAPS_RANGE = range(4, 9)

# PIPELINE DEPTHS, IN CLK EDGES
REF_TO_CHANNEL = 2    # top input register to the channel's arming logic
WINDOW_TO_OUTPUT = 5  # window register to top output register
PIPELINE_EDGES = 7    # link input register to top output register, beyond R

DRAINED_TO_STATUS = 2  # partition drained register, then STATUS

# The interface fixes neither of these two, so tests compare the channels with
# each other rather than with an absolute edge.
COMMIT_TO_WINDOW = 2  # commit leaving the top to the window registers
LOAD_CYCLES = 16      # apply to all eight shadow sets full, upper bound

# CORRELATOR
TONE_SAMPLES = 256
SINE_AMPLITUDE = 2047
CORDIC_ITERATIONS = 16
ACCUMULATOR_BITS = 32


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def round_half_away(value):
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def idle_timeout(taps):
    return LANE_DEPTH + taps + 7


def status_drained_edge(last_output_edge, taps, offset):
    """Edge at which STATUS drained rises after a disabled channel's last valid output, no other channel holding one.

    The newest sample of that output sat at tap `offset` of the delay line WINDOW_TO_OUTPUT + 1 edges earlier.
    """
    at_offset = last_output_edge - WINDOW_TO_OUTPUT - 1
    line_clear = at_offset + (taps + OFFSET_MAX - 1 - offset) + 1
    window_clear = at_offset + (taps - 1) + 2
    stages_clear = last_output_edge
    return max(line_clear, window_clear, stages_clear) + DRAINED_TO_STATUS


def centre(taps):
    return Fraction(taps, 2) - 1


# COEFFICIENTS

def lagrange(taps, delay):
    coefficients = []
    for k in range(taps):
        value = Fraction(1)
        for j in range(taps):
            if j != k:
                value *= (delay - j) / Fraction(k - j)
        coefficients.append(value)
    return coefficients


def coefficient_set(taps, phase):
    delay = centre(taps) + Fraction(phase, PHASES)
    scale = 1 << COEF_FRACTION
    rounded = [round_half_away(h * scale) for h in lagrange(taps, delay)]
    for value in rounded:
        if not -2048 <= value <= 2047:
            raise ValueError(f"TAPS {taps} phase {phase}: tap {value} outside Q2.10")
    return rounded + [0] * (BANK_TAPS - taps)


def coefficient_table(taps):
    return [coefficient_set(taps, phase) for phase in range(PHASES)]


def pack_bank_word(coefficients):
    word = 0
    for k, value in enumerate(coefficients):
        word |= (value & 0xFFF) << (COEF_BITS * k)
    return word


def unpack_bank_word(word):
    taps = []
    for k in range(BANK_TAPS):
        value = (word >> (COEF_BITS * k)) & 0xFFF
        taps.append(value - 4096 if value & 0x800 else value)
    return taps


# FIR

def fir_sample(window, coefficients):
    total = 0
    for x, h in zip(window, coefficients):
        total += x * h
    return saturate((total + 512) >> COEF_FRACTION, SAMPLE_BITS)


def filter_stream(samples, valids, taps, offset, coefficients):
    """Output n of a channel with a fixed setting, None where the window holds a hole."""
    outputs = []
    for n in range(len(samples)):
        first = n - offset - taps + 1
        if first < 0 or not all(valids[first:n - offset + 1]):
            outputs.append(None)
            continue
        window = [samples[n - offset - k] for k in range(taps)]
        outputs.append(fir_sample(window, coefficients))
    return outputs


def fir_block(samples, coefficients, taps):
    """Same arithmetic as fir_sample over a whole record at offset 0; the first TAPS - 1 outputs see zeros."""
    x = np.asarray(samples, dtype=np.int64)
    h = np.asarray(coefficients[:taps], dtype=np.int64)
    total = np.convolve(x, h)[:len(x)]
    return np.clip((total + 512) >> COEF_FRACTION, -2048, 2047)


# CHANNEL

DISABLED = "DISABLED"
ARMED = "ARMED"
WINDOW = "WINDOW"
LOCKED = "LOCKED"
STREAMING = "STREAMING"


@dataclass
class Settings:
    frame_length: int = 64
    window_start: int = 0
    window_length: int = 32
    release_delay: int = 64


@dataclass
class Entry:
    valid: bool = False
    frame: bool = False
    sample: int = 0


class Channel:
    """One channel from its link input register to the top output register, one call per clk edge."""

    def __init__(self, taps, settings, offset=4, coefficients=None):
        self.taps = taps
        self.settings = settings
        self.offset = offset
        self.coefficients = coefficients or coefficient_set(taps, 0)
        self.enabled = False
        self.state = DISABLED
        self.memory = [Entry() for _ in range(LANE_DEPTH)]
        self.write_pointer = 0
        self.read_pointer = 0
        self.link_register = Entry()
        self.line = [Entry() for _ in range(taps + OFFSET_MAX)]
        self.window_holds_valid = False
        self.output_pipe = [None] * WINDOW_TO_OUTPUT
        self.arm_edge = None
        self.marker_edge = None
        self.marker_address = None
        self.release_edge = None
        self.residency = None
        self.armed_from = 0
        self.idle_cycles = 0
        self.valid_count = 0
        self.events = []
        self.macro_accesses = 0
        self.macro_enable = False
        self.pending_set = None

    def drained(self):
        """No valid sample in the delay line, in any tap of the window register or in the stages behind it."""
        line_valid = any(entry.valid for entry in self.line)
        pipe_valid = any(item is not None and item[0] for item in self.output_pipe)
        return not line_valid and not self.window_holds_valid and not pipe_valid

    def _return_to_armed(self, edge, event=None, ready=None):
        if event:
            self.events.append((edge, event))
        self.state = ARMED
        self.armed_from = edge + 1 if ready is None else ready
        self.arm_edge = None
        self.marker_edge = None
        self.release_edge = None
        self.residency = None

    def step(self, edge, valid, frame, sample, pulse_at_channel):
        settings = self.settings
        events_before = len(self.events)
        write_entry = self.link_register
        read_entry = None

        # enable
        if not self.enabled:
            self.state = DISABLED
        elif self.state == DISABLED:
            self.state = ARMED
            self.armed_from = edge + 1

        # overflow, then release or underflow
        if self.state == LOCKED and edge >= self.marker_edge + LANE_DEPTH:
            self._return_to_armed(edge, "overflow")
        if self.state in (WINDOW, LOCKED) and edge >= self.release_edge:
            if self.state == WINDOW or self.marker_edge >= self.release_edge:
                self._return_to_armed(edge, "underflow")
            else:
                self.residency = edge - self.marker_edge
                self.read_pointer = self.marker_address
                self.state = STREAMING

        # idle timeout
        if self.state in (LOCKED, STREAMING) and self.idle_cycles >= idle_timeout(self.taps):
            self._return_to_armed(edge)

        # lane buffer read, and write of the entry registered at the last edge
        writing = self.state == STREAMING or (self.state == LOCKED and edge >= self.marker_edge)
        self.macro_enable = writing or self.state == STREAMING
        if self.state == STREAMING:
            if self.read_pointer == self.write_pointer:
                raise AssertionError(f"edge {edge}: read and write of address {self.read_pointer}")
            read_entry = self.memory[self.read_pointer]
            self.read_pointer = (self.read_pointer + 1) % LANE_DEPTH
            self.macro_accesses += 1
        if writing:
            self.memory[self.write_pointer] = write_entry
            self.write_pointer = (self.write_pointer + 1) % LANE_DEPTH
            self.macro_accesses += 1

        # window register, taken from the delay line before this edge's shift
        if self.pending_set is not None and self.pending_set[0] == edge:
            _, self.offset, self.coefficients = self.pending_set
            self.pending_set = None
        window = self.line[self.offset:self.offset + self.taps]
        window_valid = all(entry.valid for entry in window)
        self.window_holds_valid = any(entry.valid for entry in window)
        window_value = fir_sample([entry.sample for entry in window], self.coefficients)

        # delay line, tap 0 is the macro output
        self.line = [read_entry or Entry()] + self.line[:-1]

        # multiply, add, round and output registers
        output = self.output_pipe[-1]
        self.output_pipe = [(window_valid, window_value)] + self.output_pipe[:-1]

        # link input register
        self.link_register = Entry(valid, frame, sample)

        # A channel that has just returned to ARMED takes pulses only from the
        # edge after its state register changed.
        if self.state == ARMED and pulse_at_channel and edge >= self.armed_from:
            if settings.release_delay == 0:
                self._return_to_armed(edge, "underflow")
            else:
                self.state = WINDOW
                self.arm_edge = edge
                self.release_edge = edge + settings.release_delay

        # window and marker check
        if self.state == WINDOW:
            position = edge - self.arm_edge
            last = settings.window_start + settings.window_length - 1
            if valid and frame and settings.window_start <= position <= last:
                self.state = LOCKED
                self.marker_edge = edge + 1
                self.marker_address = self.write_pointer
                self.idle_cycles = 0
                self.valid_count = 1
            elif position >= last:
                self._return_to_armed(edge, "window_error", edge + 2)
        elif self.state in (LOCKED, STREAMING):
            if valid:
                self.idle_cycles = 0
                expected = self.valid_count % settings.frame_length == 0
                if frame != expected:
                    self.events.append((edge, "marker_error"))
                self.valid_count += 1
            else:
                self.idle_cycles += 1

        new_events = [name for _, name in self.events[events_before:]]
        return output, new_events

    def schedule_commit(self, window_edge, offset, coefficients):
        self.pending_set = (window_edge, offset, coefficients)


class Aligner:
    """Eight channels behind the top's reference input and output registers."""

    def __init__(self, taps=6, settings=None, bank=None):
        self.taps = taps
        self.settings = settings or Settings()
        self.bank = bank or coefficient_table(taps)
        self.registers = DelayRegisters()
        self.channels = [Channel(taps, self.settings, *self._setting(0x400)) for _ in range(CHANNELS)]
        self.edge = 0
        self.pulse_pipe = [False] * REF_TO_CHANNEL
        self.commit_delay = 8
        self.update_ready = None
        self.commit_edge = None

    def _setting(self, delay):
        return delay >> 8, self.bank[delay & 0xFF]

    def set_delay(self, channel, delay):
        self.registers.write_delay(channel, delay)
        self.channels[channel].offset, self.channels[channel].coefficients = self._setting(delay)

    def enable(self, mask):
        for c, channel in enumerate(self.channels):
            channel.enabled = bool(mask >> c & 1)

    def apply(self):
        result = self.registers.apply()
        if result == "OKAY":
            self.update_ready = self.edge + LOAD_CYCLES
        return result

    def step(self, samples, valids, frames, ref_pulse):
        edge = self.edge

        # commit after the next pulse once every shadow set is full
        if self.update_ready is not None and ref_pulse and edge >= self.update_ready:
            self.commit_edge = edge + max(self.commit_delay, 1) + COMMIT_TO_WINDOW
            snapshot = self.registers.commit()
            for channel, delay in zip(self.channels, snapshot):
                offset, coefficients = self._setting(delay)
                channel.schedule_commit(self.commit_edge, offset, coefficients)
            self.update_ready = None

        # The top's input register reports every pulse it takes, armed channels or not.
        if ref_pulse:
            self.registers.events.add("reference_pulse")

        at_channel = self.pulse_pipe[-1]
        self.pulse_pipe = [ref_pulse] + self.pulse_pipe[:-1]
        outputs = []
        events = []
        for c, channel in enumerate(self.channels):
            output, names = channel.step(edge, valids[c], frames[c], samples[c], at_channel)
            outputs.append(output)
            events.extend((c, name) for name in names)
        self.edge += 1
        return outputs, events


# DELAY REGISTERS

class DelayRegisters:
    def __init__(self):
        self.delay = [0x400] * CHANNELS
        self.snapshot = None
        self.events = set()

    def write_delay(self, channel, value):
        self.delay[channel] = value & DELAY_MAX

    def apply(self):
        if self.snapshot is not None:
            self.events.add("apply_refused")
            return "SLVERR"
        self.snapshot = list(self.delay)
        return "OKAY"

    def commit(self):
        snapshot = self.snapshot
        self.snapshot = None
        self.events.add("apply_done")
        return snapshot

    def add_corrections(self, corrections):
        saturated = False
        for c, correction in enumerate(corrections):
            total = self.delay[c] + correction
            if total < 0 or total > DELAY_MAX:
                saturated = True
            self.delay[c] = min(max(total, 0), DELAY_MAX)
        if saturated:
            self.events.add("correction_saturated")
        return saturated


# EVENTS AND INTERRUPT

EVENT_BITS = ("apply_done", "apply_refused", "capture_done", "capture_failed", "correlate_done",
              "correction_saturated", "reference_pulse")
EVENTS_MASK = (1 << len(EVENT_BITS)) - 1
IRQ_ENABLE_MASK = 0xFF
IRQ_CHANNEL_FLAGS = 6    # IRQ_ENABLE bit for any CHANNEL_FLAGS bit
IRQ_REFERENCE_PULSE = 7  # IRQ_ENABLE bit for EVENTS[6]


def events_word(names):
    return sum(1 << EVENT_BITS.index(name) for name in set(names))


def write_events(events, data):
    """EVENTS after a write, each bit written as 1 cleared."""
    return events & ~data & EVENTS_MASK


def irq_level(events, channel_flags, irq_enable):
    """irq for the registers as they stand, with EVENTS[6] enabled by IRQ_ENABLE[7]."""
    enabled_events = (irq_enable & 0x3F) | (irq_enable >> IRQ_REFERENCE_PULSE & 1) << 6
    flags_enabled = bool(irq_enable >> IRQ_CHANNEL_FLAGS & 1)
    return bool(events & enabled_events) or (flags_enabled and channel_flags != 0)


# IDENTIFICATION
# The revision is ID[3:0] and IDCODE[31:28].

REVISION = 2
ID_VALUE = 0x444C4100 | REVISION
IDCODE_VALUE = REVISION << 28 | 0x0DA10001


# CAPTURE

def capture(outputs, enabled_mask):
    """Record 256 output words; failed when an enabled channel was invalid in any of them."""
    words = outputs[:TONE_SAMPLES]
    buffer = [[0] * CHANNELS for _ in words]
    failed = len(words) < TONE_SAMPLES
    for n, word in enumerate(words):
        for c, item in enumerate(word):
            if item is None or not item[0]:
                if enabled_mask >> c & 1:
                    failed = True
                continue
            buffer[n][c] = item[1]
    return buffer, failed


# CORRELATOR

def quarter_wave_table():
    return [round_half_away(SINE_AMPLITUDE * math.sin(2 * math.pi * i / PHASES)) for i in range(PHASES // 4 + 1)]


QUARTER_WAVE = quarter_wave_table()


def sine(index):
    index &= PHASES - 1
    quadrant, position = divmod(index, PHASES // 4)
    if quadrant == 0:
        return QUARTER_WAVE[position]
    if quadrant == 1:
        return QUARTER_WAVE[PHASES // 4 - position]
    if quadrant == 2:
        return -QUARTER_WAVE[position]
    return -QUARTER_WAVE[PHASES // 4 - position]


def cosine(index):
    return sine(index + PHASES // 4)


def correlate(samples, tone_step):
    in_phase = 0
    quadrature = 0
    limit = 1 << (ACCUMULATOR_BITS - 1)
    for n, x in enumerate(samples[:TONE_SAMPLES]):
        index = ((n * tone_step) & 0xFFFF) >> 8
        in_phase += x * cosine(index)
        quadrature -= x * sine(index)
        if not (-limit <= in_phase < limit and -limit <= quadrature < limit):
            raise OverflowError("correlator accumulator beyond 32 bits")
    return in_phase, quadrature


# PHASE EXTRACTOR

CORDIC_ANGLE_BITS = 20
CORDIC_ANGLES = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << CORDIC_ANGLE_BITS)) for i in range(CORDIC_ITERATIONS)]
NORMAL_LIMIT = 1 << 29
VECTOR_BITS = 21


def cordic_phase(in_phase, quadrature):
    """Phase of (I, Q) in 2^-16 turn, bit for bit as the phase extractor computes it."""

    # normalize both sums together until one of them reaches 2^29
    shifts = 0
    while shifts < 29 and all(-NORMAL_LIMIT <= value < NORMAL_LIMIT for value in (in_phase, quadrature)):
        in_phase <<= 1
        quadrature <<= 1
        shifts += 1

    # top 20 bits, left half-plane turned by half a turn, angle half an output step high to round
    x = in_phase >> 12
    y = quadrature >> 12
    angle = 1 << 3
    if in_phase < 0:
        x, y = -x, -y
        angle += 1 << (CORDIC_ANGLE_BITS - 1)

    # vectoring
    for i in range(CORDIC_ITERATIONS):
        if y < 0:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_ANGLES[i]
        else:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_ANGLES[i]
        if max(abs(x), abs(y)) >= 1 << (VECTOR_BITS - 1):
            raise OverflowError("CORDIC vector beyond 21 bits")
    return (angle % (1 << CORDIC_ANGLE_BITS)) >> (CORDIC_ANGLE_BITS - 16)


def correction(phase, reference_phase, cal_scale):
    difference = (phase - reference_phase) & 0xFFFF
    if difference & 0x8000:
        difference -= 0x10000
    return saturate((difference * cal_scale) >> 16, 16)


def corrections(buffer, tone_step, cal_scale, reference):
    phases = []
    for c in range(CHANNELS):
        samples = [word[c] for word in buffer]
        phases.append(cordic_phase(*correlate(samples, tone_step)))
    return [correction(phase, phases[reference], cal_scale) for phase in phases], phases


# FIGURES

def tone(frequency, delay, amplitude, length):
    return [round(amplitude * math.cos(2 * math.pi * frequency * (n - delay))) for n in range(length)]


def interpolation_error(taps, phase, frequency, amplitude=1900, length=512):
    """Worst error of one phase against the ideal delayed tone, in LSB and in dB below the tone."""
    coefficients = coefficient_set(taps, phase)
    delay = float(centre(taps)) + phase / PHASES
    n = np.arange(length)
    worst = 0.0
    power = 0.0
    count = 0
    for start in (0.0, 0.125, 0.25, 0.375):
        angle = 2 * np.pi * (frequency * n + start)
        samples = np.round(amplitude * np.cos(angle)).astype(np.int64)
        outputs = fir_block(samples, coefficients, taps)[taps:]
        ideal = amplitude * np.cos(2 * np.pi * (frequency * (n[taps:] - delay) + start))
        error = outputs - ideal
        worst = max(worst, float(np.max(np.abs(error))))
        power += float(np.sum(error * error))
        count += error.size
    rms = math.sqrt(power / count)
    return worst, 20 * math.log10(rms / (amplitude / math.sqrt(2)))


def worst_interpolation_error(taps, frequency):
    results = [interpolation_error(taps, phase, frequency) for phase in range(PHASES)]
    worst_lsb = max(item[0] for item in results)
    worst_db = max(item[1] for item in results)
    return worst_lsb, worst_db


def correction_error_through_fir(taps, tone_step, trials=64, seed=1):
    """Worst error of the corrections in 1/256 sample when the FIR itself sets the skews."""
    generator = random.Random(seed)
    frequency = tone_step / 65536
    cal_scale = (1 << 24) // tone_step
    span = min(3 * PHASES, int(PHASES / (2 * frequency)) - PHASES // 8)
    length = TONE_SAMPLES + taps + OFFSET_MAX
    source = tone(frequency, 0, 2047, length)
    first = taps + OFFSET_MAX - 1
    worst = 0
    for _ in range(trials):
        delays = [0x400 + generator.randint(-span // 2, span // 2) for _ in range(CHANNELS)]
        buffer = [[0] * CHANNELS for _ in range(TONE_SAMPLES)]
        for c, delay in enumerate(delays):
            offset, phase = delay >> 8, delay & 0xFF
            outputs = fir_block(source, coefficient_set(taps, phase), taps)
            for n in range(TONE_SAMPLES):
                buffer[n][c] = int(outputs[first + n - offset])
        values, _ = corrections(buffer, tone_step, cal_scale, 0)
        for c in range(CHANNELS):
            expected = -(delays[c] - delays[0])
            worst = max(worst, abs(values[c] - expected))
    return worst


def figures():
    print("coefficients (Q2.10)")
    for taps in TAPS_RANGE:
        table = coefficient_table(taps)
        values = [value for row in table for value in row[:taps]]
        sums = [sum(row) for row in table]
        print(f"  TAPS {taps}: largest {max(values)}, smallest {min(values)}, tap sum {min(sums)} to {max(sums)}")

    print("interpolation error, worst phase (tone at 1900 LSB)")
    for taps in TAPS_RANGE:
        line = []
        for name, frequency in (("1/16", 1 / 16), ("1/4", 1 / 4)):
            lsb, db = worst_interpolation_error(taps, frequency)
            line.append(f"{name}: {lsb:.1f} LSB, {db:.1f} dB")
        print(f"  TAPS {taps}: " + "; ".join(line))

    print("latency beyond R + D + p/256 (edges from link register to top output register)")
    for taps in TAPS_RANGE:
        print(f"  TAPS {taps}: {float(PIPELINE_EDGES + centre(taps)):g}")

    print("correction error through the FIR (1/256 sample, 64 random sets)")
    for taps in TAPS_RANGE:
        line = []
        for name, step in (("1/16", 0x1000), ("1/4", 0x4000)):
            line.append(f"{name}: {correction_error_through_fir(taps, step)}")
        print(f"  TAPS {taps}: " + "; ".join(line))


if __name__ == "__main__":
    sys.exit(figures())
