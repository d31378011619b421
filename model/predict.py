"""Everything the model predicts from a scenario before it looks at the DUT's codewords."""

from dataclasses import dataclass

from . import egress, ingress, registers, reorder, resets, scenario as scenario_module

OUTAGE_BEFORE_US = 300.0
OUTAGE_AFTER_US = 300.0
START_US = 100.0


@dataclass
class Prediction:
    scenario: object
    config: object
    deliveries: list
    link_counters: list
    link_registers: list
    link_uncertain: list
    pseudowires: dict
    releases: list
    egress: object
    oracle: object
    outages: list


def outage_spans(scenario, channel):
    """Spans in us in which the channel has no timing: from start-up to the first lock, each timing
    loss to its regain, and each ASIC reset."""
    spans = [(0.0, START_US)]
    start = None
    for event in sorted(scenario.events, key=lambda e: e.time):
        if event.kind != "ASIC" or event.args[0] != channel:
            continue
        action = event.args[1]
        if action == "timing_loss" and start is None:
            start = event.time / 1000.0
        elif action == "timing_regain" and start is not None:
            spans.append((start, event.time / 1000.0))
            start = None
        elif action == "reset":
            duration = float(event.args[2]) if len(event.args) > 2 else 10_000.0
            spans.append((event.time / 1000.0, (event.time + duration) / 1000.0))
    if start is not None:
        spans.append((start, float("inf")))
    return spans


def predict(scenario, released=None, margin_us=30.0, logged=None, bench=None):
    """released: the set of (pw, seq) from the bench's release log, or None without one.

    logged: per pseudowire, the (seq, time_us) of each logged release in log order. Where a
    pseudowire's logged sequence numbers are the model's, the model takes the logged times, since
    the order in which releases of different pseudowires reach a shared profile is the engine's.

    bench: the bench's records of domain resets, first accesses and timing locks, as dutlog keeps
    them. Without them every reset takes its nominal span."""
    bench = bench or {}
    plan = resets.plan(scenario, bench.get("resets", ()), bench.get("firsts", ()), bench.get("locks", ()))
    cuts = [r for r in plan.resets if r.domain == resets.CORE]
    epochs = registers.decode_epochs(scenario.registers, [r.written_ns for r in cuts])
    config = epochs[-1][1]
    slack = {}
    count_from = cuts[-1].start_us * 1000.0 if cuts else None
    deliveries, link_counters, link_registers, link_uncertain = ingress.walk(
        scenario, epochs, reset_windows=resets.link_windows(plan.resets), count_from_ns=count_from, slack=slack)
    oracle = reorder.Oracle(released)

    # each core epoch starts from reset state, and only the last one's counters can be read
    bounds = [0.0] + [r.start_us for r in cuts] + [float("inf")]
    pseudowires = {}
    result = None
    for k, (_, epoch_config) in enumerate(epochs):
        mine = [d for d in deliveries if bounds[k] <= d.arrival_us < bounds[k + 1]]
        part = reorder.run(scenario, epoch_config, mine, oracle, margin_us, until=bounds[k + 1])
        for pw, outcome in part.items():
            if pw in pseudowires:
                outcome.releases = pseudowires[pw].releases + outcome.releases
                outcome.decisions = pseudowires[pw].decisions + outcome.decisions
            pseudowires[pw] = outcome
        if k + 1 < len(epochs):
            for pw, outcome in pseudowires.items():
                if pw not in part:
                    pseudowires[pw] = reorder.PseudowireResult(releases=outcome.releases,
                                                               decisions=outcome.decisions)
    for pw, outcome in pseudowires.items():
        times = (logged or {}).get(pw)
        if times and [seq for seq, _ in times] == [r.seq for r in outcome.releases]:
            for release, (_, time_us) in zip(outcome.releases, times):
                release.time_us = time_us
    releases = [r for outcome in pseudowires.values() for r in outcome.releases]
    for k, (_, epoch_config) in enumerate(epochs):
        mine = [r for r in releases if bounds[k] <= r.time_us < bounds[k + 1]]
        part = egress.run(epoch_config, mine)
        if result is not None:
            for key, frames in part.streams.items():
                part.streams[key] = result.streams[key] + frames
        result = part

    outages = [outage_spans(scenario, channel) + resets.outages(plan.resets, channel) for channel in range(2)]
    aborts = resets.abort_spans(plan.resets)
    release_time = {r.delivery.packet.index: r.time_us for r in releases}
    for frames in result.streams.values():
        for frame in frames:
            times = [release_time.get(p, frame.release_us) for p in frame.packets]
            for start, end in outages[frame.channel]:
                if any(start - OUTAGE_BEFORE_US <= t <= end + OUTAGE_AFTER_US for t in times):
                    frame.skippable = True
            for start, end in aborts:
                if any(start <= t <= end for t in times) or (min(times) < start and max(times) > end):
                    frame.skippable = True
    prediction = Prediction(scenario, config, deliveries, link_counters, link_registers, link_uncertain,
                            pseudowires, releases, result, oracle, outages)
    prediction.plan = plan
    prediction.reset_slack = slack
    return prediction


def load(path, released=None):
    return predict(scenario_module.read(path), released)
