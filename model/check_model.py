#!/usr/bin/env python3
import argparse
import os
import sys

# one thread, since numpy's blas pool would otherwise start one per core
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import gen_cases
from prml_model import (ARBITER_THRESHOLD_RESET, BACKWARD_PAIRS, BUFFER_WORDS, CEILING_RESET,
                        CODEWORD_BITS, CODEWORDS_PER_GROUP, DEFAULT_TARGET, DEFAULT_THRESHOLD,
                        FORWARD_PAIRS, GROUP_BITS, RECURSIONS, WINDOW_BITS, _decide, _select, _step,
                        above, branch_metrics, channel, codeword_bits, decode_groups, decode_record,
                        detect, encode, grant, levels_for, padded_length, transitions)

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def padded(samples):
    return list(samples) + [0] * (padded_length(len(samples)) - len(samples))


def signed6(value):
    return value - 64 if value & 0x20 else value


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


# levels and the review's cases

def check_levels():
    levels = levels_for(DEFAULT_TARGET)
    low = sum((levels[i] & 0x3F) << (8 * i) for i in range(4))
    high = sum((levels[i + 4] & 0x3F) << (8 * i) for i in range(4))
    passed = levels == [-24, -12, 0, 12, -12, 0, 12, 24] and (low, high) == (0x0C003428, 0x180C0034)
    report("levels", passed, f"target {DEFAULT_TARGET} gives {levels}, registers {low:08x} {high:08x}")


def check_review_cases(rule):
    levels = levels_for(DEFAULT_TARGET)
    gamma = branch_metrics(-32, levels)
    forward = (0, 0, 0, 0)
    backward = (0, 0, 0, 0)
    for _ in range(2):
        forward = _step(forward, gamma, FORWARD_PAIRS, None)
        backward = _step(backward, gamma, BACKWARD_PAIRS, None)
    spread = tuple(m - forward[0] for m in forward)
    candidates = (forward[0] + gamma[0], forward[1] + gamma[1])
    kept = (_select(*candidates, None), _select(*candidates, 512), _select(*candidates, 256))
    passed = (spread == (0, 94, 47, 94) and candidates[1] - candidates[0] == 141
              and kept == (candidates[0], candidates[0] % 512, candidates[1] % 256))
    report("aliasing step", passed,
           f"forward metrics after two samples at -32 {spread}, candidates into state 0 "
           f"{candidates}, kept exact/9-bit/8-bit {kept}")

    candidates = (gamma[0] + backward[0], gamma[4] + backward[2])
    passed = candidates[1] - candidates[0] == 141 and _select(*candidates, 256) == candidates[1] % 256
    report("aliasing step", passed, f"acquisition candidates into state 0 at the third sample {candidates}")

    sums = (118, 96, 166, 155, 91, 0, 166, 98)
    chosen = _decide((0, 0, 0, 0), sums, (0, 0, 0, 0), rule)
    maximum = _decide((0, 0, 0, 0), sums, (0, 0, 0, 0), "maximum")
    report("reliability rule", chosen == (1, 63) and maximum[1] == 0,
           f"sums {sums} give decision and reliability {chosen}, the maximum rule {maximum}")


# detector error rate

def check_error_rate(rule):
    levels = levels_for(DEFAULT_TARGET)
    generator = np.random.default_rng([7, 0])
    words = [int(word) for word in generator.integers(0, 1 << 16, 4 * 160)]
    bits = encode(words)

    errors = []
    for index, sigma in enumerate((5.0, 4.0, 3.0)):
        samples = channel(bits, DEFAULT_TARGET, sigma, [7, index + 1])
        results = detect(padded(samples), levels, rule=rule)
        errors.append(sum(result[0] != bit for result, bit in zip(results, bits)))
    falling = errors[0] > errors[1] > errors[2]
    report("error rate", falling and errors[2] < len(bits) // 100,
           f"{errors} errors in {len(bits)} bits at sigma 5.0, 4.0, 3.0")

    samples = channel(bits, DEFAULT_TARGET, 4.0, [7, 2])
    results = detect(padded(samples), levels, rule="maximum")
    maximum = sum(result[0] != bit for result, bit in zip(results, bits))
    report("maximum rule", maximum > 10 * errors[1] and maximum > len(bits) // 10,
           f"{maximum} errors in {len(bits)} bits at sigma 4.0 against {errors[1]} with the model's rule")


# write side

def check_write_side(cases, rule):
    groups = 0
    bad = []
    for case in cases:
        for t, record in enumerate(case.records):
            bits = encode(record.user_words)
            if bits != record.bits or len(bits) % GROUP_BITS:
                bad.append(f"{case.name} track {t} encoding")
                continue
            for start in range(0, len(bits), GROUP_BITS):
                groups += 1
                if sum(bits[start:start + GROUP_BITS]) & 1:
                    bad.append(f"{case.name} track {t} group {start // GROUP_BITS} parity")
            for index, user in enumerate(record.user_words):
                if index % CODEWORDS_PER_GROUP == CODEWORDS_PER_GROUP - 1:
                    continue
                chosen = bits[CODEWORD_BITS * index:CODEWORD_BITS * (index + 1)]
                other = codeword_bits(user, 1 - chosen[0])
                if (transitions(chosen), chosen[0]) > (transitions(other), other[0]):
                    bad.append(f"{case.name} track {t} codeword {index} flag")
            clean = decode_groups([(bit, 63) for bit in bits], len(bits), case.threshold)
            if clean != ([(0, user) for user in record.user_words], 0, 0):
                bad.append(f"{case.name} track {t} clean decoding")
    report("write side", not bad, f"{groups} groups of {len(cases)} cases, even parity and flag rule"
           + (", " + ", ".join(bad[:5]) if bad else ""))

    users = [0x1234, 0xFFFF, 0x0000, 0x5555]
    weak = 40
    results = [(bit ^ (n == weak), 3 if n == weak else 63) for n, bit in enumerate(encode(users))]
    words, failed, corrected = decode_groups(results, GROUP_BITS, DEFAULT_THRESHOLD)
    passed = (words == [(0, users[0]), (0, users[1]), (2, users[2]), (0, users[3])]
              and (failed, corrected) == (1, 1))
    report("decoder flip", passed,
           f"one wrong bit of reliability 3 at group position {weak} gives "
           f"{[f'{e}:{w:04x}' for e, w in words]}, failed {failed}, corrected {corrected}")


# committed case files

def check_case_files(cases, rule, ceiling_compare):
    for case in cases:
        folder = gen_cases.CASES / case.name
        problems = []
        try:
            config = read_hex(folder / "config.hex")
            summary = read_hex(folder / "summary.hex")
            levels = [signed6(value) for value in config[:8]]
            threshold = config[8]
            if len(config) != 9 or levels != case.levels or threshold != case.threshold:
                problems.append("config")
            if len(summary) != 4 * gen_cases.TRACKS:
                problems.append("summary length")
            ceiling = None
            if (folder / "eco.hex").exists():
                eco = read_hex(folder / "eco.hex")
                if len(eco) != 2 or eco != [case.ceiling, case.arbiter_threshold]:
                    problems.append("eco")
                ceiling = eco[0]
            elif case.ceiling is not None or case.arbiter_threshold is not None:
                problems.append("no eco.hex")
            for t, record in enumerate(case.records):
                samples = [signed6(value) for value in read_hex(folder / f"track{t}.samples.hex")]
                expect = read_hex(folder / f"track{t}.expect.hex")
                words, failed, corrected = decode_record(samples, levels, threshold, rule=rule,
                                                         ceiling=ceiling, ceiling_compare=ceiling_compare)
                if samples != record.samples:
                    problems.append(f"track {t} samples")
                if [(value >> 16, value & 0xFFFF) for value in expect] != words:
                    problems.append(f"track {t} words")
                if summary[4 * t:4 * t + 4] != [len(samples), len(words), failed, corrected]:
                    problems.append(f"track {t} summary")
                modulo = decode_record(samples, levels, threshold, widths={}, rule=rule, ceiling=ceiling,
                                       ceiling_compare=ceiling_compare)
                if modulo != (words, failed, corrected):
                    problems.append(f"track {t} 9-bit modulo recursions")
                if ceiling is None:
                    reset = decode_record(samples, levels, threshold, rule=rule, ceiling=CEILING_RESET,
                                          ceiling_compare=ceiling_compare)
                    if reset != (words, failed, corrected):
                        problems.append(f"track {t} differs with FLIP_CEILING at {CEILING_RESET}")
            if (folder / "link.hex").exists() or case.order is not None:
                link = read_hex(folder / "link.hex")
                if link[:2] != [gen_cases.ARBITER_STALL, len(link) - 2] or link[2:] != case.order:
                    problems.append("link")
        except (OSError, ValueError, IndexError) as error:
            problems.append(str(error))
        report(f"case {case.name}", not problems,
               "files match the model, exact and 9-bit modulo" if not problems else ", ".join(problems))


# aliasing of an 8-bit compare

def check_aliasing(cases, rule):
    case = next(case for case in cases if case.name == "dr1")
    levels = case.levels
    for t, ((recursion, position), record) in enumerate(zip(gen_cases.ALIASING_SEQUENCES, case.records)):
        events = []
        exact = decode_record(record.samples, levels, case.threshold, rule=rule, events=events)
        found = {}
        for name, bit, distance in events:
            count, first, largest = found.get(name, (0, bit, 0))
            found[name] = (count + 1, min(first, bit), max(largest, distance))
        changed = {}
        for name in RECURSIONS:
            narrow = decode_record(record.samples, levels, case.threshold, widths={name: 8}, rule=rule)
            changed[name] = sum(a != b for a, b in zip(narrow[0], exact[0]))

        background = channel(record.bits[:len(record.samples)], gen_cases.DROPOUT_TARGET,
                             gen_cases.DROPOUT_SIGMA, [record.seed, 1])
        quiet = []
        decode_record(background, levels, case.threshold, rule=rule, events=quiet)

        steps = ", ".join(f"{name} {count} from bit {first}, up to {largest} apart"
                          for name, (count, first, largest) in found.items())
        words = ", ".join(f"{name} {count}" for name, count in changed.items())
        print(f"     dr1 track {t}: samples at -32 at bits {position} to {position + 2}")
        print(f"       steps with candidates 128 or more apart: {steps or 'none'}")
        print(f"       words changed by an 8-bit compare in: {words}")
        report(f"dr1 track {t}", set(found) == {recursion} and changed[recursion] > 0 and not quiet,
               f"aliases in the {recursion} recursion only, {changed[recursion]} words differ, "
               f"{len(quiet)} such steps without the sequence")


# record drain

def check_drain(cases, rule):
    levels = levels_for(DEFAULT_TARGET)
    records = [(case.threshold, case.levels, record.samples)
               for case in cases if case.name in ("drain", "short", "dr1") for record in case.records]
    generator = np.random.default_rng([9, 0])
    words = [int(word) for word in generator.integers(0, 1 << 16, 16)]
    bits = encode(words)
    for length in (1, 16, 17, 18, 63, 64, 67, 68, 69, 127, 128, 135, 136, 200, 255, 256, 271):
        records.append((DEFAULT_THRESHOLD, levels, channel(bits[:length], DEFAULT_TARGET, 4.5, [9, length])))

    problems = []
    for threshold, record_levels, samples in records:
        received = len(samples)
        groups = -(-received // GROUP_BITS)
        length = padded_length(received)
        windows = length // WINDOW_BITS - 1
        if not (windows - 1) * WINDOW_BITS < GROUP_BITS * groups <= windows * WINDOW_BITS:
            problems.append(f"{received} samples padded to {length}")

        results = detect(padded(samples), record_levels, rule=rule)
        longer = detect(padded(samples) + [0] * 2 * WINDOW_BITS, record_levels, rule=rule)
        delivered = decode_groups(results, received, threshold)
        if delivered != decode_record(samples, record_levels, threshold, rule=rule):
            problems.append(f"{received} samples decode")
        if decode_groups(longer, received, threshold) != delivered:
            problems.append(f"{received} samples change with more padding")

        words, failed, corrected = delivered
        if len(words) != -(-received // CODEWORD_BITS):
            problems.append(f"{received} samples give {len(words)} words")
        odd = sum(sum(d for d, _ in results[start:start + GROUP_BITS]) & 1
                  for start in range(0, GROUP_BITS * (received // GROUP_BITS), GROUP_BITS))
        if failed != odd or corrected != odd:
            problems.append(f"{received} samples count {failed} failed against {odd} odd groups")

        tail = received % GROUP_BITS
        if tail:
            start = GROUP_BITS * (received // GROUP_BITS)
            count = -(-tail // CODEWORD_BITS)
            partial = words[len(words) - count:]
            raw = []
            for first in range(start, start + CODEWORD_BITS * len(partial), CODEWORD_BITS):
                decisions = [d for d, _ in results[first:first + CODEWORD_BITS]]
                data = int("".join(str(d) for d in decisions[1:]), 2)
                raw.append((3, data ^ (0xAAAA if decisions[0] else 0)))
            if partial != raw:
                problems.append(f"{received} samples partial group")
    report("drain", not problems, f"{len(records)} records, word counts, padding, partial groups and counts"
           + (", " + ", ".join(problems[:5]) if problems else ""))


# flip ceiling

def check_ceiling(cases, ceiling_compare):
    users = [0x1234, 0xFFFF, 0x0000, 0x5555]
    weak = 40
    weakest = 8
    bits = encode(users)
    results = [(bit ^ (n == weak), weakest if n == weak else 63) for n, bit in enumerate(bits)]
    wrong = users[2] ^ (1 << (16 - (weak - 2 * CODEWORD_BITS)))
    corrected = ([(0, users[0]), (0, users[1]), (0, users[2]), (0, users[3])], 1, 1)
    stayed = ([(3, users[0]), (3, users[1]), (3, wrong), (3, users[3])], 1, 0)
    expected = {None: corrected, weakest - 1: stayed, weakest: corrected, weakest + 1: corrected,
                CEILING_RESET: corrected, 0: stayed}
    outcome = {ceiling: decode_groups(results, GROUP_BITS, 4, ceiling, ceiling_compare) for ceiling in expected}
    report("flip ceiling", outcome == expected,
           f"one wrong bit of reliability {weakest} with ceilings "
           + ", ".join(f"{ceiling}: failed {words[1]} corrected {words[2]} erasures "
                       f"{''.join(str(e) for e, _ in words[0])}" for ceiling, words in outcome.items()))

    # a partial last group and an even group ignore the ceiling
    partial = decode_groups(results, GROUP_BITS - 10, 4, 0, ceiling_compare)
    even = [(bit, 20) for bit in bits]
    passed = (partial == decode_groups(results, GROUP_BITS - 10, 4)
              and decode_groups(even, GROUP_BITS, 4, 0, ceiling_compare) == ([(0, u) for u in users], 0, 0))
    report("flip ceiling scope", passed, "a partial last group and a group of even parity are kept as in the base")

    # the committed records cover the ceiling's neighbours on every track
    case = next(case for case in cases if case.ceiling == gen_cases.CEILING)
    problems = []
    for t, record in enumerate(case.records):
        received = len(record.samples)
        found = gen_cases.weakest_of_failed(record, case.levels, received)
        if not {gen_cases.CEILING - 1, gen_cases.CEILING, gen_cases.CEILING + 1} <= set(found):
            problems.append(f"track {t} weakest {sorted(found)}")
        words, failed, corrected = decode_record(record.samples, case.levels, case.threshold,
                                                 ceiling=gen_cases.CEILING, ceiling_compare=ceiling_compare)
        base = decode_record(record.samples, case.levels, case.threshold)
        if (failed, corrected) != (len(found), sum(r <= gen_cases.CEILING for r in found)):
            problems.append(f"track {t} counts {failed} {corrected}")
        if failed != base[1] or words == base[0]:
            problems.append(f"track {t} against the base")
    report(f"case {case.name} groups", not problems,
           f"failed groups at reliabilities {gen_cases.CEILING - 1}, {gen_cases.CEILING} and "
           f"{gen_cases.CEILING + 1} on every track, counts follow the rule"
           + (", " + ", ".join(problems) if problems else ""))


# arbiter threshold

def check_arbiter(cases, arbiter_compare):
    rules = [
        (above(0, 0, arbiter_compare), False),
        (above(1, 0, arbiter_compare), True),
        (above(17, 17, arbiter_compare), False),
        (above(18, 17, arbiter_compare), True),
        (above(18, 18, arbiter_compare), False),
        (above(BUFFER_WORDS, 251, arbiter_compare), True),
        (above(BUFFER_WORDS, 252, arbiter_compare), False),
        (any(above(w, ARBITER_THRESHOLD_RESET, arbiter_compare) for w in range(BUFFER_WORDS + 1)), False),
        (any(above(w, None, arbiter_compare) for w in range(BUFFER_WORDS + 1)), False),
    ]
    report("arbiter threshold", all(got == want for got, want in rules),
           "buffer words against threshold: " + ", ".join("ok" if got == want else "wrong" for got, want in rules))

    none = [False] * 4
    grants = [
        (grant([1, 1, 1, 1], none, 3), 0),
        (grant([1, 1, 1, 1], none, 1), 2),
        (grant([1, 0, 0, 1], none, 0), 3),
        (grant([1, 1, 0, 1], [0, 0, 0, 1], 3), 3),
        (grant([1, 1, 0, 1], [1, 0, 0, 1], 0), 3),
        (grant([1, 1, 0, 1], [1, 0, 0, 1], 3), 0),
        (grant([0, 1, 0, 1], [1, 0, 1, 0], 3), 1),
        (grant([0, 0, 0, 0], [1, 1, 1, 1], 3), None),
    ]
    report("arbiter grant", all(got == want for got, want in grants),
           "grants " + ", ".join(str(got) for got, _ in grants))

    # the stall scenario: threshold 0 serves the tracks with slots, 255 is the base order
    problems = []
    orders = {}
    for case in cases:
        if case.order is None:
            continue
        order = gen_cases.arbiter_order(case.arbiter_threshold, compare=arbiter_compare)
        orders[case.arbiter_threshold] = order
        if order != case.order:
            problems.append(f"{case.name} order {order}")
        if gen_cases.arbiter_order(case.arbiter_threshold, last=2, compare=arbiter_compare) != order:
            problems.append(f"{case.name} with track 2 last")
        if len(order) < 14:
            problems.append(f"{case.name} fixes only {len(order)} words")
    base = gen_cases.arbiter_order(None)
    if orders.get(ARBITER_THRESHOLD_RESET) != base:
        problems.append("threshold 255 differs from the base order")
    fast = set(gen_cases.ARBITER_FAST)
    if not all(t in fast for t in orders.get(0, [None])):
        problems.append("a track without buffer words served at threshold 0")
    report("arbiter stall", not problems,
           "orders at 0 and 255 over every timing, 255 the base, 0 only tracks "
           + " and ".join(map(str, sorted(fast))) + (", " + ", ".join(problems) if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--swap-decision", action="store_true",
                        help="run the checks on a model whose decision sense is inverted, which must fail")
    parser.add_argument("--break-ceiling", action="store_true",
                        help="run the checks on a model that keeps a group failed when its weakest "
                             "reliability equals the ceiling, which must fail")
    parser.add_argument("--break-threshold", action="store_true",
                        help="run the checks on a model whose tracks are above when their occupancy "
                             "equals the arbiter threshold, which must fail")
    arguments = parser.parse_args()
    rule = "swapped" if arguments.swap_decision else "minimum"
    ceiling_compare = "at_or_above" if arguments.break_ceiling else "above"
    arbiter_compare = "at_or_above" if arguments.break_threshold else "above"

    cases = gen_cases.build_cases()
    check_levels()
    check_review_cases(rule)
    check_error_rate(rule)
    check_write_side(cases, rule)
    check_case_files(cases, rule, ceiling_compare)
    check_aliasing(cases, rule)
    check_drain(cases, rule)
    check_ceiling(cases, ceiling_compare)
    check_arbiter(cases, arbiter_compare)

    if failures:
        print(f"MODEL FAIL: {len(failures)} checks failed")
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
