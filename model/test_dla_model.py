import importlib.util
import math
import pathlib
import random
from fractions import Fraction

import pytest

import dla_model as m

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

# worst phase at a tone of 1900 LSB, dB below the tone, with about 1 dB of margin
ERROR_LIMIT_DB = {
    1 / 16: {4: -55, 5: -57, 6: -55, 7: -54, 8: -55},
    1 / 4: {4: -17, 5: -20, 6: -25, 7: -27, 8: -31},
}


def link_traffic(edges, latency, values, frame_length=64):
    """Per edge (valid, frame, sample): sample i of values reaches the pins at edge latency + i."""
    traffic = []
    for edge in range(edges):
        index = edge - latency
        if 0 <= index < len(values):
            traffic.append((True, index % frame_length == 0, values[index]))
        else:
            traffic.append((False, False, 0))
    return traffic


def run(aligner, traffic, pulses, edges, actions=None):
    outputs = []
    events = []
    for edge in range(edges):
        if actions and edge in actions:
            actions[edge](aligner)
        samples = [traffic[c][edge][2] for c in range(m.CHANNELS)]
        valids = [traffic[c][edge][0] for c in range(m.CHANNELS)]
        frames = [traffic[c][edge][1] for c in range(m.CHANNELS)]
        word, names = aligner.step(samples, valids, frames, edge in pulses)
        outputs.append(word)
        events.extend((edge, c, name) for c, name in names)
    return outputs, events


def idle_traffic(edges):
    return [(False, False, 0)] * edges


# COEFFICIENTS

def test_coefficients_fit_q2_10():
    largest = 0
    for taps in m.TAPS_RANGE:
        for coefficients in m.coefficient_table(taps):
            assert all(-2048 <= value <= 2047 for value in coefficients)
            assert coefficients[taps:] == [0] * (m.BANK_TAPS - taps)
            largest = max(largest, max(abs(value) for value in coefficients))
    assert largest == 1024


@pytest.mark.parametrize("taps", m.TAPS_RANGE)
def test_whole_sample_delay_is_one_tap(taps):
    phase = 0 if taps % 2 == 0 else 128
    delay = m.centre(taps) + Fraction(phase, m.PHASES)
    expected = [0] * m.BANK_TAPS
    expected[int(delay)] = 1024
    assert m.coefficient_set(taps, phase) == expected


@pytest.mark.parametrize("taps", m.TAPS_RANGE)
def test_committed_tables_match_a_fresh_run(taps):
    spec = importlib.util.spec_from_file_location("gen_coefficients", CASES / "gen_coefficients.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    committed = (CASES / generator.file_name(taps)).read_text()
    assert committed == generator.table_text(taps)
    words = [int(line, 16) for line in committed.splitlines()[1:]]
    assert [m.unpack_bank_word(word) for word in words] == m.coefficient_table(taps)


# FIR ARITHMETIC

def test_rounding_and_saturation():
    assert m.fir_sample([511], [1]) == 0
    assert m.fir_sample([512], [1]) == 1
    assert m.fir_sample([-512], [1]) == 0
    assert m.fir_sample([-513], [1]) == -1
    assert m.fir_sample([2047, 2047], [1024, 1024]) == 2047
    assert m.fir_sample([-2048, -2048], [1024, 1024]) == -2048
    assert m.fir_sample([-2048] * 8, [-2048] * 8) == 2047


def test_block_filter_matches_sample_filter():
    generator = random.Random(5)
    samples = [generator.randint(-2048, 2047) for _ in range(300)]
    for taps in m.TAPS_RANGE:
        coefficients = m.coefficient_set(taps, generator.randrange(m.PHASES))
        block = m.fir_block(samples, coefficients, taps)
        reference = m.filter_stream(samples, [True] * len(samples), taps, 0, coefficients)
        assert [int(value) for value in block[taps - 1:]] == reference[taps - 1:]


@pytest.mark.parametrize("frequency", [1 / 16, 1 / 4])
@pytest.mark.parametrize("taps", m.TAPS_RANGE)
def test_interpolation_error_per_phase(taps, frequency):
    worst_lsb, worst_db = m.worst_interpolation_error(taps, frequency)
    assert worst_db <= ERROR_LIMIT_DB[frequency][taps]
    if frequency == 1 / 16:
        assert worst_lsb <= 4.5


def test_hole_invalidates_exactly_taps_outputs():
    taps = 6
    samples = [round(1500 * math.sin(n / 5)) for n in range(80)]
    valids = [n != 40 for n in range(80)]
    coefficients = m.coefficient_set(taps, 77)
    outputs = m.filter_stream(samples, valids, taps, 2, coefficients)
    full = m.filter_stream(samples, [True] * 80, taps, 2, coefficients)
    invalid = [n for n in range(taps + 2, 80) if outputs[n] is None]
    assert invalid == list(range(42, 42 + taps))
    assert all(outputs[n] == full[n] for n in range(taps + 2, 80) if n not in invalid)


# LANE BUFFER AND LATENCY

@pytest.mark.parametrize("taps", m.TAPS_RANGE)
def test_latency_within_twelve_cycles(taps):
    phase = 0 if taps % 2 == 0 else 128
    offset = 2
    settings = m.Settings(frame_length=64, window_start=0, window_length=64, release_delay=100)
    aligner = m.Aligner(taps, settings)
    for c in range(m.CHANNELS):
        aligner.set_delay(c, offset << 8 | phase)
    aligner.enable(0xFF)
    impulse = 40
    values = [1000 if i == impulse else 0 for i in range(200)]
    latencies = [10 + 5 * c for c in range(m.CHANNELS)]
    traffic = [link_traffic(400, latency, values) for latency in latencies]
    outputs, events = run(aligner, traffic, {5}, 400)
    assert events == []

    output_edges = set()
    for c, latency in enumerate(latencies):
        hits = [edge for edge, word in enumerate(outputs) if word[c] == (True, 1000)]
        assert len(hits) == 1
        residency = aligner.channels[c].residency
        latency_beyond = hits[0] - (latency + impulse) - residency - offset - Fraction(phase, m.PHASES)
        assert latency_beyond == m.PIPELINE_EDGES + m.centre(taps)
        assert latency_beyond <= 12
        output_edges.add(hits[0])

    # the marker sample leaves RELEASE_DELAY + 8 + D + TAPS/2 - 1 + p/256 after the pulse's edge
    marker_out = 5 + settings.release_delay + 8 + offset + m.centre(taps) + Fraction(phase, m.PHASES)
    assert output_edges == {marker_out + impulse}


def test_reference_inside_marker_spread_needs_a_window():
    # markers every 64 cycles at edges 98 + 64k and 102 + 64k, pulse sampled at 100
    values = [round(1000 * math.sin(i / 7)) for i in range(400)]
    traffic = [link_traffic(500, 98 if c % 2 == 0 else 102, values) for c in range(m.CHANNELS)]
    aligned = []
    for start, length in ((56, 16), (0, 64)):
        settings = m.Settings(frame_length=64, window_start=start, window_length=length, release_delay=100)
        aligner = m.Aligner(6, settings)
        aligner.enable(0xFF)
        outputs, events = run(aligner, traffic, {100, 228, 356}, 500)
        assert events == []
        streams = [[word[c] for word in outputs[300:]] for c in range(m.CHANNELS)]
        aligned.append(all(stream == streams[0] for stream in streams))
    assert aligned == [True, False]


@pytest.mark.parametrize("release_delay, residency, event", [
    (0, None, "underflow"),
    (11, None, "underflow"),
    (12, 1, None),
    (266, 255, None),
    (267, None, "overflow"),
])
def test_residency_limits(release_delay, residency, event):
    settings = m.Settings(frame_length=64, window_start=0, window_length=64, release_delay=release_delay)
    aligner = m.Aligner(6, settings)
    aligner.enable(0x01)
    values = list(range(-1000, 1000, 3))
    traffic = [link_traffic(900, 12, values)] + [idle_traffic(900)] * 7
    outputs, events = run(aligner, traffic, {0}, 900)
    assert aligner.channels[0].residency == residency
    assert [name for _, _, name in events] == ([event] if event else [])
    if event is None:
        assert any(word[0] and word[0][0] for word in outputs)


def test_no_marker_in_window_rearms():
    settings = m.Settings(frame_length=64, window_start=0, window_length=16, release_delay=100)
    aligner = m.Aligner(6, settings)
    aligner.enable(0x01)
    values = [0] * 600
    traffic = [link_traffic(700, 30, values)] + [idle_traffic(700)] * 7
    outputs, events = run(aligner, traffic, {0, 150}, 700)
    assert events == [(17, 0, "window_error")]
    assert aligner.channels[0].state == m.STREAMING
    assert aligner.channels[0].arm_edge == 152


def test_misplaced_marker_flags_and_keeps_streaming():
    settings = m.Settings(frame_length=16, window_start=0, window_length=32, release_delay=60)
    aligner = m.Aligner(6, settings)
    aligner.enable(0x01)
    traffic = [link_traffic(300, 5, [7] * 200, frame_length=16)]
    traffic[0][5 + 40] = (True, True, 7)
    traffic[0][5 + 48] = (True, False, 7)
    traffic += [idle_traffic(300)] * 7
    outputs, events = run(aligner, traffic, {0}, 300)
    assert [(edge, name) for edge, _, name in events] == [(45, "marker_error"), (53, "marker_error")]
    assert aligner.channels[0].state == m.STREAMING


def test_idle_timeout_delivers_every_sample_then_closes():
    taps = 6
    settings = m.Settings(frame_length=64, window_start=0, window_length=64, release_delay=250)
    aligner = m.Aligner(taps, settings)
    aligner.enable(0x01)
    values = [100 + i for i in range(100)]
    traffic = [link_traffic(1200, 4, values)] + [idle_traffic(1200)] * 7
    last_valid = 4 + len(values) - 1
    states = []
    enables = []
    outputs = []
    for edge in range(1200):
        samples = [traffic[c][edge][2] for c in range(m.CHANNELS)]
        valids = [traffic[c][edge][0] for c in range(m.CHANNELS)]
        frames = [traffic[c][edge][1] for c in range(m.CHANNELS)]
        word, _ = aligner.step(samples, valids, frames, edge == 0)
        outputs.append(word[0])
        states.append(aligner.channels[0].state)
        enables.append(aligner.channels[0].macro_enable)
    valid_outputs = [item[1] for item in outputs if item and item[0]]
    assert len(valid_outputs) == len(values) - taps + 1
    rearm = last_valid + m.idle_timeout(taps) + 1
    assert states[rearm - 1] == m.STREAMING and states[rearm] == m.ARMED
    assert not any(enables[rearm:])
    assert aligner.channels[0].drained()


@pytest.mark.parametrize("taps", m.TAPS_RANGE)
@pytest.mark.parametrize("offset", range(m.OFFSET_MAX + 1))
def test_drained_after_a_disable(taps, offset):
    settings = m.Settings(frame_length=64, window_start=0, window_length=64, release_delay=80)
    aligner = m.Aligner(taps, settings)
    aligner.set_delay(0, offset << 8)
    aligner.enable(0x01)
    traffic = [link_traffic(400, 4, [100 + i for i in range(300)])] + [idle_traffic(400)] * 7
    disable_at = 250
    valid = []
    drained = []
    for edge in range(400):
        if edge == disable_at:
            aligner.enable(0x00)
        samples = [traffic[c][edge][2] for c in range(m.CHANNELS)]
        valids = [traffic[c][edge][0] for c in range(m.CHANNELS)]
        frames = [traffic[c][edge][1] for c in range(m.CHANNELS)]
        word, _ = aligner.step(samples, valids, frames, edge == 0)
        valid.append(bool(word[0] and word[0][0]))
        drained.append(aligner.channels[0].drained())
    last_output = max(edge for edge in range(400) if valid[edge])
    assert disable_at < last_output < disable_at + m.WINDOW_TO_OUTPUT + m.OFFSET_MAX + 2
    first_drained = min(edge for edge in range(disable_at, 400) if drained[edge])
    assert all(drained[first_drained:])
    assert first_drained + m.DRAINED_TO_STATUS == m.status_drained_edge(last_output, taps, offset)


def test_idle_channels_never_enable_a_macro():
    aligner = m.Aligner(6, m.Settings(window_start=0, window_length=32, release_delay=64))
    aligner.enable(0xFF)
    pulses = set(range(0, 1000, 128))
    outputs, events = run(aligner, [idle_traffic(1000)] * m.CHANNELS, pulses, 1000)
    assert {name for _, _, name in events} == {"window_error"}
    assert all(channel.macro_accesses == 0 for channel in aligner.channels)
    assert not any(item and item[0] for word in outputs for item in word)


# DELAY UPDATES

def tone_traffic(edges, latencies):
    values = [round(1900 * math.cos(2 * math.pi * i / 64)) for i in range(edges)]
    return [link_traffic(edges, latency, values) for latency in latencies]


def updated_run(new_delays, commit=True, start_delays=None):
    taps = 6
    settings = m.Settings(frame_length=64, window_start=0, window_length=64, release_delay=120)
    aligner = m.Aligner(taps, settings)
    for c, delay in enumerate(start_delays or [0x400] * m.CHANNELS):
        aligner.set_delay(c, delay)
    aligner.enable(0xFF)
    traffic = tone_traffic(700, [8 + 7 * c for c in range(m.CHANNELS)])

    def request(target):
        for c, delay in enumerate(new_delays):
            target.registers.write_delay(c, delay)
        assert target.apply() == "OKAY"

    actions = {200: request} if commit else None
    outputs, events = run(aligner, traffic, {0, 256, 512}, 700, actions)
    assert events == []
    return aligner, outputs


def test_commit_lands_on_one_sample_in_every_channel():
    new_delays = [0x400 + 37 * c - 100 for c in range(m.CHANNELS)]
    aligner, outputs = updated_run(new_delays)
    _, before = updated_run(new_delays, commit=False)
    _, after = updated_run(new_delays, commit=False, start_delays=new_delays)
    landing = aligner.commit_edge + m.WINDOW_TO_OUTPUT
    assert aligner.commit_edge == 256 + 8 + m.COMMIT_TO_WINDOW
    for c in range(m.CHANNELS):
        for edge in range(300, 700):
            expected = before if edge < landing else after
            assert outputs[edge][c] == expected[edge][c]


def test_phase_wrap_lands_on_one_sample():
    taps = 6
    start = (3 << 8) | 255
    target = 4 << 8
    aligner, outputs = updated_run([target] * m.CHANNELS, start_delays=[start] * m.CHANNELS)
    _, before = updated_run([target] * m.CHANNELS, commit=False, start_delays=[start] * m.CHANNELS)
    _, after = updated_run([target] * m.CHANNELS, commit=False, start_delays=[target] * m.CHANNELS)
    landing = aligner.commit_edge + m.WINDOW_TO_OUTPUT
    for edge in range(300, 700):
        assert outputs[edge] == (before if edge < landing else after)[edge]
        assert outputs[edge][0][0]

    # the wrap moves the output by 1/256 sample, under 1 LSB of this tone's slope plus rounding
    assert abs(after[landing][0][1] - before[landing][0][1]) <= 3

    # a window that follows the coefficients one edge late would move it by a whole sample
    line = [round(1900 * math.cos(2 * math.pi * i / 64)) for i in range(40)]
    coefficients = m.coefficient_set(taps, 0)
    late = m.fir_sample([line[20 - 3 - k] for k in range(taps)], coefficients)
    on_time = m.fir_sample([line[20 - 4 - k] for k in range(taps)], coefficients)
    assert abs(late - on_time) > 100


def test_apply_takes_a_snapshot_and_refuses_a_second():
    registers = m.DelayRegisters()
    registers.write_delay(2, 0x123)
    assert registers.apply() == "OKAY"
    registers.write_delay(2, 0x456)
    assert registers.apply() == "SLVERR"
    assert "apply_refused" in registers.events
    snapshot = registers.commit()
    assert snapshot[2] == 0x123
    assert registers.delay[2] == 0x456


def test_add_corrections_saturates():
    registers = m.DelayRegisters()
    registers.delay = [0x7F0, 0x005, 0x400, 0x400, 0, 0x7FF, 0x100, 0x200]
    saturated = registers.add_corrections([0x20, -0x10, 0x10, -0x400, 0, 0, -0x100, 0x5FF])
    assert saturated
    assert registers.delay == [0x7FF, 0, 0x410, 0, 0, 0x7FF, 0, 0x7FF]
    assert "correction_saturated" in registers.events
    assert not m.DelayRegisters().add_corrections([1] * m.CHANNELS)


# EVENTS, INTERRUPT AND IDENTIFICATION

def test_reference_pulse_event_without_channels():
    aligner = m.Aligner()
    run(aligner, [idle_traffic(100)] * m.CHANNELS, set(), 100)
    assert "reference_pulse" not in aligner.registers.events
    run(aligner, [idle_traffic(100)] * m.CHANNELS, {40}, 100)
    assert aligner.registers.events == {"reference_pulse"}
    assert m.events_word(aligner.registers.events) == 0x40


def test_events_write_one_to_clear():
    events = m.events_word(["apply_done", "reference_pulse"])
    assert m.write_events(events, 0) == 0x41
    assert m.write_events(events, 0x40) == 0x01
    assert m.write_events(events, 0x3F) == 0x40
    assert m.write_events(0x7F, 0xFFFFFFFF) == 0


def test_irq_enables():
    reference = m.events_word(["reference_pulse"])
    assert m.irq_level(reference, 0, 0x80)
    assert not m.irq_level(reference, 0, 0x7F)
    assert not m.irq_level(0, 0, 0xFF)
    assert m.irq_level(0, 1 << 24, 0x40)
    assert not m.irq_level(0x3F, 1 << 24, 0x80)
    for bit in range(6):
        assert m.irq_level(1 << bit, 0, 1 << bit)
        assert not m.irq_level(1 << bit, 0, 0xFF & ~(1 << bit))
    assert 0xFFFFFFFF & m.IRQ_ENABLE_MASK == 0xFF


def test_identification():
    assert m.ID_VALUE == 0x444C4102
    assert m.IDCODE_VALUE == 0x2DA10001
    assert m.ID_VALUE & 0xF == m.IDCODE_VALUE >> 28 == m.REVISION


# CAPTURE AND CALIBRATION

def test_capture_fails_on_an_invalid_enabled_channel():
    word = [(True, 5)] * 6 + [(False, 0), None]
    outputs = [list(word) for _ in range(m.TONE_SAMPLES)]
    _, failed = m.capture(outputs, 0x3F)
    assert not failed
    outputs[200][3] = (False, 5)
    _, failed = m.capture(outputs, 0x3F)
    assert failed


def test_sine_table():
    assert len(m.QUARTER_WAVE) == 65
    assert m.sine(64) == 2047 and m.cosine(0) == 2047 and m.sine(0) == 0
    for index in range(m.PHASES):
        assert m.sine(index) == m.round_half_away(2047 * math.sin(2 * math.pi * index / 256))


def test_correlator_fits_32_bits():
    for tone_step in (0x1000, 0x4000, 0x0100):
        worst = [-2048 if m.cosine(((n * tone_step) & 0xFFFF) >> 8) > 0 else 2047 for n in range(256)]
        in_phase, quadrature = m.correlate(worst, tone_step)
        assert abs(in_phase) < 1 << 31 and abs(quadrature) < 1 << 31


def test_cordic_phase():
    generator = random.Random(3)
    largest = 256 * 2048 * 2047
    for _ in range(4000):
        radius = min(2 ** generator.uniform(4, 30), largest)
        angle = generator.uniform(-math.pi, math.pi)
        in_phase, quadrature = round(radius * math.cos(angle)), round(radius * math.sin(angle))
        expected = math.atan2(quadrature, in_phase) / (2 * math.pi) * 65536
        error = (m.cordic_phase(in_phase, quadrature) - expected + 32768) % 65536 - 32768
        assert abs(error) <= 1.5
    assert [m.cordic_phase(*vector) for vector in ((1000, 0), (0, 1000), (-1000, 0), (0, -1000))] == [
        0, 0x4000, 0x8000, 0xC000]


def test_correction_formula():
    assert m.correction(0x0100, 0, 0x1000) == 16
    assert m.correction(0, 0x0100, 0x1000) == -16
    assert m.correction(0x0010, 0xFFF0, 0x1000) == 2
    assert m.correction(0x8000, 0, 0xFFFF) == -32768
    assert m.correction(0x7FFF, 0, 0xFFFF) == 32766


@pytest.mark.parametrize("tone_step", [0x1000, 0x4000])
def test_correction_recovers_known_skews(tone_step):
    frequency = tone_step / 65536
    cal_scale = (1 << 24) // tone_step
    span = 0.45 / frequency
    generator = random.Random(tone_step)
    for _ in range(40):
        advances = [generator.uniform(-span / 2, span / 2) for _ in range(m.CHANNELS)]
        buffer = [[m.round_half_away(2047 * math.cos(2 * math.pi * frequency * (n + advance))) for advance in advances]
                  for n in range(m.TONE_SAMPLES)]
        values, _ = m.corrections(buffer, tone_step, cal_scale, 0)
        for c in range(m.CHANNELS):
            assert abs(values[c] - 256 * (advances[c] - advances[0])) <= 2


@pytest.mark.parametrize("taps", m.TAPS_RANGE)
def test_correction_through_the_filter(taps):
    assert m.correction_error_through_fir(taps, 0x1000) <= 2
