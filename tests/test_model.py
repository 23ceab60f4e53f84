import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from gen_cases import Run, Scheduler, BankPlanner, new_slot  # noqa: E402
import etrk_model as model  # noqa: E402
from etrk_model import mag  # noqa: E402

DELAY_TOLERANCE = 0.25
DOPPLER_TOLERANCE = 1e-4


def accuracy_run(delay_offset=0.0, fmt=0):
    pilots = fmt == model.PILOT_FORMAT
    run = Run("accuracy", 22000 if pilots else 16000, seed=909, revision="B" if pilots else "A")
    rng = np.random.RandomState(31)
    run.configure(0, 30000)
    planner = BankPlanner(run, start=60)
    schedule = Scheduler(run, rng, planner)
    time = 1400
    for k, fraction in enumerate(np.linspace(0.0, 0.95, 12)):
        slot = 120 + k
        new_slot(run, rng, slot, time, delay_error=rng.uniform(-3.0, 3.0), tau=4.0 + fraction)
        if pilots:
            schedule.strong(time, slot, 1024, 64, carrier=int(rng.randint(0x3000, 0x5000)), fmt=fmt)
            time += 1500
        else:
            schedule.strong(time, slot, 512, 64, carrier=int(rng.randint(0x3000, 0x5000)))
            time += 1000
    run.length = time + 400
    run.signal = run.signal[:run.length]
    results = run.simulate()
    worst_delay = 0.0
    worst_doppler = 0.0
    for burst in results:
        assert burst.status == model.MEASURED, burst.number
        tau, doppler = run.truth[burst.desc.slot].at(burst.desc.start)
        delay_error = burst.tau_m / 256 - (tau + delay_offset)
        doppler_error = burst.D_m / (1 << 28) - doppler
        worst_delay = max(worst_delay, abs(delay_error))
        worst_doppler = max(worst_doppler, abs(doppler_error))
        assert abs(delay_error) < DELAY_TOLERANCE, f"burst {burst.number}: delay error {delay_error:.3f} samples"
        assert abs(doppler_error) < DOPPLER_TOLERANCE, f"burst {burst.number}: Doppler error {doppler_error:.2e}"
    return len(results), worst_delay, worst_doppler


def test_accuracy():
    count, worst_delay, worst_doppler = accuracy_run()
    print(f"accuracy: {count} bursts, worst delay error {worst_delay:.3f} samples, "
          f"worst Doppler error {worst_doppler:.2e} cycles per sample")


def test_wrong_expectation_fails():
    try:
        accuracy_run(delay_offset=0.5)
    except AssertionError as error:
        print(f"wrong expected delay rejected: {error}")
        return
    raise AssertionError("a half-sample error in the expected delay was not detected")


def test_drop_reasons():
    run = gen_cases.build_drops()
    results = run.simulate()
    statuses = [model.STATUS_NAMES[burst.status] for burst in results]
    expected = ["MEASURED", "DROP_LATE", "MEASURED", "DROP_CUT", "MEASURED", "DROP_CUT", "DROP_BANK",
                "DROP_CONTEXT", "DROP_FORMAT", "DROP_FORMAT", "BELOW_THRESHOLD", "DROP_FORMAT", "DROP_CONTEXT",
                "DROP_LATE", "MEASURED", "DROP_CUT"]
    # eight late descriptors, then format and context drops alternating; the last
    # late one is offered after the first format drop
    expected += ["DROP_LATE"] * 7 + ["DROP_FORMAT", "DROP_LATE"] + ["DROP_CONTEXT", "DROP_FORMAT"] * 3
    expected += ["DROP_CONTEXT", "MEASURED"]
    # drops that wait behind a measured burst while a later descriptor is dropped late
    for k in range(8):
        expected += ["MEASURED", "DROP_CONTEXT" if k % 2 else "DROP_FORMAT", "DROP_LATE"]
    assert statuses == expected, statuses
    for burst in results:
        fields = model.decode_measurement(burst.measurement)
        if burst.status >= model.DROP_LATE:
            assert fields["delay"] == fields["doppler"] == fields["rate"] == fields["quality"] == 0
    print(f"drops: {len(results)} measurements in descriptor order, statuses as intended")


def test_slot_wait():
    run = gen_cases.build_same_slot()
    results = run.simulate()
    statuses = [model.STATUS_NAMES[burst.status] for burst in results]
    assert statuses == ["MEASURED", "DROP_LATE", "MEASURED", "MEASURED"], statuses
    waited = results[3]
    assert (waited.slot_state["tau"], waited.slot_state["D"]) == results[2].new_state[:2], "not predicted from the update"

    # a long first burst leaves the outcome to the extension's and prediction's speed
    run = gen_cases.build_same_slot()
    first = next(op for op in run.descriptors if model.Descriptor.decode(op.word).slot == 111)
    second = run.descriptors[-1]
    desc = model.Descriptor.decode(second.word)
    desc.start = (model.Descriptor.decode(first.word).start + 256 + 64) & 0xFFFFFF
    second.word = desc.encode()
    try:
        run.simulate()
    except model.NotClearCut as error:
        print(f"slot wait: second burst of a slot late behind a short burst, predicted from the update behind a "
              f"long one; a wait that may end either side of the window rejected: {error}")
        return
    raise AssertionError("a second burst of one slot 64 samples behind a long burst was given an outcome")


def test_not_clear_cut_rejected():
    run = gen_cases.build_drops()
    run.descriptors[0].accept = run.descriptors[0].index + 150
    try:
        run.simulate()
    except model.NotClearCut as error:
        print(f"descriptor accepted inside the unspecified margin rejected: {error}")
        return
    raise AssertionError("a descriptor inside the unspecified margin was accepted")


def test_pilot_accuracy():
    count, worst_delay, worst_doppler = accuracy_run(fmt=model.PILOT_FORMAT)
    print(f"pilot accuracy: {count} bursts of 1,024 symbols with three pilots, worst delay error "
          f"{worst_delay:.3f} samples, worst Doppler error {worst_doppler:.2e} cycles per sample")


def test_pilots_missing_fail():
    sent = gen_cases.on_air
    gen_cases.on_air = lambda symbols, fmt, trailing=False: symbols
    try:
        accuracy_run(fmt=model.PILOT_FORMAT)
    except AssertionError as error:
        print(f"echoes sent without their pilots rejected: {error}")
        return
    finally:
        gen_cases.on_air = sent
    raise AssertionError("format 1 bursts whose echoes lack the pilots were measured as accurate")


def test_revision_b_drops():
    run = gen_cases.build_drops("B")
    results = run.simulate()
    revision_a = gen_cases.build_drops("A")
    revision_a.simulate()
    assert [burst.status for burst in results] == [burst.status for burst in revision_a.results]
    formats = sorted({burst.desc.format for burst in results if burst.status == model.DROP_FORMAT})
    assert formats == [0, 2, 3], formats
    print(f"revision B drops: formats {formats} dropped (0 with a preamble longer than its burst), as revision A "
          "drops format 1")


def test_pilot_edges():
    run = gen_cases.build_revb_edges()
    results = run.simulate()
    bursts = {}
    for burst in results:
        bursts.setdefault(burst.desc.slot, burst)
    a, b = bursts[130], bursts[131]
    assert a.status == b.status == model.MEASURED
    assert a.desc.pilot_count == 3 and a.S == 1072
    assert b.open == a.s0 + a.S + 1 and b.peak_lag == b.open - b.W and b.delta == 0, (b.open, b.peak_lag, b.W)
    assert bursts[133].status == model.DROP_CUT
    c = bursts[132]
    assert bursts[133].W + run.tracker.lags - 1 <= c.s0 + c.S and bursts[133].W + run.tracker.lags - 1 > c.s0 + c.L
    f, g = bursts[135], bursts[136]
    assert f.desc.pilot_count == 0 and f.S == 256
    assert g.open == f.s0 + 257 and g.peak_lag - (g.open - g.W) == 15, (g.open, g.peak_lag, g.W)
    reserved = [burst.desc.format for burst in results if burst.status == model.DROP_FORMAT]
    assert reserved == [2, 3, 1], reserved
    print("pilot edges: a window opens on the sample after the span of three pilots, a window inside the "
          "pilot's 16 samples is cut, no pilot after the last 256 symbols, reserved formats dropped")


def test_cut_claim():
    run = gen_cases.build_cut_claim()
    results = run.simulate()
    statuses = [model.STATUS_NAMES[burst.status] for burst in results]
    assert statuses == (["MEASURED", "DROP_CUT", "MEASURED"] * 2 + ["MEASURED"] + ["DROP_CUT"] * 3 + ["MEASURED"]
                        + ["MEASURED", "DROP_CUT", "MEASURED"] * 5), statuses
    first, cut, third = results[:3]
    assert cut.W == first.W + 260 and third.open == first.s0 + first.S + 1 == first.W + 361
    assert third.peak_lag == 73, third.peak_lag
    second_first, second_cut, second_third = results[3:6]
    assert second_third.open == second_first.E + 2, (second_third.open, second_first.E)
    long_first, last = results[6], results[10]
    assert last.open == long_first.s0 + long_first.S + 1 and last.peak_lag == 73
    for unit in range(5):
        first, cut, third = results[11 + 3 * unit:14 + 3 * unit]
        assert cut.W == first.W + 260 and third.open == first.s0 + first.S + 1 and third.peak_lag == 73

    # the same bursts without the cut ones
    alone = gen_cases.build_cut_claim()
    cut_slots = (81, 84, 87, 88, 89, 92, 95, 98, 101, 104)
    alone.descriptors = [op for op in alone.descriptors if model.Descriptor.decode(op.word).slot not in cut_slots]
    # banks 1 and 3 stay ready without the cut bursts, so their later loads are rejected
    alone.expect_rejects = 256
    expected = {burst.desc.slot: burst.measurement for burst in alone.simulate()}
    for burst in results:
        if burst.status == model.MEASURED:
            assert burst.measurement == expected[burst.desc.slot], burst.desc.slot
    print("cut claim: bursts that claim their banks and are cut leave the next window opening on the first sample "
          "after the span, or two samples after the search window, and every measurement as without them")


def test_late_predictions():
    run = gen_cases.build_late_predictions()
    results = run.simulate()
    statuses = [model.STATUS_NAMES[burst.status] for burst in results]
    ahead = [["DROP_BANK"] * 4, ["DROP_BANK"] * 5, ["DROP_BANK"] * 6, ["DROP_BANK", "DROP_FORMAT"] * 2 + ["DROP_BANK"] * 2,
             ["DROP_BANK"] * 6, ["DROP_BANK", "DROP_FORMAT", "DROP_BANK", "DROP_BANK", "DROP_FORMAT", "DROP_BANK"]]
    assert statuses == sum((["MEASURED"] + part + ["MEASURED"] for part in ahead), []), statuses
    units = []
    for part in ahead:
        units.append(results[:len(part) + 2])
        results = results[len(part) + 2:]
    for first, *between, last in units:
        a_last = first.s0 + first.S
        assert a_last == first.W + 2 * run.n_lanes + 1024, (a_last, first.W)
        assert last.open == max(last.W, a_last + 1) and last.peak_lag == 40, (last.open, last.W, last.peak_lag)
        assert last.W - (last.accept_index - last.epoch_base) >= 1214, (last.W, last.accept_index)
        for burst in between:
            if burst.status == model.DROP_BANK:
                assert burst.decision_min == burst.W and burst.decision_max == a_last + 1 + model.MARGIN

    # the same bursts without the entries ahead of each last one
    alone = gen_cases.build_late_predictions()
    kept = {burst.desc.slot for first, *between, last in units for burst in (first, last)}
    alone.descriptors = [op for op in alone.descriptors if model.Descriptor.decode(op.word).slot in kept]
    expected = {burst.desc.slot: burst.measurement for burst in alone.simulate()}
    for burst in run.results:
        if burst.status == model.MEASURED:
            assert burst.measurement == expected[burst.desc.slot], burst.desc.slot
    print("late predictions: every burst offered 1,214 or more samples ahead of its window is measured behind four to six "
          "bank drops, with or without drops at acceptance among them, as without them")


def test_open_first_lag():
    run = gen_cases.build_open_first_lag()
    results = run.simulate()
    lags = run.tracker.lags
    statuses = {"D": model.DROP_BANK, "S": model.DROP_FORMAT, "K": model.DROP_CUT}
    units = []
    while results:
        count = 1 + next(k for k, burst in enumerate(results[1:], 1) if burst.desc.bank == 1)
        units.append(results[:count])
        results = results[count:]
    orders = ["".join(next(kind for kind, status in statuses.items() if status == burst.status) for burst in unit[1:-1])
              for unit in units]
    assert orders == ["DDDDDD"] * 4 + ["KDSDSS", "DSSSSS", "DSDSDS", "KDSDSD", "DSDSDS", "DSSSSS"], orders
    for (first, *between, last), order in zip(units, orders):
        assert first.status == model.MEASURED and last.status == model.MEASURED, (first.number, last.number)
        if first.L == 64:
            opening = first.E + 16
            assert first.s0 + first.S < opening <= first.W + lags - 1 + first.L, (first.s0, first.W, opening)
        else:
            opening = first.s0 + first.S + 1
            assert opening > first.E + 16
        first_lag = opening - last.W
        assert last.open == opening and last.peak_lag == first_lag, (last.open, opening, last.peak_lag, first_lag)
        assert last.delta == 0 and last.combined[first_lag + 1] < last.peak, last.number
        if order[0] == "K":
            cut = between.pop(0)
            settled = min(opening - 1, first.s0 + first.S) - model.MARGIN
            assert not cut.claimed and cut.decision_min == cut.W + lags - 1 == settled, (cut.W, cut.decision_min)
        for burst in between:
            if burst.status == model.DROP_BANK:
                assert burst.decision_max == opening + model.MARGIN and burst.W + lags - 1 >= opening, burst.number

    # the same bursts without the entries ahead of each last one
    alone = gen_cases.build_open_first_lag()
    kept = {burst.desc.slot for unit in units for burst in (unit[0], unit[-1])}
    alone.descriptors = [op for op in alone.descriptors if model.Descriptor.decode(op.word).slot in kept]
    # bank 2 stays ready without its claim, so its second load is rejected
    alone.expect_rejects = 16
    expected = {burst.desc.slot: burst.measurement for burst in alone.simulate()}
    for unit in units:
        for burst in (unit[0], unit[-1]):
            assert burst.measurement == expected[burst.desc.slot], burst.desc.slot
    print("open on the first lag: behind six bank drops, format drops and claim cuts, the drops decided at one "
          "sample, each last burst opens on that sample with its echo on its first uncut lag, as without them")


def test_cut_after_claim():
    run = gen_cases.build_cut_after_claim()
    results = run.simulate()
    statuses = [model.STATUS_NAMES[burst.status] for burst in results]
    assert statuses == ["MEASURED"] + ["DROP_CUT"] * 5 + ["MEASURED"] + ["DROP_CUT"] * 5 + ["MEASURED"] + ["DROP_CUT"] * 4 + [
        "MEASURED"] + ["MEASURED", "DROP_CUT", "MEASURED"], statuses
    lags = run.tracker.lags
    for unit in range(3):
        first, cut, second_cut, inside, inside_next, late = results[6 * unit:6 * unit + 6]
        assert cut.W + lags - 1 < late.W < second_cut.W + lags - 1, (cut.W, late.W, second_cut.W)
        assert late.W > cut.W + cut.Lp - 1
        feed_end = second_cut.W + second_cut.Lp - 1
        for burst in (inside, inside_next):
            assert burst.W <= feed_end and burst.decision_min == burst.W, (burst.W, burst.decision_min)
        if late.W <= feed_end:
            assert late.status == model.DROP_CUT and late.decision_min == late.W and not late.claimed
        else:
            assert late.open == first.s0 + first.S + 1 and late.peak_lag == 60, (late.open, late.peak_lag)
    claims = [event for event in run.tracker.bank_events if event[0] == 2 and event[3].startswith("claim")]
    assert [event[3] for event in claims] == [f"claim by burst {results[17].number}"], claims
    first, cut, late = results[18:]
    assert cut.W + lags - 1 < late.W <= cut.W + cut.Lp - 1, (cut.W, late.W)
    assert late.open == late.W > first.s0 + first.S and late.peak_lag == 60, (late.open, late.W, late.peak_lag)
    print("cut after claim: a window between two cuts is judged against the feed end of the claim that is still "
          "standing, inside it and on it dropped at its start, one sample after it claimed and opened; a window inside a "
          "claimed window's feed that starts after that window is cut claims and opens")


def test_context_clear_order():
    run = gen_cases.build_context_drop()
    results = run.simulate()
    statuses = [model.STATUS_NAMES[burst.status] for burst in results]
    assert statuses == ["BELOW_THRESHOLD", "DROP_FORMAT", "BELOW_THRESHOLD"] + ["BELOW_THRESHOLD", "BELOW_THRESHOLD",
                                                                              "DROP_FORMAT", "BELOW_THRESHOLD"], statuses
    alone, dropped, fresh, group_first, group_second, dropped_again, fresh_again = results
    assert dropped.accept_index < alone.epoch_base + alone.open
    assert dropped_again.accept_index < group_second.epoch_base + group_second.open
    assert alone.starts_context and not group_second.starts_context
    assert fresh.starts_context and fresh_again.starts_context
    for burst in (fresh, fresh_again):
        own = max(mag(*burst.correlations[lag]) for lag in range(run.tracker.lags))
        assert burst.peak == own and burst.quality == own >> 10, (burst.number, burst.peak, own)
    lag = group_second.peak_lag
    assert group_second.combined[lag] == group_first.combined[lag] + mag(*group_second.correlations[lag])
    print(f"context clear: qualities {fresh.quality} and {fresh_again.quality} after a dropped first burst, the "
          f"burst ahead of the drop keeps its group's sums (quality {group_second.quality})")


if __name__ == "__main__":
    tests = [test_accuracy, test_drop_reasons, test_slot_wait, test_not_clear_cut_rejected, test_wrong_expectation_fails,
             test_pilot_accuracy, test_pilots_missing_fail, test_revision_b_drops, test_pilot_edges,
             test_cut_claim, test_context_clear_order, test_late_predictions, test_cut_after_claim, test_open_first_lag]
    if "--wrong" in sys.argv:
        accuracy_run(delay_offset=0.5)
    for test in tests:
        test()
    print("all model checks passed")
