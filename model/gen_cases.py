#!/usr/bin/env python3
import argparse
import dataclasses
import itertools
import os
import pathlib
import sys

# one thread, since numpy's blas pool would otherwise start one per core
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

from prml_model import (ARBITER_THRESHOLD_RESET, CEILING_RESET, CODEWORDS_PER_GROUP, CODEWORD_BITS,
                        DEFAULT_TARGET, DEFAULT_THRESHOLD, GROUP_BITS, SAMPLE_MAX, SAMPLE_MIN,
                        WINDOW_BITS, OutputTrack, channel, decode_record, detect, encode,
                        levels_for, link_order, padded_length)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
TRACKS = 4
WORKLOAD_SAMPLES = 23120
DROPOUT_TARGET = (1, 2, 1)
DROPOUT_SIGMA = 0.5
ALIASING_SAMPLES = 1360
ALIASING_SEQUENCES = (("forward", 0), ("acquisition", 4 * 64 + 61),
                      ("backward", 15 * 64 + 3), ("forward", 6 * 64 + 10))
ALIASING_WIDTH = 8
ALIASING_THRESHOLD = 2
RANDOM_SAMPLES = 2720
PR4_TARGET = (12, 0, -12)
CEILING = 8
CEILING_TARGET = (8, 12, 4)
CEILING_SIGMA = 5.5
CEILING_ERASURE_THRESHOLD = 4
CEILING_LENGTHS = (2720, 2720, 2720, 68 * 39 + 51)
ARBITER_FAST = (0, 2)
ARBITER_FAST_SAMPLES = 1360
ARBITER_SLOW_SAMPLES = 68
ARBITER_STALL = 600
ARBITER_WORDS = 24
DATA_WORDS = 17


@dataclasses.dataclass
class Record:
    user_words: list
    bits: list
    samples: list
    seed: int


@dataclasses.dataclass
class Case:
    name: str
    target: tuple
    threshold: int
    records: list
    description: str
    given_levels: tuple = None
    ceiling: int = None
    arbiter_threshold: int = None
    order: list = None

    @property
    def levels(self):
        if self.given_levels is not None:
            return list(self.given_levels)
        return levels_for(self.target)


def user_words_for(seed, received):
    groups = -(-received // GROUP_BITS)
    generator = np.random.default_rng([seed, 0])
    return [int(word) for word in generator.integers(0, 1 << 16, 4 * groups)]


def noisy_record(received, target, sigma, seed):
    words = user_words_for(seed, received)
    bits = encode(words)
    return Record(words, bits, channel(bits[:received], target, sigma, [seed, 1]), seed)


def random_record(received, seed, limit, impulse_rate=1.0, sigma=0.0):
    # samples unrelated to the recorded bits: a fraction impulse_rate uniform from -limit to
    # limit - 1, the rest rounded Gaussian noise around 0
    words = user_words_for(seed, received)
    generator = np.random.default_rng([seed, 1])
    uniform = generator.integers(-limit, limit, received)
    noise = np.floor(generator.normal(0.0, sigma, received) + 0.5)
    impulse = generator.random(received) < impulse_rate
    samples = np.clip(np.where(impulse, uniform, noise), SAMPLE_MIN, SAMPLE_MAX)
    return Record(words, encode(words), [int(y) for y in samples], seed)


def random_levels(seed, limit):
    generator = np.random.default_rng([seed, 2])
    return tuple(int(level) for level in generator.integers(-limit, limit, 8))


def aliasing_record(recursion, position, first_seed, levels, threshold):
    # search a dropout background on which only the named recursion meets a candidate
    # pair 128 or more apart, and an 8-bit compare there changes a delivered word
    for seed in range(first_seed, first_seed + 200):
        words = user_words_for(seed, ALIASING_SAMPLES)
        bits = encode(words)
        samples = channel(bits[:ALIASING_SAMPLES], DROPOUT_TARGET, DROPOUT_SIGMA, [seed, 1])
        samples[position:position + 3] = [SAMPLE_MIN] * 3
        events = []
        exact = decode_record(samples, levels, threshold, events=events)
        if not events or {event[0] for event in events} != {recursion}:
            continue
        narrow = decode_record(samples, levels, threshold, widths={recursion: ALIASING_WIDTH})
        if narrow[0] != exact[0]:
            return Record(words, bits, samples, seed)
    raise RuntimeError(f"no aliasing record for the {recursion} recursion at bit {position}")


def weakest_of_failed(record, levels, received):
    results = detect(record.samples + [0] * (padded_length(received) - received), levels)
    weakest = []
    for start in range(0, GROUP_BITS * (received // GROUP_BITS), GROUP_BITS):
        group = results[start:start + GROUP_BITS]
        if sum(d for d, _ in group) & 1:
            weakest.append(min(r for _, r in group))
    return weakest


def ceiling_record(received, first_seed):
    # search a noisy record with failed groups whose weakest bit lies just below, at and just
    # above the ceiling
    levels = levels_for(CEILING_TARGET)
    for seed in range(first_seed, first_seed + 400):
        record = noisy_record(received, CEILING_TARGET, CEILING_SIGMA, seed)
        if {CEILING - 1, CEILING, CEILING + 1} <= set(weakest_of_failed(record, levels, received)):
            return record
    raise RuntimeError(f"no record of {received} samples with failed groups around ceiling {CEILING}")


def arbiter_schedule(received, drain_start, pipeline, decoder_delay, word_gap, spacing, direct):
    # one step a cycle from cycle 0 while samples arrive and from drain_start in the drain
    def cycle_of(step):
        return step if step < received else drain_start + step - received

    arrivals = []
    opens = []
    group_words = []
    writes = []
    reads = []
    for start in range(0, received, GROUP_BITS):
        window = start // WINDOW_BITS
        opens.append(cycle_of(WINDOW_BITS * (window + 3)) + pipeline)
        complete = cycle_of(WINDOW_BITS * (window + 5) - 1) + pipeline + 1
        words = min(CODEWORDS_PER_GROUP, -(-(received - start) // CODEWORD_BITS))
        arrivals += [complete + decoder_delay + word_gap * k for k in range(words)]
        group_words.append(words)

        # a data word is written after its lowest bit, which comes last, since reliabilities
        # arrive in falling position order; the result word follows the group's last data word
        # and counts only when the decoder reads it
        for bit in range(start, start + GROUP_BITS, 4):
            position = bit % WINDOW_BITS
            writes.append(cycle_of(WINDOW_BITS * (bit // WINDOW_BITS + 3) + WINDOW_BITS - 1 - position)
                          + pipeline + 1)
        if not direct:
            writes.append(complete + 1)

        # codeword 0 takes words 0 to 4 and the result, each further codeword 4 words, and the
        # last delivered codeword every data word left, those of padding too
        result = 0 if direct else 1
        taken = [5 + result] + [4] * (words - 1)
        taken[-1] += DATA_WORDS + result - sum(taken)
        reads += taken
    return OutputTrack(arrivals, opens, group_words, writes, reads, spacing)


def arbiter_timings():
    # timings that the specification leaves open or that the model does not follow: the
    # pipeline to the post-processor, the decoder's delay and word rate, whether it takes each
    # result directly, the cycle in which a slow track's drain starts, whether a grant may take
    # a place that a transfer frees in the same cycle, and the stall's end
    for pipeline, decoder_delay, word_gap, spacing, direct, drain_lag, frees, stall in itertools.product(
            (2, 8), (1, 6), (0, 5), (1, 4, 6), (False, True), (3, 30, 150), (False, True),
            (ARBITER_STALL - 50, ARBITER_STALL, ARBITER_STALL + 50)):
        tracks = []
        for t in range(TRACKS):
            if t in ARBITER_FAST:
                tracks.append(arbiter_schedule(ARBITER_FAST_SAMPLES, ARBITER_FAST_SAMPLES, pipeline,
                                               decoder_delay, word_gap, spacing, direct))
            else:
                tracks.append(arbiter_schedule(ARBITER_SLOW_SAMPLES, ARBITER_SLOW_SAMPLES + drain_lag,
                                               pipeline, decoder_delay, word_gap, spacing, direct))
        yield tracks, frees, stall


def arbiter_order(threshold, last=TRACKS - 1, compare="above"):
    """Tracks of the first link words of the arbiter scenario that every timing agrees on,
    at most ARBITER_WORDS of them."""
    common = None
    for tracks, frees, stall in arbiter_timings():
        transfers = link_order(tracks, lambda cycle: cycle >= stall, stall + 100, threshold, last,
                               compare, frees)
        order = [t for t, _ in transfers]
        if common is None:
            common = order[:ARBITER_WORDS]
        else:
            length = next((i for i, (a, b) in enumerate(zip(common, order)) if a != b),
                          min(len(common), len(order)))
            common = common[:length]
    return common


def arbiter_case(threshold):
    records = []
    for t in range(TRACKS):
        length = ARBITER_FAST_SAMPLES if t in ARBITER_FAST else ARBITER_SLOW_SAMPLES
        records.append(noisy_record(length, DEFAULT_TARGET, 3.5, 901 + t))
    fast = " and ".join(str(t) for t in ARBITER_FAST)
    slow = " and ".join(str(t) for t in range(TRACKS) if t not in ARBITER_FAST)
    return Case(
        f"arbiter{threshold}", DEFAULT_TARGET, DEFAULT_THRESHOLD, records,
        f"ARB_THRESHOLD {threshold}, tracks {fast} with records of {ARBITER_FAST_SAMPLES} samples and "
        f"tracks {slow} with one group each, noise sigma 3.5, and the link not ready for the first "
        f"{ARBITER_STALL} cycles",
        ceiling=CEILING_RESET, arbiter_threshold=threshold, order=arbiter_order(threshold))


def build_cases():
    default_levels = levels_for(DEFAULT_TARGET)
    cases = []

    cases.append(Case(
        "workload", DEFAULT_TARGET, DEFAULT_THRESHOLD,
        [noisy_record(WORKLOAD_SAMPLES, DEFAULT_TARGET, 3.5, 101 + t) for t in range(TRACKS)],
        "sustained records of 340 groups, noise sigma 3.5"))

    cases.append(Case(
        "short", DEFAULT_TARGET, DEFAULT_THRESHOLD,
        [noisy_record(408, DEFAULT_TARGET, 3.5, 201 + t) for t in range(TRACKS)],
        "records of 6 groups for reset and re-enable runs, noise sigma 3.5"))

    cases.append(Case(
        "noisy", DEFAULT_TARGET, DEFAULT_THRESHOLD,
        [noisy_record(2720, DEFAULT_TARGET, 5.5, 301 + t) for t in range(TRACKS)],
        "records of 40 groups, noise sigma 5.5"))

    cases.append(Case(
        "noisy2", (8, 12, 4), 12,
        [noisy_record(2720, (8, 12, 4), 4.5, 401 + t) for t in range(TRACKS)],
        "target [2, 3, 1] times 4, threshold 12, noise sigma 4.5"))

    cases.append(Case(
        "dr1", DEFAULT_TARGET, ALIASING_THRESHOLD,
        [aliasing_record(recursion, position, 1000 * (t + 1), default_levels, ALIASING_THRESHOLD)
         for t, (recursion, position) in enumerate(ALIASING_SEQUENCES)],
        "three samples at -32 on a dropout background (target [1, 2, 1], sigma 0.5), threshold 2, at "
        + ", ".join(f"bit {position} ({recursion})" for recursion, position in ALIASING_SEQUENCES)))

    lengths = (68 * 20 + 23, 68 * 21 + 1, 68 * 19 + 50, 68 * 16)
    cases.append(Case(
        "drain", DEFAULT_TARGET, DEFAULT_THRESHOLD,
        [noisy_record(length, DEFAULT_TARGET, 4.0, 501 + t) for t, length in enumerate(lengths)],
        "records of " + ", ".join(str(length) for length in lengths) + " samples, noise sigma 4.0"))

    # random samples: the whole range, fine steps with many near ties, and a PR4 target whose
    # runs of zero samples carry metric differences across a whole window
    levels = random_levels(601, 32)
    cases.append(Case(
        "stress", None, 7,
        [random_record(RANDOM_SAMPLES, 601 + t, 32) for t in range(TRACKS)],
        "uniformly random samples from -32 to 31, levels " + ", ".join(map(str, levels))
        + ", threshold 7", levels))

    levels = random_levels(801, 4)
    cases.append(Case(
        "fine", None, 2,
        [random_record(RANDOM_SAMPLES, 801 + t, 8) for t in range(TRACKS)],
        "uniformly random samples from -8 to 7, levels " + ", ".join(map(str, levels))
        + ", threshold 2", levels))

    cases.append(Case(
        "impulse", PR4_TARGET, 7,
        [random_record(RANDOM_SAMPLES, 701 + t, 32, 0.25, 1.0) for t in range(TRACKS)],
        "target [1, 0, -1] times 12, threshold 7, noise sigma 1.0 with one sample in four "
        "uniformly random from -32 to 31"))

    # eco 1: one record set at the ceiling and at its reset value
    records = [ceiling_record(length, 5101 + 1000 * t) for t, length in enumerate(CEILING_LENGTHS)]
    cases.append(Case(
        f"ceiling{CEILING}", CEILING_TARGET, CEILING_ERASURE_THRESHOLD, records,
        f"FLIP_CEILING {CEILING}, target [2, 3, 1] times 4, threshold {CEILING_ERASURE_THRESHOLD}, "
        f"noise sigma {CEILING_SIGMA}, records of 40 groups with failed groups whose weakest "
        f"reliability is {CEILING - 1}, {CEILING} and {CEILING + 1} on every track, and a partial last "
        f"group on track 3",
        ceiling=CEILING, arbiter_threshold=ARBITER_THRESHOLD_RESET))
    cases.append(Case(
        f"ceiling{CEILING_RESET}", CEILING_TARGET, CEILING_ERASURE_THRESHOLD, records,
        f"the records of ``ceiling{CEILING}`` with FLIP_CEILING at its reset value {CEILING_RESET}, "
        f"which gives the words and counts of the base revision",
        ceiling=CEILING_RESET, arbiter_threshold=ARBITER_THRESHOLD_RESET))

    # eco 2: a link stall at both ends of the threshold
    for threshold in (0, ARBITER_THRESHOLD_RESET):
        cases.append(arbiter_case(threshold))
    return cases


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(case):
    files = {}
    levels = case.levels
    files["config.hex"] = hex_lines([level & 0x3F for level in levels] + [case.threshold], 2)
    if case.ceiling is not None or case.arbiter_threshold is not None:
        ceiling = CEILING_RESET if case.ceiling is None else case.ceiling
        threshold = ARBITER_THRESHOLD_RESET if case.arbiter_threshold is None else case.arbiter_threshold
        files["eco.hex"] = hex_lines([ceiling, threshold], 2)
    if case.order is not None:
        files["link.hex"] = hex_lines([ARBITER_STALL, len(case.order)] + case.order, 4)
    summary = []
    for t, record in enumerate(case.records):
        words, failed, corrected = decode_record(record.samples, levels, case.threshold, ceiling=case.ceiling)
        files[f"track{t}.samples.hex"] = hex_lines([y & 0x3F for y in record.samples], 2)
        files[f"track{t}.expect.hex"] = hex_lines([(erasure << 16) | data for erasure, data in words], 5)
        summary += [len(record.samples), len(words), failed, corrected]
    files["summary.hex"] = hex_lines(summary, 8)
    return files


def readme(cases, contents):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every file in this folder is made by ``model/gen_cases.py`` from the reference",
        "model ``model/prml_model.py``. Run ``python3 model/gen_cases.py`` to write them",
        "again, and never edit them by hand.",
        "",
        "A case is a folder with the register settings, one record of samples for each",
        "of four tracks, and the user words that the block must deliver for it. Every",
        "file holds one hexadecimal value per line.",
        "",
        "====================  ===================================================",
        "file                  contents",
        "====================  ===================================================",
        "config.hex            L0 to L7, then the erasure threshold, 2 digits each",
        "                      (6 bits, levels in two's complement)",
        "track<t>.samples.hex  one sample per line, 2 digits (6-bit two's",
        "                      complement)",
        "track<t>.expect.hex   one user word per line, 5 digits: erasure flags in",
        "                      bits 17:16 (bit 17 for the high byte), data in 15:0",
        "summary.hex           for track t, lines 4t to 4t+3: sample count, word",
        "                      count, failed groups, corrected groups (8 digits)",
        "eco.hex               FLIP_CEILING, then ARB_THRESHOLD, 2 digits each",
        "link.hex              link stall in cycles, word count N, then the track",
        "                      of each of the first N words on the link (4 digits)",
        "====================  ===================================================",
        "",
        "Each record starts at bit 0 of a group and ends with a drain, so the expected",
        "words are those of every codeword that holds a received bit.",
        "",
        "Only the cases of the ECO revisions have ``eco.hex``. The other cases hold for",
        "every revision with both registers at their reset values (63 and 255). An ECO 1",
        "case gives ARB_THRESHOLD at 255, so it also runs on the ``eco2`` revision.",
        "",
    ]
    for case in cases:
        lines.append(f"``{case.name}``: {case.description}.")
        lines.append("")

    stall = ARBITER_STALL
    lines += [
        "The arbiter cases fix the order of the first words on the link as well as the",
        "words of each track. The order holds for this sequence:",
        "",
        "1. The case starts after a core reset, or with the last word on the link from",
        "   track 2 or 3, so that track 0 comes first in the round robin.",
        "2. Every track is enabled, and all four records start in one cycle with a",
        "   sample in every cycle.",
        "3. Tracks 1 and 3 are disabled after their last sample, so that their drains",
        "   start within 150 cycles.",
        f"4. ``link_ready`` is low from before the first sample until {stall} cycles after",
        f"   it, and high in every cycle after that. Stalls of {stall - 50} and {stall + 50} cycles give",
        "   the same order.",
        "",
        "Tracks 1 and 3 then hold no word in their reliability buffers when the stall ends,",
        "and tracks 0 and 2 hold 65 to 95 words each. The first two words are granted",
        "before the stall. The order after them is the one that the model gives over a",
        "range of decoder and pipeline timings that the specification leaves open or that",
        "the model does not follow, and it ends where two of them differ. No group is",
        "dropped.",
        "",
    ]

    width = max(4, max(len(case.name) for case in cases))
    rule = "=" * width + "  =====  =======  =====  ======  =========  ======"
    lines += [rule, f"{'case':<{width}}  track  samples  words  failed  corrected  erased", rule]
    for case in cases:
        summary = [int(line, 16) for line in contents[case.name]["summary.hex"].split()]
        for t in range(TRACKS):
            expect = contents[case.name][f"track{t}.expect.hex"].split()
            erased = sum(int(line, 16) >> 16 != 0 for line in expect)
            samples, words, failed, corrected = summary[4 * t:4 * t + 4]
            lines.append(f"{case.name if t == 0 else '':<{width}}  {t:<5}  {samples:<7}  {words:<5}  "
                         f"{failed:<6}  {corrected:<9}  {erased}")
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing them")
    arguments = parser.parse_args()

    cases = build_cases()
    contents = {case.name: case_files(case) for case in cases}
    files = {pathlib.Path(name) / file: text
             for name, group in contents.items() for file, text in group.items()}
    files[pathlib.Path("README.rst")] = readme(cases, contents)

    if arguments.check:
        stale = [str(path) for path, text in files.items()
                 if not (CASES / path).is_file() or (CASES / path).read_text() != text]
        for path in stale:
            print(f"differs: tests/cases/{path}")
        print(f"{len(files) - len(stale)} of {len(files)} case files match the model")
        return 1 if stale else 0

    for path, text in files.items():
        (CASES / path).parent.mkdir(parents=True, exist_ok=True)
        (CASES / path).write_text(text)
    print(f"wrote {len(files)} files to {CASES}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
