# Reference model self-checks

import argparse
import math
import multiprocessing
import os
import statistics
import subprocess
import sys

import numpy

import mwf_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

# Bounds that the checks hold the model to
RSQRT_RELATIVE = 2.0 ** -20
RSQRT_SAMPLE_STRIDE = 97
WEIGHT_TOLERANCE = 0.01
GAIN_TOLERANCE = 0.003
EIGENVECTOR_TOLERANCE = 2.0 ** -9
SOLVER_BINS = 300
EIGENVALUE_LIMIT = 8.0
SNR_RANGE_DB = (-10.0, 6.0)
CASE_SATURATION = 0.05
CASE_ANGLE = 0.05
CASE_CONVERGED = 0.9

results = {"passed": 0, "failed": 0}


def errors_text(errors):
    return "weight %.3g, gain %.3g, eigenvector %.3g" % tuple(errors)


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print("PASS %s" % name)
    else:
        results["failed"] += 1
        print("FAIL %s %s" % (name, detail))


# Rounding, saturation and the primitives

def test_primitives():
    check("rnd rounds half up",
          [model.rnd(x, 1) for x in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
          and model.rnd(-2, 2) == 0 and model.rnd(2, 2) == 1 and model.rnd(-6, 2) == -1
          and model.rnd(5, 0) == 5)
    check("sat clamps at both edges",
          model.sat(1 << 23, 24) == (1 << 23) - 1 and model.sat(-(1 << 23) - 1, 24) == -(1 << 23)
          and model.sat(-(1 << 23), 24) == -(1 << 23) and model.sat(1 << 47, 48) == (1 << 47) - 1)

    check("DOT saturates after each product", _dot_saturation())
    check("DOT conjugates and negates",
          model.dot((3, -4), 2, [((5, 7), (11, 13), 1, 1)], 0)
          == (12 - (5 * 11 + 7 * 13), -16 - (-(5 * 13) + 7 * 11))
          and model.dot((0, 0), 0, [((5, 7), (11, 13), 0, 0)], 0)
          == (5 * 11 - 7 * 13, 5 * 13 + 7 * 11))
    check("DOT rounds its result half up",
          model.dot((0, 0), 0, [((3, 0), (1, 0), 0, 0)], 1) == (2, 0)
          and model.dot((0, 0), 0, [((-3, 0), (1, 0), 0, 0)], 1) == (-1, 0))
    check("SCALE rounds and saturates",
          model.scale((3, -3), 1, 1) == (2, -1) and model.scale((1 << 22, 5), 1 << 22, 20)
          == ((1 << 23) - 1, 20) and model.scale((7, -7), 3, 0) == (21, -21))


def _dot_saturation():
    # Each case clips one product add at the 48-bit edge, and a later add shows the clip
    low = -(1 << 23)
    high = (1 << 23) - 1
    real_edge = ((low, low), (low, low), 1, 0)
    imag_edge = ((low, low), (low, low), 0, 0)
    cases = [
        ([real_edge, ((low, 0), (high, 0), 0, 0)], 0, 1 << 22),
        ([real_edge, ((low, low), (low, -high), 0, 0)], 0, 1 << 22),
        ([imag_edge, ((low, 0), (0, high), 0, 0)], 1, 1 << 22),
        ([imag_edge, ((low, low), (high, low), 0, 0)], 1, 1 << 22),
    ]
    ok = all(model.dot((0, 0), 0, terms, 24)[part] == expected for terms, part, expected in cases)
    negative = [((low, low), (low, low), 1, 1), ((low, 0), (-high, 0), 0, 0)]
    return ok and model.dot((low, 0), 16, negative, 24)[0] == -(1 << 22)


# Covariance update

def test_update():
    edges = [
        ((0, 1, 1), 1), ((0, -1, 1), 0), ((0, 2, 2), 1), ((0, -2, 2), 0), ((0, 6, 2), 2),
        ((0, -6, 2), -1), ((10, 0, 0), 0), ((5, 5, 3), 5), ((100, 0, 4), 94),
    ]
    check("update rounds D half up",
          all(model.update_component(*args) == expected for args, expected in edges),
          str([(args, model.update_component(*args)) for args, _ in edges]))

    top = (1 << 31) - 1
    corner = [(-32768, -32768)] * 4
    power = model.outer(corner[0], corner[1])
    check("update saturates the positive edge",
          power == (1 << 31, 0) and model.update_entry((0, 0), power, 0) == (top, 0)
          and model.update_entry((top, 0), power, 1) == (top, 0)
          and model.update_entry((top - 1, 0), power, 1) == (top, 0))
    check("update saturates the negative edge",
          model.update_component(-(1 << 31), -(1 << 33), 0) == -(1 << 31)
          and model.update_component(-(1 << 31) + 1, -(1 << 32), 1) == -(1 << 31))
    extreme = model.outer((-32768, -32768), (-32768, 32767))
    check("largest imaginary outer product stays inside 32 bits",
          abs(extreme[1]) < (1 << 31) and model.update_entry((0, 0), extreme, 0) == extreme)

    # Run one voiced and one unvoiced frame on two bins
    engine = model.Engine()
    engine.write_config(0, 0x42, 0x10, 0x100)
    samples = [(1000, -2000), (-3000, 500), (700, 700), (-32768, 32767)]
    beats = [[(0, 0)] * 4 for _ in range(model.BINS)]
    beats[5] = samples
    engine.frame(1, beats)
    engine.frame(0, beats)
    placement = (((0, 1), (0, 0)), ((0, 2), (2, 2)), ((0, 3), (3, 3)), ((1, 1), (1, 2)),
                 ((1, 3), (2, 3)))
    ok = True
    for slot, entries in enumerate(placement):
        for lane, (i, j) in enumerate(entries):
            product = complex(*samples[i]) * complex(*samples[j]).conjugate()
            p = (int(product.real), int(product.imag))
            expect_yy = (model.rnd(p[0], 2), model.rnd(p[1], 2))
            expect_nn = (model.rnd(p[0], 4), model.rnd(p[1], 4))
            address = model.slot_address(5, slot)
            ok &= model.unpack32(engine.banks["yy%d" % lane][address]) == expect_yy
            ok &= model.unpack32(engine.banks["nn%d" % lane][address]) == expect_nn
    untouched = all(engine.banks[name][address] == 0 for name in model.BANKS
                    for address in range(model.BANK_WORDS) if address >> 3 != 5)
    spare = all(engine.banks[name][model.slot_address(5, slot)] == 0
                for name in model.BANKS for slot in (5, 6, 7))
    check("update places entries by slot and selects the matrix by voice",
          ok and untouched and spare)


# Reciprocal square root

def _exact_seed(index):
    # Round 2^24 / sqrt(M) to nearest, with m = M / 64 as an exact fraction
    odd = index >> 5
    f = index & 31
    scaled = (65 + 2 * f) * (2 if odd else 1)
    n = math.isqrt((1 << 48) // scaled)
    while (2 * n + 1) ** 2 * scaled <= 1 << 50:
        n += 1
    while (2 * n - 1) ** 2 * scaled > 1 << 50:
        n -= 1
    return n


def test_seed_table():
    exact = [_exact_seed(index) for index in range(64)]
    check("seed table matches an exact integer rounding", list(model.SEED) == exact,
          str([(i, a, b) for i, (a, b) in enumerate(zip(model.SEED, exact)) if a != b]))
    output = subprocess.run([sys.executable, os.path.join(HERE, "mwf_model.py"), "--seed-table"],
                            capture_output=True, text=True, check=True).stdout.split("\n")
    rows = [line.split() for line in output if line.strip()]
    check("seed table printout lists 64 index and value pairs",
          len(rows) == 64 and all(int(row[0]) == i and int(row[1]) == model.SEED[i]
                                  and int(row[2], 16) == model.SEED[i]
                                  for i, row in enumerate(rows)))
    check("seed table end points",
          model.SEED[0] == 2080958 and model.SEED[32] == 1471459 and model.SEED[63] == 1052696,
          str((model.SEED[0], model.SEED[32], model.SEED[63])))


def test_rsqrt_points():
    # Worked by hand from the seed and both Newton steps
    points = {0: 8388607, 1: 4194302, 3: 2421582, 4: 2097151, (1 << 24) - 1: 1024}
    got = {x: model.rsqrt(x) for x in points}
    check("rsqrt hand-computed points", got == points, str(got))
    try:
        model.rsqrt(1 << 24)
        rejected = False
    except ValueError:
        rejected = True
    check("rsqrt rejects a 25-bit operand", rejected)


def rsqrt_worst(args):
    start, stop, step = args
    worst = 0.0
    worst_x = None
    for x in range(start, stop, step):
        exact = 4194304.0 / math.sqrt(x)
        excess = (abs(model.rsqrt(x) - exact) - 1.0) / exact
        if excess > worst:
            worst = excess
            worst_x = x
    return worst, worst_x


def test_rsqrt_range(exhaustive):
    # Allow one output LSB plus RSQRT_RELATIVE of the exact value
    if exhaustive:
        chunks = [(start, min(start + (1 << 20), 1 << 24), 1)
                  for start in range(1, 1 << 24, 1 << 20)]
        label = "all 2^24 - 1 nonzero operands"
    else:
        chunks = [(1, 1 << 16, 1), (1 << 16, 1 << 24, RSQRT_SAMPLE_STRIDE)]
        chunks += [(max(1, (1 << k) + d), max(2, (1 << k) + d + 1), 1)
                   for k in range(24) for d in (-1, 0, 1)]
        label = "operands below 2^16 and every %dth above" % RSQRT_SAMPLE_STRIDE
    print("  rsqrt sweep over %s" % label)
    with multiprocessing.Pool(2) as pool:
        worst = max(pool.map(rsqrt_worst, chunks), key=lambda item: item[0])
    print("  worst error beyond one LSB: %.3e relative at x = %s" % worst)
    check("rsqrt within one LSB plus 2^-20 relative", worst[0] <= RSQRT_RELATIVE, str(worst))


# Solver against floating point

def matrix_words(matrix):
    lanes = ([0] * model.SLOTS, [0] * model.SLOTS)
    for slot, entries in enumerate(model.SLOT_MAP):
        for lane, (i, j) in enumerate(entries):
            value = matrix[i, j]
            lanes[lane][slot] = model.pack32((model.sat(int(round(value.real)), 32),
                                              model.sat(int(round(value.imag)), 32)))
    return lanes


def words_matrix(lanes):
    matrix = numpy.zeros((4, 4), complex)
    for slot, entries in enumerate(model.SLOT_MAP):
        for lane, (i, j) in enumerate(entries):
            re, im = model.unpack32(lanes[lane][slot])
            matrix[i, j] = complex(re, im)
            matrix[j, i] = complex(re, -im)
    return matrix


def float_solver(cov, v_prev, loading, floor):
    rnn = words_matrix((cov["nn0"], cov["nn1"]))
    ryy = words_matrix((cov["yy0"], cov["yy1"]))
    total = int(sum(rnn[i, i].real for i in range(4)))
    e = max(0, total.bit_length() - 16) if total > 0 else 0
    a = rnn / 2.0 ** e + loading * numpy.eye(4)
    b = ryy / 2.0 ** e
    lower = numpy.linalg.cholesky(a)
    inverse = numpy.linalg.inv(lower)
    whitened = inverse @ b @ inverse.conj().T
    y = whitened @ v_prev
    if numpy.vdot(y, y).real * 2.0 ** 24 < floor:
        v = v_prev
    else:
        v = y / numpy.linalg.norm(y)
    lam = numpy.vdot(v, whitened @ v).real
    gain = max(0.0, 1.0 - 1.0 / lam) if lam > 0 else 0.0
    t = lower @ v
    u = numpy.linalg.solve(lower.conj().T, v)
    shape = numpy.concatenate([numpy.conj(t[0]) * u, numpy.conj(t[2]) * u])
    values, vectors = numpy.linalg.eigh(whitened)
    return {"weights": gain * shape, "shape": shape, "v": v, "gain": gain,
            "principal": values[-1], "second": values[-2], "principal_vector": vectors[:, -1]}


def random_bin(rng, snr_db=None):
    noise = rng.standard_normal((4, 64)) + 1j * rng.standard_normal((4, 64))
    rnn = noise @ noise.conj().T / 64
    rnn *= 2.0 ** rng.uniform(18, 28) / numpy.trace(rnn).real
    transfer = rng.standard_normal(4) + 1j * rng.standard_normal(4)
    if snr_db is None:
        snr_db = rng.uniform(*SNR_RANGE_DB)
    rss = 10.0 ** (snr_db / 10) * numpy.trace(rnn).real / 8 * numpy.outer(transfer, transfer.conj())
    return rnn, rnn + rss


def bin_cov(rnn, ryy):
    nn = matrix_words(rnn)
    yy = matrix_words(ryy)
    return {"nn0": nn[0], "nn1": nn[1], "yy0": yy[0], "yy1": yy[1]}


def stored_vector(vector):
    words = [model.pack24((int(round(c.real * 2 ** 22)), int(round(c.imag * 2 ** 22))))
             for c in vector]
    return words, numpy.array([complex(*model.unpack24(w)) for w in words]) / 2 ** 22


def compare_bin(cov, eig_words, eig_valid, v_prev, loading, floor=0x100):
    """Return the weight, gain and eigenvector errors and the float results."""
    trace = {}
    words, eig_out, written, _ = model.solve_bin(cov, eig_words, eig_valid, loading, floor, trace)
    weights = numpy.array([complex(*model.unpack24(w)) for w in words]) / 2 ** 20
    vn = numpy.array([complex(*model.unpack24(w)) for w in eig_out]) / 2 ** 22
    expect = float_solver(cov, v_prev, loading, floor)
    weight_error = numpy.max(numpy.abs(weights - expect["weights"])) / numpy.max(
        numpy.abs(expect["shape"]))
    eig_error = numpy.max(numpy.abs(vn - expect["v"])) if written else float("inf")
    return weight_error, abs(trace["g"] / 2 ** 22 - expect["gain"]), eig_error, expect


def test_solver_float():
    # Weight errors are taken relative to the largest weight at unit gain
    rng = numpy.random.default_rng(7)
    worst = [0.0, 0.0, 0.0]
    count = 0
    drawn = 0
    while count < SOLVER_BINS:
        rnn, ryy = random_bin(rng)
        drawn += 1
        cov = bin_cov(rnn, ryy)
        loading = int(rng.choice([0x10, 0x40, 0x100]))
        reference = float_solver(cov, numpy.eye(4)[0].astype(complex), loading, 0)
        if reference["principal"] >= EIGENVALUE_LIMIT:
            continue

        # Start every third bin from the unit vector, the rest from a nearby stored vector
        eig_valid = count % 3 != 0
        if eig_valid:
            start = reference["v"] + 0.05 * (rng.standard_normal(4) + 1j * rng.standard_normal(4))
            eig_words, v_prev = stored_vector(start / numpy.linalg.norm(start))
        else:
            eig_words, v_prev = [0] * 4, numpy.eye(4)[0].astype(complex)
        errors = compare_bin(cov, eig_words, eig_valid, v_prev, loading)[:3]
        worst = [max(old, new) for old, new in zip(worst, errors)]
        count += 1
    print("  %d of %d drawn bins with whitened eigenvalue below %.0f: worst weight error %.2e, "
          "gain %.2e, eigenvector %.2e" % (count, drawn, EIGENVALUE_LIMIT, *worst))
    check("solver weights match floating point", worst[0] <= WEIGHT_TOLERANCE,
          errors_text(worst))
    check("solver gain matches floating point", worst[1] <= GAIN_TOLERANCE, errors_text(worst))
    check("solver eigenvector matches floating point", worst[2] <= EIGENVECTOR_TOLERANCE,
          errors_text(worst))


def test_solver_headroom():
    # Report the error above the checked eigenvalue range without judging it
    rng = numpy.random.default_rng(11)
    buckets = {}
    for n in range(400):
        rnn, ryy = random_bin(rng, rng.uniform(0.0, 30.0))
        cov = bin_cov(rnn, ryy)
        reference = float_solver(cov, numpy.eye(4)[0].astype(complex), 0x10, 0)
        eig_words, v_prev = stored_vector(reference["v"])
        error = compare_bin(cov, eig_words, True, v_prev, 0x10)[0]
        octave = min(12, int(math.log2(max(reference["principal"], 1.0))))
        buckets.setdefault(octave, []).append(error)
    for octave in sorted(buckets):
        errors = sorted(buckets[octave])
        print("  info: whitened eigenvalue %5d to %5d, %3d bins, median weight error %.2e, "
              "worst %.2e" % (2 ** octave, 2 ** (octave + 1), len(errors),
                              errors[len(errors) // 2], errors[-1]))


# Engine case against floating point

def beat_samples(word):
    return [(model.signed(word >> (32 * mic), 16), model.signed(word >> (32 * mic + 16), 16))
            for mic in range(model.MICS)]


def replay_case(name):
    """Run a committed case through the engine model; return its solves and the weight file."""
    path = os.path.join(CASES, name)
    voices = model.read_hex(path + ".voice.hex")
    configs = model.read_hex(path + ".cfg.hex")
    beats = model.read_hex(path + ".beats.hex")
    weights = model.read_hex(path + ".weights.hex")
    if len(configs) not in (4, 4 * len(voices)) or len(beats) != 64 * len(voices):
        raise ValueError("%s: %d configuration lines and %d beats for %d frames"
                         % (name, len(configs), len(beats), len(voices)))
    engine = model.Engine()
    solves = []
    for frame, voice in enumerate(voices):
        start = 4 * frame if len(configs) > 4 else 0
        engine.write_config(*configs[start:start + 4])
        bins = []
        samples = [beat_samples(word) for word in beats[64 * frame:64 * frame + 64]]
        readout = engine.frame(voice, samples,
                               lambda *snapshot: bins.append(snapshot))
        if readout is not None:
            solves.append((frame, bins, readout, list(engine.kept_bins)))
    return solves, weights


def spread(values):
    return "min %.3g, median %.3g, max %.3g" % (min(values), statistics.median(values),
                                                max(values))


def test_case(name):
    # Compare every written bin with a float solve from the same stored eigenvector
    try:
        solves, weights = replay_case(name)
    except (OSError, ValueError) as error:
        check("%s case can be read and replayed" % name, False, str(error))
        return
    readouts = [word for _, _, readout, _ in solves for word in readout]
    differing = sum(1 for old, new in zip(weights, readouts) if old != new)
    check("%s weight file matches a replay of its beats" % name, readouts == weights,
          "%d words in the file, %d from the replay, %d differ"
          % (len(weights), len(readouts), differing))

    limits = (-(1 << 23), (1 << 23) - 1)
    worst = [0.0, 0.0, 0.0]
    principal = []
    components = 0
    saturated = 0
    last_angles = []
    for frame, bins, readout, kept in solves:
        angles = []
        ratios = []
        for bin_index, cov, eig_words, eig_valid, loading, floor in bins:
            if bin_index in kept:
                continue
            words = [readout[model.weight_address(ear, bin_index, mic)]
                     for ear in range(2) for mic in range(model.MICS)]
            components += 16
            saturated += sum(1 for word in words for part in model.unpack24(word)
                             if part in limits)
            if eig_valid:
                v_prev = numpy.array([complex(*model.unpack24(w)) for w in eig_words]) / 2 ** 22
            else:
                v_prev = numpy.eye(4)[0].astype(complex)
            *errors, expect = compare_bin(cov, eig_words, eig_valid, v_prev, loading, floor)
            worst = [max(old, new) for old, new in zip(worst, errors)]
            principal.append(expect["principal"])

            # Measure the angle between the stored eigenvector and the principal one
            eig_out = model.solve_bin(cov, eig_words, eig_valid, loading, floor)[1]
            vn = numpy.array([complex(*model.unpack24(w)) for w in eig_out]) / 2 ** 22
            overlap = abs(numpy.vdot(expect["principal_vector"], vn)) / numpy.linalg.norm(vn)
            angles.append(math.sqrt(max(0.0, 1.0 - overlap * overlap)))
            ratios.append((angles[-1], bin_index, expect["second"] / expect["principal"]))
        if angles:
            print("  frame %2d: %2d bins, whitened eigenvalue %s, sine of the eigenvector angle "
                  "%s" % (frame, len(angles), spread(principal[-len(angles):]), spread(angles)))
            last_angles = angles
            last_worst = sorted(ratios, reverse=True)[:3]
    if not components:
        check("%s case writes weights" % name, False)
        return
    converged = sum(1 for angle in last_angles if angle < CASE_ANGLE)
    print("  last solve, farthest bins: %s" % ", ".join(
        "%d (sine %.3g, second to first eigenvalue %.2f)" % (bin_index, angle, ratio)
        for angle, bin_index, ratio in last_worst))
    print("  %d written bins, whitened eigenvalue %s; worst weight error %.2e, gain %.2e, "
          "eigenvector %.2e" % (len(principal), spread(principal), *worst))
    print("  %d of %d weight components saturated (%.2f%%), %d of %d bins of the last solve within "
          "a sine of %.2f of the principal eigenvector"
          % (saturated, components, 100.0 * saturated / components, converged, len(last_angles),
             CASE_ANGLE))
    check("%s weights match floating point" % name, worst[0] <= WEIGHT_TOLERANCE,
          errors_text(worst))
    check("%s gain matches floating point" % name, worst[1] <= GAIN_TOLERANCE,
          errors_text(worst))
    check("%s eigenvector matches floating point" % name, worst[2] <= EIGENVECTOR_TOLERANCE,
          errors_text(worst))
    check("%s weights saturate in fewer than 5%% of components" % name,
          saturated < CASE_SATURATION * components, "%d of %d" % (saturated, components))
    check("%s eigenvector has converged in 90%% of the bins of the last solve" % name,
          converged >= CASE_CONVERGED * len(last_angles),
          "%d of %d" % (converged, len(last_angles)))


# Eigenvector floor

def test_floor():
    rng = numpy.random.default_rng(3)
    zero = [0] * model.SLOTS
    never = True
    for n in range(40):
        rnn, _ = random_bin(rng)
        nn = matrix_words(rnn) if n % 4 else (zero, zero)
        cov = {"nn0": nn[0], "nn1": nn[1], "yy0": zero, "yy1": zero}
        eig_words = [model.pack24((int(rng.integers(-1 << 23, 1 << 23)),
                                   int(rng.integers(-1 << 23, 1 << 23)))) for _ in range(4)]
        for eig_valid in (False, True):
            for floor in (1, 0x100, 0xFFFFFF):
                words, eig_out, written, _ = model.solve_bin(cov, eig_words, eig_valid, 0x10,
                                                             floor)
                expected_eig = eig_words if eig_valid else [model.pack24((1 << 22, 0)), 0, 0, 0]
                never &= not written and eig_out == expected_eig and not any(words)
    check("zero Ryy never writes an eigenvector and gives zero weights", never)

    # Place the floor at the squared norm and one above it
    rnn, ryy = random_bin(rng)
    n2acc = 0
    for shift in range(32):
        cov = bin_cov(rnn, ryy / 2 ** shift)
        trace = {}
        model.solve_bin(cov, [0] * 4, False, 0x10, 1, trace)
        n2acc = trace["n2acc"]
        if n2acc < (1 << 24):
            break
    at = model.solve_bin(cov, [0] * 4, False, 0x10, n2acc)[2]
    above = model.solve_bin(cov, [0] * 4, False, 0x10, n2acc + 1)[2]
    check("floor boundary: FLOOR equal to n2acc writes, one above does not",
          0 < n2acc < (1 << 24) and at and not above, "n2acc %d" % n2acc)


# Weight write rule

def place_bin(engine, bin_index, cov):
    for name in model.BANKS:
        for slot in range(model.SLOTS):
            engine.banks[name][model.slot_address(bin_index, slot)] = cov[name][slot]


def bin_words(engine, bin_index):
    return [engine.read_weight(model.weight_address(ear, bin_index, mic))
            for ear in range(2) for mic in range(model.MICS)]


def solve_traced(engine, bin_index, floor):
    trace = {}
    model.solve_bin(engine.bin_cov(bin_index), engine.bin_eig(bin_index),
                    engine.eig_valid[bin_index], 0x10, floor, trace)
    return engine.solve(bin_index, 0x10, floor), trace


def test_weight_rule():
    rng = numpy.random.default_rng(5)
    zero = [0] * model.SLOTS
    defaults = [model.default_weight(ear, mic) for ear in range(2) for mic in range(model.MICS)]
    engine = model.Engine()
    rnn, ryy = random_bin(rng)
    full = bin_cov(rnn, ryy)
    negative = dict(full, nn1=[model.pack32((-(1 << 30), 0))] * 3 + zero[3:])

    # Solve bins that keep the default words
    cases = {3: bin_cov(0 * rnn, ryy), 4: bin_cov(0 * rnn, 0 * ryy), 5: bin_cov(rnn, 0 * ryy),
             6: negative}
    status = {}
    for bin_index, cov in cases.items():
        place_bin(engine, bin_index, cov)
        wrote, trace = solve_traced(engine, bin_index, 0x100)
        status[bin_index] = (wrote, trace["T"], trace["n2acc"] >= 0x100,
                             bin_words(engine, bin_index) == defaults)
    check("zero Rnn with the power step above FLOOR writes no weights and keeps the defaults",
          status[3] == (False, 0, True, True) and engine.eig_valid[3], str(status[3]))
    check("zero Rnn and Ryy write no weights", status[4] == (False, 0, False, True),
          str(status[4]))
    check("power step below FLOOR writes no weights and keeps the defaults",
          status[5][0] is False and status[5][1] > 0 and status[5][2:] == (False, True)
          and not engine.eig_valid[5], str(status[5]))
    check("negative Rnn trace writes no weights",
          status[6][0] is False and status[6][1] < 0 and status[6][2:] == (True, True),
          str(status[6]))

    # Solve a bin whose Rnn trace needs 34 bits
    top = numpy.eye(4) * ((1 << 31) - 1)
    place_bin(engine, 7, bin_cov(top, ryy * (2.0 ** 32 / numpy.trace(ryy).real)))
    wrote, trace = solve_traced(engine, 7, 0x100)
    check("Rnn trace of 2^33 - 4 writes the weights",
          wrote and trace["T"] == (1 << 33) - 4 and bin_words(engine, 7) != defaults, str(wrote))

    # Write two bins, then scale Ryy down until the power step fits the 24-bit floor
    for bin_index in (8, 9):
        place_bin(engine, bin_index, full)
        solve_traced(engine, bin_index, 0x100)
    first = bin_words(engine, 8)
    for shift in range(1, 40):
        for bin_index in (8, 9):
            place_bin(engine, bin_index, bin_cov(rnn, ryy / 2 ** shift))
        trace = {}
        new_words = model.solve_bin(engine.bin_cov(8), engine.bin_eig(8), True, 0x10, 1, trace)[0]
        if trace["n2acc"] < (1 << 24):
            break
    n2acc = trace["n2acc"]

    # Solve one bin one below the floor and the other exactly at it
    below = solve_traced(engine, 8, n2acc + 1)[0]
    at = solve_traced(engine, 9, n2acc)[0]
    check("power step one below FLOOR keeps the previous words",
          0 < n2acc < (1 << 24) and not below and bin_words(engine, 8) == first
          and first != defaults and first != new_words, "n2acc %d" % n2acc)
    check("power step exactly at FLOOR writes the weights",
          at and bin_words(engine, 9) == new_words != first, "n2acc %d" % n2acc)

    # Run an unvoiced first frame, which leaves Ryy zero
    engine = model.Engine()
    beats = [[tuple(int(part) for part in rng.integers(-999, 1000, 2)) for _ in range(model.MICS)]
             for _ in range(model.BINS)]
    readout = engine.frame(0, beats)
    check("unvoiced first frame keeps every default word",
          readout == [model.default_weight(address >> 8, address & 3) for address in range(512)]
          and engine.kept_bins == list(range(model.BINS)))


# Engine schedule and weight readout

def test_engine():
    engine = model.Engine()
    defaults = [engine.read_weight(address) for address in range(512)]
    expected = [model.pack24((1 << 20, 0)) if (address & 3) == 2 * (address >> 8) else 0
                for address in range(512)]
    check("default weights before the first solve", defaults == expected)

    engine.write_config(0xFFFFFFFF, 0x53, 0x10, 0x100)
    silent = [[(0, 0)] * 4 for _ in range(model.BINS)]
    solved = [engine.frame(0, silent) is not None for _ in range(9)]
    check("SOLVE_QUARTER solves frames 0, 4 and 8",
          solved == [True, False, False, False, True, False, False, False, True])
    engine.write_config(0, 0x53, 0x10, 0x100)
    check("CTRL 0 solves every frame", all(engine.frame(0, silent) is not None for _ in range(3)))
    check("configuration fields are masked",
          (engine.ctrl, engine.forget, engine.loading, engine.floor) == (0, 0x53, 0x10, 0x100)
          and (engine.write_config(0xFE, 0x1FF, 0x1234567, 0xF000001) or True)
          and (engine.ctrl, engine.forget, engine.loading, engine.floor)
          == (0, 0xFF, 0x234567, 0x1))



def main():
    global CASES
    parser = argparse.ArgumentParser(description="Reference model self-checks")
    parser.add_argument("--exhaustive", action="store_true",
                        help="sweep the reciprocal square root over every 24-bit operand")
    parser.add_argument("--case", default="settled",
                        help="engine case compared with floating point (default %(default)s)")
    parser.add_argument("--cases", default=CASES, help="folder of the engine cases")
    args = parser.parse_args()
    exhaustive = args.exhaustive
    CASES = args.cases
    print("primitives")
    test_primitives()
    print("covariance update")
    test_update()
    print("reciprocal square root")
    test_seed_table()
    test_rsqrt_points()
    test_rsqrt_range(exhaustive)
    print("solver against floating point")
    test_solver_float()
    test_solver_headroom()
    print("%s case against floating point" % args.case)
    test_case(args.case)
    print("eigenvector floor")
    test_floor()
    print("weight write rule")
    test_weight_rule()
    print("engine")
    test_engine()
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
