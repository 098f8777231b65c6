"""Traffic analysis of the sustained workload, the ideal unit and the ingress write queues."""

import argparse
import random
import sys
import time
from dataclasses import dataclass

import numpy as np

GROUP = 16
SLOTS = 128
BANKS = 4

# One, two and four-block quads in each group of 16 slots
PLAN_MIX = (8, 4, 4)

# The first return of a group may come one cycle after the group's last descriptor.
DELAY = GROUP

# Footprints of each size as block masks; the first of each is used when footprints are fixed
FOOTPRINTS = {
    1: (0b0001, 0b0010, 0b0100, 0b1000),
    2: (0b0011, 0b1100, 0b0101, 0b1010),
    4: (0b1111,),
}


@dataclass
class Workload:
    # block mask of the quad with allocation number n (descriptor accepted on cycle n)
    masks: np.ndarray
    # beats[j, h] = (allocation number, block) of half h, or (-1, -1) when absent
    beats: np.ndarray
    # cycle on which each beat is first offered if no beat is refused
    cycles: np.ndarray


def _group_blocks(masks):
    """(allocation number, block) of every block of the given quads, in allocation order."""
    numbers, blocks = np.nonzero((masks[:, None] >> np.arange(4)) & 1)
    return np.stack([numbers, blocks], axis=1)


def sustained_workload(seed, quads=2048, mix=PLAN_MIX, fixed_footprints=False, delay=DELAY, anchor=False):
    """Descriptors back to back from cycle 0; the blocks of group g return in random
    order, two a beat, in the beats from cycle 16g + delay.

    mix "ratio" draws 1, 2 and 4 blocks in the ratio 1:2:1 instead, the workload
    before the fix. With anchor set, one block of quad 0 is moved to the last
    beat of group 0.
    """
    rng = np.random.default_rng(seed)
    groups = quads // GROUP
    if mix == "ratio":
        sizes = rng.choice((1, 2, 2, 4), size=(groups, GROUP))
    else:
        ones, twos, fours = mix
        sizes = rng.permuted(np.tile([1] * ones + [2] * twos + [4] * fours, (groups, 1)), axis=1)
    choice = np.zeros_like(sizes) if fixed_footprints else rng.integers(0, 4, size=sizes.shape)
    masks = np.zeros(sizes.shape, dtype=np.int64)
    for size, options in FOOTPRINTS.items():
        table = np.array(options)
        masks = np.where(sizes == size, table[choice % len(options)], masks)
    masks = masks.reshape(-1)

    entries = _group_blocks(masks)
    per_group = np.bincount(entries[:, 0] // GROUP, minlength=groups)
    if mix != "ratio":
        # Every group has the same even number of blocks, so all groups are shuffled at once.
        count = per_group[0]
        order = rng.permuted(np.tile(np.arange(count), (groups, 1)), axis=1)
        grouped = entries.reshape(groups, count, 2)[np.arange(groups)[:, None], order]
        if anchor:
            first = int(np.flatnonzero(grouped[0, :, 0] == 0)[0])
            grouped[0] = np.concatenate([np.delete(grouped[0], first, axis=0), grouped[0, first:first + 1]])
        beats = grouped.reshape(-1, 2, 2)
        starts = (GROUP * np.arange(groups)[:, None] + delay + np.arange(count // 2)).reshape(-1)
    else:
        beats = []
        starts = []
        for g, group in enumerate(np.split(entries, np.cumsum(per_group)[:-1])):
            group = group[rng.permutation(len(group))]
            if len(group) % 2:
                group = np.concatenate([group, [[-1, -1]]])
            beats.append(group.reshape(-1, 2, 2))
            starts.append(GROUP * g + delay + np.arange(len(group) // 2))
        beats = np.concatenate(beats)
        starts = np.concatenate(starts)

    # A group whose beats run past its 16 cycles pushes the next group back.
    index = np.arange(len(starts))
    cycles = index + np.maximum.accumulate(starts - index)
    numbers = beats[:, :, 0]
    early = (numbers >= 0) & (cycles[:, None] <= numbers)
    if early.any():
        raise ValueError("a block returns before its descriptor is accepted")
    return Workload(masks, beats, cycles)


def bank(number, block):
    return (block + number % SLOTS) % BANKS


def completion_cycles(workload):
    cycles = workload.cycles
    complete = np.zeros(len(workload.masks), dtype=np.int64)
    numbers = workload.beats[:, :, 0]
    present = numbers >= 0
    np.maximum.at(complete, numbers[present], np.broadcast_to(cycles[:, None], numbers.shape)[present])
    return complete


def ideal_release(workload):
    """Release cycles of an in-order unit that loses nothing and releases one complete
    head slot a cycle, on the cycle its last block arrives at the earliest."""
    return in_order_release(completion_cycles(workload))


def in_order_release(complete):
    # release[n] = max(release[n-1] + 1, complete[n], n)
    number = np.arange(len(complete))
    return number + np.maximum.accumulate(np.maximum(np.asarray(complete) - number, 0))


def quad_interval(release):
    n = len(release)
    return int(release[3 * n // 4] - release[n // 4]) / (n / 2)


def peak_occupancy(release):
    """Most slots in use at once, with quad n allocated on cycle n and freed on its release."""
    allocated = np.arange(len(release))
    freed = np.sort(np.asarray(release))
    # slots in use just after the allocation on cycle n
    return int(np.max(allocated + 1 - np.searchsorted(freed, allocated, side="right")))


def ready_rule(rule, depth, queued, ingress):
    """The registered ret_ready for the beat two edges later, from per-bank counts."""
    if rule == "plan":
        return all(q + i <= depth - 1 for q, i in zip(queued, ingress))
    if rule == "queue only":
        # The rule before the fix: room for one more beat, ignoring the ingress register
        return all(q <= depth - 2 for q in queued)
    raise ValueError(rule)


def ingress_run(workload, depth, rule="plan"):
    """Cycle model of the ingress register, the bank queues and the write registers.

    Returns the refused beats, the largest queue, the overflows and the cycle
    on which each quad's last block was loaded into a write register.
    """
    beats = [[(int(n), int(b)) for n, b in beat if n >= 0] for beat in workload.beats]
    cycles = workload.cycles.tolist()
    queues = [[] for _ in range(BANKS)]
    ingress = []
    ready = True
    delay = 0
    refused = overflows = largest = 0
    written = np.zeros(len(workload.masks), dtype=np.int64)
    j = 0
    t = cycles[0]
    limit = cycles[-1] + 8 * len(beats)
    while j < len(beats) or ingress or any(queues):
        if t > limit:
            raise RuntimeError("ingress run did not drain")
        queued = [len(q) for q in queues]
        arriving = [0] * BANKS
        for number, block in ingress:
            arriving[bank(number, block)] += 1
        next_ready = ready_rule(rule, depth, queued, arriving)

        # write registers, oldest slot first
        for number, block in ingress:
            queues[bank(number, block)].append(number)
        for q in queues:
            if q:
                oldest = min(q)
                q.remove(oldest)
                written[oldest] = t
            if len(q) > depth:
                overflows += 1
            largest = max(largest, len(q))

        ingress = []
        if j < len(beats) and cycles[j] + delay <= t:
            if ready:
                ingress = beats[j]
                j += 1
            else:
                refused += 1
                delay += 1
        ready = next_ready
        t += 1
    return refused, largest, overflows, written


def bank_counts(workload):
    numbers = workload.beats[:, :, 0]
    present = numbers >= 0
    banks = bank(numbers, workload.beats[:, :, 1])
    slots = (np.arange(len(numbers))[:, None] * BANKS + banks)[present]
    return np.bincount(slots, minlength=len(numbers) * BANKS).reshape(-1, BANKS).astype(np.int16)


def ingress_sweep(counts, depth):
    """The queue occupancy of ingress_run for many seeds at once.

    counts holds the blocks per bank of each beat, shape (seeds, beats, banks),
    for a schedule that offers one beat every cycle. Queue occupancy does not
    depend on the service order, so this gives the refusals and overflows of
    ingress_run without tracking slots.
    """
    seeds, beats, _ = counts.shape
    # banks along the first axis, so that the per-seed maximum runs over four contiguous rows
    counts = np.ascontiguousarray(counts.reshape(seeds * beats, BANKS).T)
    queued = np.zeros((BANKS, seeds), dtype=np.int16)
    ingress = np.zeros((BANKS, seeds), dtype=np.int16)
    ready = np.ones(seeds, dtype=bool)
    position = np.zeros(seeds, dtype=np.int64)
    refused = np.zeros(seeds, dtype=np.int64)
    overflows = np.zeros(seeds, dtype=np.int64)
    largest = np.zeros(seeds, dtype=np.int16)
    first = np.arange(seeds) * beats
    for _ in range(8 * beats):
        total = queued + ingress
        next_ready = total.max(axis=0) <= depth - 1
        queued = np.maximum(total - 1, 0)
        deepest = queued.max(axis=0)
        overflows += deepest > depth
        np.maximum(largest, deepest, out=largest)
        offered = position < beats
        if not offered.any() and not deepest.any() and not ingress.any():
            break
        take = offered & ready
        refused += offered & ~ready
        ingress = counts[:, first + np.minimum(position, beats - 1)] * take
        position += take
        ready = next_ready
    else:
        raise RuntimeError("ingress sweep did not drain")
    return refused, largest, overflows


def pattern_r3(depth, rule="plan", beats=4096):
    """Single-block quads in slots 0, 4, 8 and so on, all in bank 0, two a beat."""
    masks = np.ones(8 * beats, dtype=np.int64)
    numbers = 8 * np.arange(beats)
    pairs = np.zeros((beats, 2, 2), dtype=np.int64)
    pairs[:, 0, 0] = numbers
    pairs[:, 1, 0] = numbers + 4
    workload = Workload(masks, pairs, 8 * beats + np.arange(beats))
    refused, largest, overflows, _ = ingress_run(workload, depth, rule)
    return refused, largest, overflows


def ideal_study(workloads):
    figures = [quad_interval(ideal_release(w)) for w in workloads]
    exact = sum(1 for f in figures if f == 1.0)
    return figures, exact


def depth_study(workloads, depths):
    counts = np.stack([bank_counts(w) for w in workloads])
    rows = []
    for depth in depths:
        refused, largest, overflows = ingress_sweep(counts, depth)
        rows.append((depth, int(refused.sum()), int((refused > 0).sum()), int(largest.max()), int(overflows.sum())))
    return rows


def smallest_depth(rows):
    for depth, refused, _, _, overflows in rows:
        if refused == 0 and overflows == 0:
            return depth
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=10000)
    parser.add_argument("--quads", type=int, default=2048)
    args = parser.parse_args(argv)
    started = time.time()
    seeds = range(args.seeds)
    depths = range(4, 10)

    print(f"sustained workload: {args.quads} quads, groups of {GROUP} with {PLAN_MIX[0]}/{PLAN_MIX[1]}/{PLAN_MIX[2]} "
          f"quads of 1/2/4 blocks, returns from cycle 16g + {DELAY}, {args.seeds} seeds")
    print()

    workloads = {fixed: [sustained_workload(s, args.quads, fixed_footprints=fixed) for s in seeds]
                 for fixed in (False, True)}
    figures, exact = ideal_study(workloads[False])
    print("ideal in-order unit")
    print(f"  quad_interval 1.000 exactly       {exact} of {len(figures)} seeds")
    print(f"  quad_interval worst               {max(figures):.4f}")
    anchored, anchored_exact = ideal_study(sustained_workload(s, args.quads, anchor=True) for s in seeds[:1000])
    print(f"  quad 0 last in group 0, exactly   {anchored_exact} of {len(anchored)} seeds (first 1000)")
    peak = max(peak_occupancy(ideal_release(w)) for w in workloads[False][:1000])
    print(f"  slots in use, most                {peak} (first 1000 seeds)")
    ratio = [quad_interval(ideal_release(sustained_workload(s, args.quads, mix="ratio"))) for s in seeds[:50]]
    print(f"  1:2:1 mix, quad_interval          {min(ratio):.4f} to {max(ratio):.4f} (first 50 seeds)")
    print()

    chosen = None
    for fixed in (False, True):
        label = "first footprint of each size" if fixed else "random footprints"
        rows = depth_study(workloads[fixed], depths)
        print(f"write queue depth, {label}")
        print("  depth  refused beats  seeds refusing  largest queue  overflows")
        for depth, refused, refusing, largest, overflows in rows:
            print(f"  {depth:5d}  {refused:13d}  {refusing:14d}  {largest:13d}  {overflows:9d}")
        found = smallest_depth(rows)
        if found is None:
            print("  no depth in the sweep loses no beat")
            return 1
        chosen = found if chosen is None else max(chosen, found)
        print()

    print(f"smallest depth without a refused beat: {chosen}")
    intervals = []
    for workload in workloads[False][:20]:
        _, _, _, written = ingress_run(workload, chosen)
        intervals.append(quad_interval(in_order_release(written)))
    print(f"  quad_interval with queues of {chosen}, release after the write register: "
          f"{min(intervals):.4f} to {max(intervals):.4f} (first 20 seeds)")
    print()

    print("R3 pattern: two blocks a beat, all to bank 0, 4096 beats")
    print("  depth  largest queue  overflows  largest queue  overflows")
    print("         (plan rule)               (queue-only rule)")
    failed = False
    for depth in range(3, 9):
        _, largest, overflows = pattern_r3(depth, "plan")
        _, largest_old, overflows_old = pattern_r3(depth, "queue only")
        print(f"  {depth:5d}  {largest:13d}  {overflows:9d}  {largest_old:13d}  {overflows_old:9d}")
        failed |= overflows > 0 or largest != depth
    print()
    print(f"run time {time.time() - started:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
