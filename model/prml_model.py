import collections
import dataclasses
import itertools

import numpy as np

WINDOW_BITS = 64
GROUP_BITS = 68
CODEWORD_BITS = 17
CODEWORDS_PER_GROUP = 4
SUBSTITUTION_MASK = 0xAAAA
RELIABILITY_MAX = 63
SAMPLE_MIN = -32
SAMPLE_MAX = 31
DEFAULT_TARGET = (6, 12, 6)
DEFAULT_THRESHOLD = 8
RECURSIONS = ("forward", "acquisition", "backward")
RULES = ("minimum", "maximum", "swapped")
CEILING_RESET = 0x3F
ARBITER_THRESHOLD_RESET = 0xFF
COMPARES = ("above", "at_or_above")


# write side

def codeword_bits(user, flag):
    data = user ^ (SUBSTITUTION_MASK if flag else 0)
    return [flag] + [(data >> (15 - i)) & 1 for i in range(16)]


def transitions(bits):
    return sum(bits[i] != bits[i + 1] for i in range(len(bits) - 1))


def encode(user_words):
    coded = []
    for start in range(0, len(user_words), CODEWORDS_PER_GROUP):
        group = []
        for index, user in enumerate(user_words[start:start + CODEWORDS_PER_GROUP]):
            plain = codeword_bits(user, 0)
            if index == CODEWORDS_PER_GROUP - 1:
                flag = (sum(group) + sum(plain)) & 1
            else:
                flag = int(transitions(codeword_bits(user, 1)) < transitions(plain))
            group += codeword_bits(user, flag)
        coded += group
    return coded


# channel

def levels_for(target):
    levels = []
    for pattern in range(8):
        symbols = [2 * ((pattern >> shift) & 1) - 1 for shift in (2, 1, 0)]
        level = int(np.floor(sum(t * a for t, a in zip(target, symbols)) + 0.5))
        if not SAMPLE_MIN <= level <= SAMPLE_MAX:
            raise ValueError(f"level {level} of pattern {pattern} is outside 6 bits")
        levels.append(level)
    return levels


def channel(bits, target, sigma, seed):
    # bits before the record are taken as 0
    symbols = np.concatenate(([-1.0, -1.0], 2.0 * np.asarray(bits, dtype=float) - 1.0))
    clean = target[0] * symbols[2:] + target[1] * symbols[1:-1] + target[2] * symbols[:-2]
    noise = np.random.default_rng(seed).normal(0.0, sigma, len(bits))
    samples = np.clip(np.floor(clean + noise + 0.5), SAMPLE_MIN, SAMPLE_MAX)
    return [int(y) for y in samples]


# detector

def branch_metrics(sample, levels):
    return tuple(min(RELIABILITY_MAX, (sample - level) ** 2 // 4) for level in levels)


def _select(first, second, modulus):
    if modulus is None:
        if abs(first - second) >= 256:
            raise AssertionError(f"candidates {first} and {second} are 256 or more apart")
        return min(first, second)
    first %= modulus
    second %= modulus
    if (first - second) % modulus >= modulus >> 1:
        return first
    return second


def _differences(metrics, modulus):
    if modulus is None:
        return tuple(m - metrics[0] for m in metrics)
    return tuple(((m - metrics[0]) % 256 + 128) % 256 - 128 for m in metrics)


FORWARD_PAIRS = ((0, 0, 1, 1), (2, 2, 3, 3), (0, 4, 1, 5), (2, 6, 3, 7))
BACKWARD_PAIRS = ((0, 0, 2, 4), (0, 1, 2, 5), (1, 2, 3, 6), (1, 3, 3, 7))


def _step(metrics, gamma, pairs, modulus):
    chosen = tuple(_select(metrics[a] + gamma[p], metrics[b] + gamma[q], modulus) for a, p, b, q in pairs)
    if modulus is None and max(chosen) - min(chosen) > 127:
        raise AssertionError(f"metric spread of {chosen} exceeds 127")
    return chosen


def _note(events, recursion, n, metrics, gamma, pairs):
    if events is not None:
        distance = max(abs(metrics[a] + gamma[p] - metrics[b] - gamma[q]) for a, p, b, q in pairs)
        if distance >= 128:
            events.append((recursion, n, distance))


def _decide(forward, gamma, backward, rule):
    sums = [forward[p & 3] + gamma[p] + backward[p >> 1] for p in range(8)]
    if rule == "maximum":
        zero = max(sums[:4])
        one = max(sums[4:])
        decision = int(one > zero)
    else:
        zero = min(sums[:4])
        one = min(sums[4:])
        decision = int(one < zero)
        if rule == "swapped":
            decision ^= 1
    return decision, min(RELIABILITY_MAX, abs(one - zero))


def _modulus(widths, recursion):
    if widths is None:
        return None
    return 1 << widths.get(recursion, 9)


def detect(samples, levels, widths=None, rule="minimum", events=None):
    """Decision and reliability of every bit of every window w whose window w+1 is complete.

    With widths None the recursions use exact integers, and the spread and candidate
    distances that the modulo hardware relies on are asserted. Otherwise every
    recursion uses modulo metrics of widths.get(name, 9) bits (for example
    {"forward": 8}). The rules "maximum" and "swapped" are faulty reliability rules
    for the model's own checks. A list given as events receives (recursion, bit,
    distance) for every exact step whose candidates are 128 or more apart, where an
    8-bit compare would keep the wrong one.
    """
    if events is not None and widths is not None:
        raise ValueError("events are found by the exact recursions only")
    if widths is not None and not set(widths) <= set(RECURSIONS):
        raise ValueError(f"unknown recursion in {sorted(widths)}")
    if rule not in RULES:
        raise ValueError(f"unknown rule {rule}")
    for y in samples:
        if not SAMPLE_MIN <= y <= SAMPLE_MAX:
            raise ValueError(f"sample {y} is outside 6 bits")

    windows = len(samples) // WINDOW_BITS - 1
    if windows <= 0:
        return []
    table = [branch_metrics(y, levels) for y in range(SAMPLE_MIN, SAMPLE_MAX + 1)]
    gammas = [table[y - SAMPLE_MIN] for y in samples]

    forward_modulus = _modulus(widths, "forward")
    forward = []
    metrics = (0, 0, 0, 0)
    for n in range(windows * WINDOW_BITS):
        forward.append(_differences(metrics, forward_modulus))
        _note(events, "forward", n, metrics, gammas[n], FORWARD_PAIRS)
        metrics = _step(metrics, gammas[n], FORWARD_PAIRS, forward_modulus)

    acquisition_modulus = _modulus(widths, "acquisition")
    backward_modulus = _modulus(widths, "backward")
    results = []
    for w in range(windows):
        metrics = (0, 0, 0, 0)
        for n in range(WINDOW_BITS * (w + 2) - 1, WINDOW_BITS * (w + 1) - 1, -1):
            _note(events, "acquisition", n, metrics, gammas[n], BACKWARD_PAIRS)
            metrics = _step(metrics, gammas[n], BACKWARD_PAIRS, acquisition_modulus)

        # hand over as differences, so that recursions of different widths can meet
        metrics = _differences(metrics, acquisition_modulus)
        window = []
        for n in range(WINDOW_BITS * (w + 1) - 1, WINDOW_BITS * w - 1, -1):
            backward = _differences(metrics, backward_modulus)
            window.append(_decide(forward[n], gammas[n], backward, rule))
            _note(events, "backward", n, metrics, gammas[n], BACKWARD_PAIRS)
            metrics = _step(metrics, gammas[n], BACKWARD_PAIRS, backward_modulus)
        results += reversed(window)
    return results


# post-processor and decoder

def padded_length(received):
    groups = -(-received // GROUP_BITS)
    if groups == 0:
        return 0
    last_window = (groups * GROUP_BITS - 1) // WINDOW_BITS
    return WINDOW_BITS * (last_window + 2)


def _exceeds(value, limit, compare):
    if compare not in COMPARES:
        raise ValueError(f"unknown compare {compare}")
    return value > limit if compare == "above" else value >= limit


def decode_groups(results, received, threshold, ceiling=None, ceiling_compare="above"):
    """User words, failed and corrected counts of the detected bits of a record.

    A ceiling of None is the base revision. With a ceiling, a failed group whose least
    reliable bit has a reliability above it is left as it is: no bit is flipped, it
    counts as failed and not as corrected, and every byte of it is flagged. The ceiling
    is the one that the track took when it left idle, so a write during a record is not
    modelled. The compare "at_or_above" is a faulty ceiling rule for the model's own
    checks.
    """
    if ceiling is not None and not 0 <= ceiling <= RELIABILITY_MAX:
        raise ValueError(f"ceiling {ceiling} is outside 6 bits")
    groups = -(-received // GROUP_BITS)
    if len(results) < groups * GROUP_BITS:
        raise AssertionError(f"{len(results)} detected bits do not cover {groups} groups")
    words = []
    failed = 0
    corrected = 0
    for g in range(groups):
        base = g * GROUP_BITS
        decisions = [d for d, _ in results[base:base + GROUP_BITS]]
        reliabilities = [r for _, r in results[base:base + GROUP_BITS]]
        partial = base + GROUP_BITS > received
        stayed_failed = False

        if not partial and sum(decisions) & 1:
            weakest = reliabilities.index(min(reliabilities))
            failed += 1
            if ceiling is not None and _exceeds(reliabilities[weakest], ceiling, ceiling_compare):
                stayed_failed = True
            else:
                decisions[weakest] ^= 1
                corrected += 1

        for c in range(CODEWORDS_PER_GROUP):
            first = c * CODEWORD_BITS
            if base + first >= received:
                break
            bits = decisions[first:first + CODEWORD_BITS]
            weights = reliabilities[first:first + CODEWORD_BITS]
            data = 0
            for bit in bits[1:]:
                data = (data << 1) | bit
            user = data ^ (SUBSTITUTION_MASK if bits[0] else 0)
            flagged = partial or stayed_failed
            high = flagged or min(weights[0:9]) < threshold
            low = flagged or min([weights[0]] + weights[9:17]) < threshold
            words.append((2 * int(high) + int(low), user))
    return words, failed, corrected


def decode_record(samples, levels, threshold, widths=None, rule="minimum", events=None, ceiling=None,
                  ceiling_compare="above"):
    """User words (erasure bits, data) of a record of received samples, drained with zero padding."""
    received = len(samples)
    padded = list(samples) + [0] * (padded_length(received) - received)
    results = detect(padded, levels, widths, rule, events)
    return decode_groups(results, received, threshold, ceiling, ceiling_compare)


# output queues, arbiter and link stage

QUEUE_WORDS = 4
LINK_STAGE_WORDS = 2
SLOT_WORDS = 18
BUFFER_SLOTS = 14
BUFFER_WORDS = SLOT_WORDS * BUFFER_SLOTS


def above(words, threshold, compare="above"):
    """Whether a track whose reliability buffer holds the given number of words is above the
    arbiter threshold.

    A threshold of None is the base revision, in which no track is ever above. The compare
    "at_or_above" is a faulty rule for the model's own checks.
    """
    if threshold is None:
        return False
    if not 0 <= threshold <= 0xFF:
        raise ValueError(f"arbiter threshold {threshold} is outside 8 bits")
    if not 0 <= words <= BUFFER_WORDS:
        raise AssertionError(f"{words} buffer words")
    return _exceeds(words, threshold, compare)


def grant(ready, flags, last):
    """Track granted in one cycle, or None: the first track with a word whose above flag is
    set, counting upward from the track after last, and failing that the first track with a
    word."""
    tracks = len(ready)
    order = [(last + 1 + k) % tracks for k in range(tracks)]
    for t in order:
        if ready[t] and flags[t]:
            return t
    for t in order:
        if ready[t]:
            return t
    return None


@dataclasses.dataclass
class OutputTrack:
    """Timing of one track as the output side sees it.

    arrivals holds, for each user word in codeword order, the first cycle at which the
    decoder can put it into the output queue. opens holds the cycle in which each group
    is opened, and group_words the number of user words of each group. writes holds the
    cycle of every buffer write that counts, one entry a word, and reads, for each user
    word, the number of counted buffer words that the decoder has read once that word is
    in the queue. The decoder puts at most one word into the queue every spacing cycles
    and only into a free place, and a group's slot is released in the cycle in which its
    last word enters the queue.
    """
    arrivals: list
    opens: list
    group_words: list
    writes: list
    reads: list
    spacing: int = 1


def link_order(tracks, link_ready, cycles, threshold=None, last=None, compare="above",
               stage_frees_same_cycle=False):
    """Track and cycle of every word that the link transfers, cycle by cycle.

    The output side is modelled from the entry of a word into its output queue: the
    queues of 4 words, the words held in each reliability buffer, the above flags (the
    arbiter in cycle n uses the words after the writes and reads of cycle n - 2, since
    both the count and the flag are registers), the grant rule, the two-entry link stage,
    and the transfers, with link_ready(cycle) giving the formatter's ready. The threshold
    is constant for the run.

    The detector, the post-processor and the decoder's buffer reads are not modelled
    cycle by cycle. Their timing comes in as OutputTrack: the buffer writes at their
    cycles, the reads of each codeword's words when it enters the queue, which stands for
    the reads shortly before, and the held slots only as the opening of each group and the
    release of its slot when its last word is queued, which stands for the read of word
    16. Register writes, resets and drops are not modelled (a drop raises). An order
    between tracks is therefore only exact where every timing in a range of OutputTrack
    values gives it, and the committed cases hold no more than that common part.
    stage_frees_same_cycle lets a grant take the place that a transfer frees in the same
    cycle, which the design may or may not do.
    """
    count = len(tracks)
    last = count - 1 if last is None else last
    queues = [0] * count
    queued = [0] * count
    previous_entry = [None] * count
    held = [0] * count
    words = [0] * count
    flags = [False] * count
    compared = [False] * count
    group_ends = [list(itertools.accumulate(track.group_words)) for track in tracks]
    writes = [collections.Counter(track.writes) for track in tracks]
    stage = []
    transfers = []
    for cycle in range(cycles):
        # transfer, then grant into the link stage
        room = len(stage) < LINK_STAGE_WORDS
        if stage and link_ready(cycle):
            transfers.append((stage.pop(0), cycle))
            room = room or stage_frees_same_cycle
        if room:
            chosen = grant([q > 0 for q in queues], flags, last)
            if chosen is not None:
                queues[chosen] -= 1
                stage.append(chosen)
                last = chosen

        # decoder into the queue
        for t, track in enumerate(tracks):
            index = queued[t]
            if index >= len(track.arrivals) or queues[t] >= QUEUE_WORDS:
                continue
            if track.arrivals[index] > cycle:
                continue
            if previous_entry[t] is not None and cycle - previous_entry[t] < track.spacing:
                continue
            queues[t] += 1
            queued[t] += 1
            previous_entry[t] = cycle
            words[t] -= track.reads[index]
            if words[t] < 0:
                raise AssertionError(f"track {t} reads a word that its buffer does not hold at cycle {cycle}")
            if queued[t] in group_ends[t]:
                held[t] -= 1
                if held[t] < 0:
                    raise AssertionError(f"track {t} releases a slot that it does not hold at cycle {cycle}")

        # groups opened, words written, and the flags for the cycle after next
        for t, track in enumerate(tracks):
            held[t] += track.opens.count(cycle)
            if held[t] > BUFFER_SLOTS:
                raise AssertionError(f"track {t} holds {held[t]} slots at cycle {cycle}, a drop")
            words[t] += writes[t][cycle]
        flags = compared
        compared = [above(w, threshold, compare) for w in words]
    return transfers
