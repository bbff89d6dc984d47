import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pcl_model
from gen_cases import (CLAMPS_BIAS, GAPS_PARTIAL_LONG, ClampTracer, clamps_case, gaps_partial_case,
                       ties_case)
from pcl_model import (AMPLITUDE_MAX, CALL_EDGE, QUEUE_HELD, SCORE_MAX, SCORE_MIN, WELLS, Call,
                       Caller, CallQueue, Config, RunState, Trellis, amplitude, clamp, difference,
                       emission, frame_word, metric_words, next_baseline, partial_sum, pulse_step,
                       queue_peak, register_writes, run_case, split_frame_word)


def quiet_config(states_per_dye=2, wells=(5,)):
    config = Config(states_per_dye=states_per_dye)
    for well in wells:
        config.active[well] = True
    return config


def feed_step(caller, step, samples, sequence):
    for phase in range(2):
        for well in range(WELLS):
            channel0, channel1 = samples(step, phase, well)
            caller.take(frame_word(channel0, channel1, well == 0, phase, sequence + 2 * step + phase))


# fit

def test_dot_product_full_scale_rounds_to_32760():
    assert 4095 * -128 * 2 == -1_048_320
    assert partial_sum(4095, 4095, [-128, -128]) == -32760
    assert partial_sum(-4095, -4095, [-128, -128]) == 32760
    assert partial_sum(4095, 4095, [127, 127]) == 32504


def test_partial_sum_rounds_half_up():
    assert partial_sum(16, 0, [1, 0]) == 1
    assert partial_sum(15, 0, [1, 0]) == 0
    assert partial_sum(-16, 0, [1, 0]) == 0
    assert partial_sum(-17, 0, [1, 0]) == -1
    assert partial_sum(-48, 0, [1, 0]) == -1
    assert partial_sum(-49, 0, [1, 0]) == -2


# emission and amplitude

@pytest.mark.parametrize("coefficient, gain", [(64, 32), (32, 64)])
@pytest.mark.parametrize("sign", [1, -1])
def test_single_channel_route_scores_its_difference(coefficient, gain, sign):
    for score in range(-2048, 2048):
        fit = partial_sum(sign * score, 0, [sign * coefficient, 0]) + partial_sum(0, 0, [0, 0])
        assert emission(fit, gain, 0) == score


def test_emission_formula_and_clamp():
    assert emission(1000, 64, 16) == 1000 - 64
    assert emission(-1, 1, 0) == -1
    assert emission(65520, 255, 0) == 2047
    assert emission(-65520, 255, 0) == -2048
    assert emission(0, 200, 255) == -1020


def test_amplitude_clamp():
    assert amplitude(-1) == 0
    assert amplitude(-65520) == 0
    assert amplitude(7) == 0
    assert amplitude(15) == 1
    assert amplitude(65520) == 8190
    assert amplitude(8 * 9000) == 8191


def test_full_run_sum_fits_21_bits():
    run = RunState()
    for step in range(1, 256):
        run, call = pulse_step(run, 1, [0, 8191, 0, 0], step)
        assert call is None
    assert run.width == 255
    assert run.total == 255 * 8191 == 2_088_705
    assert run.total < 1 << 21
    assert run.word == 1 << 31 | 1 << 29 | 255 << 21 | 2_088_705


# baseline

def test_baseline_difference_uses_integer_part():
    assert difference(100, (40 << 4) | 0xF) == 60
    assert difference(0, 4095 << 4) == -4095
    assert difference(4095, 0) == 4095


def test_baseline_tracking_rounds_toward_minus_infinity():
    assert next_baseline(0, 100, 3, False, False) == 100 - 13
    assert next_baseline(10, 0, 4, False, False) == 10
    assert next_baseline(4095, 0, 15, False, False) == 1
    assert next_baseline(0, 4095 << 4, 15, False, False) == (4095 << 4) - 2


def test_baseline_loaded_at_init_and_held_in_pulse():
    assert next_baseline(4095, 1234, 6, True, True) == 4095 << 4
    assert next_baseline(4095, 1234, 6, False, True) == 1234


def test_caller_loads_baseline_at_step_zero_and_holds_it_in_both_phases():
    config = quiet_config()
    config.base_shift = 2
    config.signatures[0][5][1] = [100, 0]
    config.signatures[1][5][1] = [100, 0]
    config.gains[5] = [64] * 4
    levels = [(300, 500), (700, 900)]

    def samples(step, phase, well):
        pulse = 2 <= step < 6
        channel0, channel1 = levels[phase]
        return (channel0 + 400 * pulse, channel1) if well == 5 else (0, 0)

    caller = Caller(config)
    well = caller.wells[5]
    feed_step(caller, 0, samples, 0)
    assert well.baseline == [[300 << 4, 500 << 4], [700 << 4, 900 << 4]]
    assert not caller.calls

    feed_step(caller, 1, samples, 0)
    feed_step(caller, 2, samples, 0)
    assert well.run.in_pulse
    entered = [row[:] for row in well.baseline]
    assert entered[0][0] == (300 << 4) + ((400 << 4) >> 2)
    assert entered[1][0] == (700 << 4) + ((400 << 4) >> 2)

    for step in range(3, 6):
        feed_step(caller, step, samples, 0)
        assert well.baseline == entered

    feed_step(caller, 6, samples, 0)
    assert not well.run.in_pulse
    feed_step(caller, 7, samples, 0)
    assert well.baseline[0][0] < entered[0][0]
    assert well.baseline[1][0] < entered[1][0]
    assert [(call.dye, call.start, call.width) for call in caller.calls] == [(1, 2, 4)]


# hmm

@pytest.mark.parametrize("states_per_dye", [1, 2, 3])
def test_hmm_tie_goes_to_lower_state(states_per_dye):
    config = Config(states_per_dye=states_per_dye, pen_enter=[64, 64, 64, 64])
    trellis = Trellis(config)
    metrics, best, costs = trellis.step(trellis.initial_metrics(), [0, 100, 100, -5])
    assert costs[trellis.start(1)] == costs[trellis.start(2)] == -36
    assert best == trellis.start(1)

    metrics, best, costs = trellis.step(trellis.initial_metrics(), [0, 64, 0, 0])
    assert costs[0] == costs[trellis.start(1)] == 0
    assert best == 0


def test_hmm_hand_worked_step():
    config = Config(states_per_dye=2, pen_enter=[10, 20, 30, 40], pen_advance=5, pen_stay=3,
                    pen_leave=7, pen_switch=11)
    trellis = Trellis(config)
    metrics = [4, 0, 2, 16383, 16383, 9, 1, 16383, 16383]
    scores = [12, -3, 0, 2047]
    metrics, best, costs = trellis.step(metrics, scores)
    assert costs == [4, 0, -7, 15, 16389, 13, 4, -2035, 14339]
    assert best == 7
    assert metrics == [2039, 2035, 2028, 2050, 16383, 2048, 2039, 0, 16374]


def test_hmm_state_layout_and_metric_packing():
    for states_per_dye, words in [(1, 3), (2, 4), (3, 6)]:
        trellis = Trellis(Config(states_per_dye=states_per_dye))
        assert trellis.count == 1 + 4 * states_per_dye
        assert [trellis.dye(state) for state in range(trellis.count)] == \
            [None] + [dye for dye in range(4) for _ in range(states_per_dye)]
        assert len(metric_words(trellis.initial_metrics())) == words
    packed = metric_words([0, 16383, 0x3FFF, 0, 0, 0, 0, 0, 5])
    assert packed == [0xFFFFC000, 0x3FF, 0, 5 << 16]


def test_ties_case_draws_ties_in_every_step():
    config, stream = ties_case(2, 16, steps=4)
    caller = Caller(config)
    caller.run_stream(stream)
    assert caller.step == 3
    assert caller.ties > 3 * 20 and caller.near_ties > 3 * 20


# score clamps case

def clamp_trace(config, stream):
    caller = ClampTracer(config)
    caller.run_stream(stream)
    return caller


@pytest.fixture(scope="module")
def clamps():
    config, stream = clamps_case(2, 18)
    return config, stream, clamp_trace(config, stream)


def test_clamps_case_counts_the_scores_that_the_caller_clamps(clamps, monkeypatch):
    config, stream, caller = clamps
    low = [0] * 4
    high = [0] * 4

    def counted(fit, gain, bias):
        score = ((fit * gain) >> 6) - 4 * bias
        dye = CLAMPS_BIAS.index(bias)
        low[dye] += score < SCORE_MIN
        high[dye] += score > SCORE_MAX
        return emission(fit, gain, bias)

    monkeypatch.setattr(pcl_model, "emission", counted)
    assert clamp_trace(config, stream).metric_writes == caller.metric_writes
    assert (low, high) == (caller.score_low, caller.score_high)
    assert min(low + high) >= 100 and min(caller.zero_calls) > 0


# a clamp of one dye that gives another value, one code off or 0, must change some metric word
@pytest.mark.parametrize("dye", range(4))
@pytest.mark.parametrize("end, value", [("low", SCORE_MIN + 1), ("low", 0), ("high", SCORE_MAX - 1),
                                        ("high", 0)])
def test_clamps_case_metric_words_show_each_clamp(clamps, monkeypatch, dye, end, value):
    config, stream, caller = clamps

    def moved(fit, gain, bias):
        score = ((fit * gain) >> 6) - 4 * bias
        beyond = score < SCORE_MIN if end == "low" else score > SCORE_MAX
        if bias == CLAMPS_BIAS[dye] and beyond:
            return value
        return clamp(score, SCORE_MIN, SCORE_MAX)

    monkeypatch.setattr(pcl_model, "emission", moved)
    assert clamp_trace(config, stream).metric_writes != caller.metric_writes


def test_clamps_case_calls_show_the_zero_amplitude(clamps, monkeypatch):
    config, stream, caller = clamps
    monkeypatch.setattr(pcl_model, "amplitude", lambda fit: 100 if fit < 0 else amplitude(fit))
    moved = [call.word for call in clamp_trace(config, stream).calls]
    assert moved != [call.word for call in caller.calls]


# gaps with some wells active

def gap_kinds(stream, active):
    kinds = {"frame": [0, 0], "phase pair": [0, 0], "steps": [0, 0]}
    well = None
    gap = 0
    longest = 0
    for valid, word in stream:
        if not valid:
            gap += well is not None
            continue
        well = 0 if split_frame_word(word)[2] else well + 1
        if gap:
            kind = "frame" if well else "phase pair" if split_frame_word(word)[3] else "steps"
            kinds[kind][0] += 1
            kinds[kind][1] += well < WELLS - 1 and not active[well] and active[well + 1]
            longest = max(longest, gap)
        gap = 0
    return kinds, longest


def test_gaps_partial_case_has_every_gap_kind_at_a_change_of_the_active_flag():
    config, stream, plain = gaps_partial_case(2, 19)
    active = config.active
    assert not active[0] and active[1]
    changes = sum(active[well] != active[well + 1] for well in range(WELLS - 1))
    assert changes > WELLS // 3
    kinds, longest = gap_kinds(stream, active)
    assert all(gaps > 0 and rising > 0 for gaps, rising in kinds.values())
    assert longest == GAPS_PARTIAL_LONG
    assert gap_kinds(plain, active)[0] == {"frame": [0, 0], "phase pair": [0, 0], "steps": [0, 0]}
    assert [call.word for call in run_case(config, stream).calls] == \
        [call.word for call in run_case(config, plain).calls]


def test_amplitude_never_reaches_its_upper_clamp():
    assert amplitude(2 * 32760) == AMPLITUDE_MAX - 1


# pulse assembler

def run_pulse(length, dye=2, amplitude_value=100, first=1):
    run, calls = RunState(), []
    for step in range(first, first + length + 1):
        best = dye if step < first + length else None
        run, call = pulse_step(run, best, [amplitude_value] * 4, step)
        if call:
            calls.append(call)
    return calls, run


def test_600_step_pulse_gives_three_calls():
    calls, run = run_pulse(600, first=7)
    assert [call.width for call in calls] == [255, 255, 90]
    assert [call.start for call in calls] == [7, 7 + 255, 7 + 510]
    assert [call.continued for call in calls] == [True, True, False]
    assert all(call.dye == 2 and call.mean == 800 for call in calls)
    assert run == RunState()


def test_255_step_pulse_gives_one_call():
    calls, _ = run_pulse(255)
    assert [(call.width, call.continued, call.start) for call in calls] == [(255, False, 1)]


def test_256_step_pulse_gives_two_calls():
    calls, _ = run_pulse(256)
    assert [(call.width, call.continued) for call in calls] == [(255, True), (1, False)]


def test_dye_switch_ends_call_and_starts_new_run():
    run = RunState(True, 1, 3, 30)
    run, call = pulse_step(run, 3, [5, 6, 7, 8], 10, well=4)
    assert call == Call(4, 1, False, 7, 3, 80)
    assert run == RunState(True, 3, 1, 8)


def test_mean_is_floored():
    run = RunState(True, 0, 3, 10)
    _, call = pulse_step(run, None, [0] * 4, 4)
    assert call.mean == 26


def test_call_word_fields():
    call = Call(511, 3, True, (1 << 28) - 1, 255, 65528)
    assert call.word == 511 | 3 << 9 | 1 << 11 | ((1 << 28) - 1) << 12 | 255 << 40 | 65528 << 48
    assert call.word < 1 << 64


# caller

def test_initialization_step_makes_no_calls():
    config = quiet_config()
    config.signatures[0][5][0] = [127, 127]
    config.signatures[1][5][0] = [127, 127]

    def samples(step, phase, well):
        return (0, 0) if step == 0 else (4000, 4000) if well == 5 and step == 1 else (0, 0)

    caller = Caller(config)
    caller.wells[5].run = RunState(True, 0, 200, 5000)
    feed_step(caller, 0, samples, 60)
    assert not caller.calls
    assert caller.wells[5].run == RunState()
    assert caller.wells[5].metrics == [0] + [16383] * 8
    for step in range(1, 5):
        feed_step(caller, step, samples, 60)
    assert [(call.well, call.dye, call.start, call.width, call.mean) for call in caller.calls] == \
        [(5, 0, 1, 2, 8 * 7937 // 2)]


def test_caller_waits_for_phase_zero_first_well():
    caller = Caller(quiet_config())
    caller.take(frame_word(1, 2, False, 0, 3))
    caller.take(frame_word(1, 2, True, 1, 3))
    assert not caller.running and caller.words == 0
    caller.take(frame_word(1, 2, True, 0, 4))
    assert caller.running and caller.words == 1


def test_frame_word_fields():
    word = frame_word(0xABC, 0x123, True, 1, 63)
    assert word == 0xABC | 0x123 << 12 | 1 << 24 | 1 << 25 | 63 << 26
    assert split_frame_word(word) == (0xABC, 0x123, 1, 1, 63)


def test_register_writes_order():
    config = quiet_config()
    config.signatures[1][3][2] = [-1, 2]
    config.signatures[1][3][0] = [-128, 127]
    writes = register_writes(config)
    assert writes[-1] == (0x004, 1)
    assert (0x3018, 0x7F80) in writes
    assert writes[writes.index((0x3018, 0x7F80)) + 1] == (0x301C, 0x02FF)
    assert (0x100, 1 << 5) in writes


# call queue and QUEUE_PEAK

def fill(queue, calls, ready=False):
    return [queue.edge(Call(well, 0, False, 0, 1, 0), ready) for well in range(calls)]


def test_peak_follows_occupancy_one_edge_late():
    queue = CallQueue()
    queue.edge(Call(1, 0, False, 0, 1, 0), ready=False)
    assert queue.occupancy == 1 and queue.peak == 0
    queue.edge(ready=False)
    assert queue.peak == 1
    queue.edge(ready=True)
    queue.edge(ready=True)
    assert queue.occupancy == 0 and queue.peak == 1


def test_queue_fills_to_17_without_a_drop():
    queue = CallQueue()
    results = fill(queue, QUEUE_HELD)
    assert not any(dropped for _, dropped in results)
    taken, dropped = queue.edge(Call(99, 0, False, 0, 1, 0), ready=True)
    assert taken.well == 0 and not dropped
    for _ in range(QUEUE_HELD + 1):
        queue.edge(ready=True)
    assert queue.occupancy == 0 and queue.peak == 17 and queue.drops == 0


def test_18th_call_with_ready_low_is_dropped():
    queue = CallQueue()
    fill(queue, QUEUE_HELD)
    _, dropped = queue.edge(Call(17, 0, False, 0, 1, 0), ready=False)
    assert dropped and queue.drops == 1 and queue.occupancy == QUEUE_HELD
    queue.edge(ready=False)
    assert queue.peak == QUEUE_HELD
    wells = []
    while queue.occupancy:
        wells.append(queue.edge(ready=True)[0].well)
    assert wells == list(range(QUEUE_HELD))


def test_start_clears_peak_and_wins_over_a_rise():
    queue = CallQueue()
    fill(queue, 9)
    assert queue.peak == 8 and queue.occupancy == 9
    queue.edge(Call(50, 0, False, 0, 1, 0), ready=True, start=True)
    assert queue.peak == 0 and queue.occupancy == 9
    queue.edge(ready=True)
    assert queue.peak == 9 and queue.occupancy == 8
    queue.edge(ready=False, start=True)
    queue.edge(ready=False)
    assert queue.peak == 8


def test_start_during_a_drain_counts_the_calls_left_over():
    queue = CallQueue()
    fill(queue, 12)
    queue.edge(ready=False)
    for _ in range(5):
        queue.edge(ready=True)
    assert queue.peak == 12 and queue.occupancy == 7
    queue.edge(ready=False, start=True)
    queue.edge(ready=False)
    assert queue.peak == 7


def test_start_with_the_queue_empty_after_a_full_run():
    queue = CallQueue()
    fill(queue, QUEUE_HELD + 3)
    assert queue.drops == 3
    while queue.occupancy:
        queue.edge(ready=True)
    assert queue.peak == QUEUE_HELD
    queue.edge(start=True)
    assert queue.peak == 0 and queue.drops == 0
    queue.edge(Call(1, 0, False, 0, 1, 0))
    queue.edge()
    queue.edge()
    assert queue.peak == 1


def test_reset_clears_queue_and_peak():
    queue = CallQueue()
    fill(queue, 5)
    queue.reset()
    queue.edge()
    assert queue.occupancy == 0 and queue.peak == 0


def test_case_peak_with_ready_high_is_one_call():
    calls = [Call(well, 0, False, 0, 1, 0, cycle) for well, cycle in [(1, 100), (2, 101), (3, 102), (4, 400)]]
    assert queue_peak(calls) == 1
    assert queue_peak([]) == 0


def test_case_peak_under_back_pressure():
    calls = [Call(well, 0, False, 0, 1, 0, 10 * well) for well in range(25)]
    release = 10 * 17 + CALL_EDGE - 5
    assert queue_peak(calls, ready=lambda edge: edge >= release) == 17
    assert queue_peak(calls, ready=lambda edge: edge >= release + 10) == 17
    assert queue_peak(calls[:9], ready=lambda edge: edge >= release) == 9
    with pytest.raises(ValueError):
        queue_peak([Call(1, 0, False, 0, 1, 0, 5), Call(2, 0, False, 0, 1, 0, 5)])


def test_workload_case_makes_one_call_a_cycle_at_most():
    from gen_cases import workload_case
    caller = run_case(*workload_case(2, 11, steps=3)[:2])
    assert caller.calls and queue_peak(caller.calls) == 1


def test_dropped_flag_is_sticky_and_cleared_by_software():
    queue = CallQueue()
    for well in range(QUEUE_HELD):
        queue.edge(Call(well, 0, False, 0, 1, 0), ready=False)
    assert not queue.dropped
    _, dropped = queue.edge(Call(50, 0, False, 0, 1, 0), ready=False)
    assert dropped and queue.dropped
    queue.edge(ready=False)
    assert queue.dropped
    queue.edge(ready=False, clear_dropped=True)
    assert not queue.dropped


def test_dropped_flag_wins_over_clear_and_survives_a_start():
    queue = CallQueue()
    for well in range(QUEUE_HELD):
        queue.edge(Call(well, 0, False, 0, 1, 0), ready=False)
    _, dropped = queue.edge(Call(50, 0, False, 0, 1, 0), ready=False, start=True, clear_dropped=True)
    assert dropped and queue.dropped
    queue.edge(ready=False, start=True)
    assert queue.dropped and queue.drops == 0
    queue.reset()
    assert not queue.dropped
