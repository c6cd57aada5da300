# MWF engine reference model

import argparse
import math
import os
import sys

BINS = 64
MICS = 4
SLOTS = 5
BANK_WORDS = 512
BANKS = ("nn0", "nn1", "yy0", "yy1")

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1

ONE_Q22 = 1 << 22
ONE_Q20 = 1 << 20

RESET_CTRL = 0x0
RESET_FORGET = 0x53
RESET_LOADING = 0x000010
RESET_FLOOR = 0x000100

# Entries of the upper triangle held by each slot, as (lane 0, lane 1)
SLOT_MAP = (
    ((0, 1), (0, 0)),
    ((0, 2), (2, 2)),
    ((0, 3), (3, 3)),
    ((1, 1), (1, 2)),
    ((1, 3), (2, 3)),
)


# Integer helpers

def sat(x, n):
    top = (1 << (n - 1)) - 1
    bottom = -(1 << (n - 1))
    return max(bottom, min(top, x))


def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def bitlen(x):
    return x.bit_length()


def signed(value, n):
    value &= (1 << n) - 1
    return value - (1 << n) if value >> (n - 1) else value


def pack32(c):
    return ((c[1] & MASK32) << 32) | (c[0] & MASK32)


def unpack32(word):
    return (signed(word, 32), signed(word >> 32, 32))


def pack24(c):
    return ((c[1] & MASK24) << 24) | (c[0] & MASK24)


def unpack24(word):
    return (signed(word, 24), signed(word >> 24, 24))


def conj24(c):
    return (c[0], sat(-c[1], 24))


# Covariance update

def outer(xi, xj):
    return (xi[0] * xj[0] + xi[1] * xj[1], xi[1] * xj[0] - xi[0] * xj[1])


def update_component(r, p, k):
    return sat(r + rnd(p - r, k), 32)


def update_entry(r, p, k):
    return (update_component(r[0], p[0], k), update_component(r[1], p[1], k))


def slot_address(bin_index, slot):
    return (bin_index << 3) | slot


# Seed table of the reciprocal square root

def _seed_value(index):
    odd = index >> 5
    f = index & 31
    m = (1.0 + (f + 0.5) / 32.0) * (2.0 if odd else 1.0)
    return math.floor(2.0 ** 21 / math.sqrt(m) + 0.5)


SEED = tuple(_seed_value(index) for index in range(64))


def seed_index(x):
    q = bitlen(x) - 1
    h = q >> 1
    a21 = x << (21 - 2 * h) if 2 * h <= 21 else x >> (2 * h - 21)
    if q & 1:
        f = (a21 >> 17) & 31
    else:
        f = (a21 >> 16) & 31
    return 32 * (q & 1) + f, a21, h


def rsqrt(x, calls=None):
    if not 0 <= x <= MASK24:
        raise ValueError("rsqrt operand out of range: %d" % x)
    if x == 0:
        y = (1 << 23) - 1
    else:
        index, a21, h = seed_index(x)
        root = SEED[index]

        # Refine the seed twice
        for _ in range(2):
            root2 = (root * root) >> 21
            t = (a21 * root2) >> 21
            g = max(0, 3 * (1 << 21) - t)
            root = (root * g) >> 22

        y = (2 * root) >> h
    if calls is not None:
        calls.append((x, y))
    return y


# Solver primitives

def dot(c, cs, terms, s):
    acc_re = c[0] << cs
    acc_im = c[1] << cs
    for a, b, conjb, neg in terms:
        if conjb:
            p1 = a[0] * b[0]
            p2 = a[1] * b[1]
            q1 = -(a[0] * b[1])
            q2 = a[1] * b[0]
        else:
            p1 = a[0] * b[0]
            p2 = -(a[1] * b[1])
            q1 = a[0] * b[1]
            q2 = a[1] * b[0]
        if neg:
            p1, p2, q1, q2 = -p1, -p2, -q1, -q2
        acc_re = sat(acc_re + p1, 48)
        acc_re = sat(acc_re + p2, 48)
        acc_im = sat(acc_im + q1, 48)
        acc_im = sat(acc_im + q2, 48)
    return (sat(rnd(acc_re, s), 24), sat(rnd(acc_im, s), 24))


def scale(a, r, s):
    return (sat(rnd(a[0] * r, s), 24), sat(rnd(a[1] * r, s), 24))


def norm_acc(values, weights=None):
    acc = 0
    for k, value in enumerate(values):
        other = value if weights is None else weights[k]
        acc = sat(acc + value[0] * other[0], 48)
        acc = sat(acc + value[1] * other[1], 48)
    return acc


# Exponent and normalization

def rnn_trace(diagonal):
    return sum(c[0] for c in diagonal)


def trace_exponent(diagonal):
    total = rnn_trace(diagonal)
    if total <= 0:
        return 0
    return max(0, bitlen(total) - 16)


def normalize(c, e):
    return (sat(rnd(c[0], e), 24), sat(rnd(c[1], e), 24))


def full_matrix(words):
    upper = {}
    for slot, (entry0, entry1) in enumerate(SLOT_MAP):
        upper[entry0] = unpack32(words[0][slot])
        upper[entry1] = unpack32(words[1][slot])
    return upper


def load_matrices(cov, loading):
    rnn = full_matrix((cov["nn0"], cov["nn1"]))
    ryy = full_matrix((cov["yy0"], cov["yy1"]))
    diagonal = [rnn[(i, i)] for i in range(MICS)]
    total = rnn_trace(diagonal)
    e = trace_exponent(diagonal)

    # Normalize the lower triangle of Rnn and load its diagonal
    a = [[None] * MICS for _ in range(MICS)]
    for i in range(MICS):
        for j in range(i + 1):
            if i == j:
                diagonal = normalize(rnn[(i, i)], e)
                a[i][i] = (sat(diagonal[0] + loading, 24), 0)
            else:
                a[i][j] = conj24(normalize(rnn[(j, i)], e))

    # Normalize all of Ryy, conjugating after the rounding
    b = [[None] * MICS for _ in range(MICS)]
    for i in range(MICS):
        for j in range(MICS):
            if i <= j:
                b[i][j] = normalize(ryy[(i, j)], e)
            else:
                b[i][j] = conj24(normalize(ryy[(j, i)], e))
    return total, e, a, b


# Per-bin solver

def solve_bin(cov, eig_words, eig_valid, loading, floor, trace=None):
    """Return (weight words, eigenvector words, eigenvector written, weights written)."""
    calls = []
    total, e, a, b = load_matrices(cov, loading)

    # Factor the loaded Rnn
    lower = [[(0, 0)] * MICS for _ in range(MICS)]
    inv_l = [0] * MICS
    diag = [0] * MICS
    for j in range(MICS):
        dacc = a[j][j][0] << 16
        for k in range(j):
            dacc = sat(dacc - lower[j][k][0] * lower[j][k][0], 48)
            dacc = sat(dacc - lower[j][k][1] * lower[j][k][1], 48)
        d = sat(rnd(dacc, 16), 24)
        if d < 1:
            d = 1
        diag[j] = d
        r = rsqrt(d, calls)
        inv_l[j] = r
        lower[j][j] = (sat(rnd(d * r, 14), 24), 0)
        for i in range(j + 1, MICS):
            terms = [(lower[i][k], lower[j][k], 1, 1) for k in range(j)]
            t = dot(a[i][j], 16, terms, 8)
            lower[i][j] = scale(t, r, 22)

    # Solve X = L^-1 B
    x = [[(0, 0)] * MICS for _ in range(MICS)]
    for c in range(MICS):
        for i in range(MICS):
            terms = [(lower[i][k], x[k][c], 0, 1) for k in range(i)]
            u = dot(b[i][c], 12, terms, 12)
            x[i][c] = scale(u, inv_l[i], 18)

    # Whiten W = L^-1 X^H
    w = [[(0, 0)] * MICS for _ in range(MICS)]
    for c in range(MICS):
        for i in range(MICS):
            terms = [(lower[i][k], w[k][c], 0, 1) for k in range(i)]
            u = dot(conj24(x[c][i]), 16, terms, 16)
            w[i][c] = scale(u, inv_l[i], 14)

    # Take one power step from the stored or unit vector
    if eig_valid:
        v_prev = [unpack24(word) for word in eig_words]
    else:
        v_prev = [(ONE_Q22, 0), (0, 0), (0, 0), (0, 0)]
    y = [dot((0, 0), 0, [(w[i][k], v_prev[k], 0, 0) for k in range(MICS)], 22)
         for i in range(MICS)]
    n2acc = norm_acc(y)
    shift = 0
    if n2acc < floor:
        written = False
        vn = list(v_prev)
    else:
        written = True
        shift = max(0, bitlen(n2acc) - 24)
        if shift & 1:
            shift += 1
        r = rsqrt(n2acc >> shift, calls)
        vn = [scale(y[i], r, shift // 2) for i in range(MICS)]

    # Estimate the speech eigenvalue and the Wiener gain
    z = [dot((0, 0), 0, [(w[i][k], vn[k], 0, 0) for k in range(MICS)], 22)
         for i in range(MICS)]
    lamacc = norm_acc(vn, z)
    lam = sat(rnd(lamacc, 22), 24)
    if lam <= 0:
        gain = 0
    else:
        root = rsqrt(lam, calls)
        gain = max(0, ONE_Q22 - ((root * root) >> 10))

    # Form the reference components of L v
    t0 = dot((0, 0), 0, [(lower[0][0], vn[0], 0, 0)], 16)
    t2 = dot((0, 0), 0, [(lower[2][k], vn[k], 0, 0) for k in range(3)], 16)

    # Solve u = L^-H v backwards
    u = [(0, 0)] * MICS
    for i in range(MICS - 1, -1, -1):
        terms = [(u[k], lower[k][i], 1, 1) for k in range(i + 1, MICS)]
        s = dot(vn[i], 8, terms, 8)
        u[i] = scale(s, inv_l[i], 22)

    # Scale u for each ear
    cref = []
    weights = []
    for tref in (t0, t2):
        c = (sat(rnd(tref[0] * gain, 22), 24), sat(rnd(-(tref[1] * gain), 22), 24))
        cref.append(c)
        for i in range(MICS):
            weights.append(dot((0, 0), 0, [(c, u[i], 0, 0)], 16))

    # Write weights only with a positive Rnn trace and a power step at or above the floor
    weights_written = total > 0 and written

    if trace is not None:
        trace.update(
            T=total, e=e, A=a, B=b, d=diag, L=lower, invL=inv_l, X=x, W=w, v_prev=v_prev,
            y=y, n2acc=n2acc, written=written, sh=shift, vn=vn, z=z,
            lamacc=lamacc, lam=lam, g=gain, t0=t0, t2=t2, u=u, cref=cref,
            weights=weights, weights_written=weights_written, rsqrt_calls=calls)
    weight_words = [pack24(value) for value in weights]
    eig_out = [pack24(value) for value in vn]
    return weight_words, eig_out, written, weights_written


def default_weight(ear, mic):
    if (ear, mic) in ((0, 0), (1, 2)):
        return pack24((ONE_Q20, 0))
    return 0


def weight_address(ear, bin_index, mic):
    return (ear << 8) | (bin_index << 2) | mic


# Engine with state across frames

class Engine:

    def __init__(self):
        self.reset()

    def reset(self):
        self.banks = {name: [0] * BANK_WORDS for name in BANKS}
        self.eig_bank = [0] * (BINS * MICS)
        self.eig_valid = [False] * BINS
        self.weight_bank = [0] * (2 * BINS * MICS)
        self.weight_valid = [False] * (2 * BINS)
        self.frame_count = 0
        self.ctrl = RESET_CTRL
        self.forget = RESET_FORGET
        self.loading = RESET_LOADING
        self.floor = RESET_FLOOR
        self.kept_bins = []

    def write_config(self, ctrl, forget, loading, floor):
        self.ctrl = ctrl & 0x1
        self.forget = forget & 0xFF
        self.loading = loading & MASK24
        self.floor = floor & MASK24

    def bin_cov(self, bin_index):
        return {name: [self.banks[name][slot_address(bin_index, slot)] for slot in range(SLOTS)]
                for name in BANKS}

    def bin_eig(self, bin_index):
        return [self.eig_bank[(bin_index << 2) | mic] for mic in range(MICS)]

    def update_bin(self, bin_index, samples, voice):
        k = (self.forget & 0xF) if voice else (self.forget >> 4) & 0xF
        prefix = "yy" if voice else "nn"
        for slot, entries in enumerate(SLOT_MAP):
            address = slot_address(bin_index, slot)
            for lane, (i, j) in enumerate(entries):
                bank = self.banks[prefix + str(lane)]
                old = unpack32(bank[address])
                bank[address] = pack32(update_entry(old, outer(samples[i], samples[j]), k))

    def solve(self, bin_index, loading, floor):
        weight_words, eig_words, written, weights_written = solve_bin(
            self.bin_cov(bin_index), self.bin_eig(bin_index), self.eig_valid[bin_index],
            loading, floor)
        if written:
            for mic in range(MICS):
                self.eig_bank[(bin_index << 2) | mic] = eig_words[mic]
            self.eig_valid[bin_index] = True
        if not weights_written:
            return False
        for ear in range(2):
            for mic in range(MICS):
                self.weight_bank[weight_address(ear, bin_index, mic)] = weight_words[4 * ear + mic]
            self.weight_valid[(ear << 6) | bin_index] = True
        return True

    def read_weight(self, address):
        ear = address >> 8
        bin_index = (address >> 2) & 63
        mic = address & 3
        if self.weight_valid[(ear << 6) | bin_index]:
            return self.weight_bank[address]
        return default_weight(ear, mic)

    def frame(self, voice, beats, on_solve=None):
        """Run one frame of 64 beats; return the weight readout if it solved."""
        ctrl, loading, floor = self.ctrl, self.loading, self.floor
        solves = (ctrl & 1) == 0 or self.frame_count == 0
        self.frame_count = (self.frame_count + 1) & 3

        for bin_index in range(BINS):
            self.update_bin(bin_index, beats[bin_index], voice)
        if not solves:
            return None

        # Note the bins that write no weights
        self.kept_bins = []
        for bin_index in range(BINS):
            if on_solve is not None:
                on_solve(bin_index, self.bin_cov(bin_index), self.bin_eig(bin_index),
                         self.eig_valid[bin_index], loading, floor)
            if not self.solve(bin_index, loading, floor):
                self.kept_bins.append(bin_index)
        return [self.read_weight(address) for address in range(2 * BINS * MICS)]


# Beat and unit-vector file formats

def beat_word(samples):
    word = 0
    for mic, (re, im) in enumerate(samples):
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * mic)
    return word


UNIT_IN_LINES = 28
UNIT_OUT_LINES = 14


def unit_in_words(vector):
    words = []
    for slot in range(SLOTS):
        for name in BANKS:
            words.append(vector["cov"][name][slot])
    words.extend(vector["eig"])
    words.extend([int(vector["eig_valid"]), vector["loading"], vector["floor"], vector["bin"]])
    return words


def unit_from_words(words):
    cov = {name: [0] * SLOTS for name in BANKS}
    for slot in range(SLOTS):
        for n, name in enumerate(BANKS):
            cov[name][slot] = words[4 * slot + n]
    return {"cov": cov, "eig": list(words[20:24]), "eig_valid": bool(words[24]),
            "loading": words[25], "floor": words[26], "bin": words[27]}


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


# Trace printing

def format_complex(c):
    return "(%d, %d)" % c


def print_trace(vector, out=sys.stdout):
    trace = {}
    weights, eig_words, _, _ = solve_bin(vector["cov"], vector["eig"], vector["eig_valid"],
                                         vector["loading"], vector["floor"], trace)
    out.write("bin %d eig_valid %d loading %d floor %d\n"
              % (vector["bin"], vector["eig_valid"], vector["loading"], vector["floor"]))
    for slot in range(SLOTS):
        out.write("slot %d  %s\n" % (slot, "  ".join(
            "%s %016x" % (name, vector["cov"][name][slot]) for name in BANKS)))
    out.write("T %d e %d\n" % (trace["T"], trace["e"]))
    for name in ("A", "B", "L", "X", "W"):
        matrix = trace[name]
        for i in range(MICS):
            row = [format_complex(matrix[i][j]) if matrix[i][j] is not None else "-"
                   for j in range(MICS)]
            out.write("%s[%d] %s\n" % (name, i, "  ".join(row)))
    out.write("d %s\n" % " ".join(str(value) for value in trace["d"]))
    out.write("invL %s\n" % " ".join(str(value) for value in trace["invL"]))
    for name in ("v_prev", "y"):
        out.write("%s %s\n" % (name, "  ".join(format_complex(c) for c in trace[name])))
    out.write("n2acc %d\n" % trace["n2acc"])
    out.write("written %d sh %d\n" % (trace["written"], trace["sh"]))
    for name in ("vn", "z"):
        out.write("%s %s\n" % (name, "  ".join(format_complex(c) for c in trace[name])))
    out.write("lamacc %d\nlam %d\ng %d\n" % (trace["lamacc"], trace["lam"], trace["g"]))
    out.write("t0 %s\nt2 %s\n" % (format_complex(trace["t0"]), format_complex(trace["t2"])))
    out.write("u %s\n" % "  ".join(format_complex(c) for c in trace["u"]))
    out.write("cref %s\n" % "  ".join(format_complex(c) for c in trace["cref"]))
    for ear in range(2):
        out.write("weights ear %d %s\n" % (ear, "  ".join(
            format_complex(c) for c in trace["weights"][4 * ear:4 * ear + 4])))
    out.write("weights written %d\n" % trace["weights_written"])
    out.write("rsqrt %s\n" % "  ".join("%d->%d" % call for call in trace["rsqrt_calls"]))
    out.write("weight words %s\n" % " ".join("%016x" % word for word in weights))
    out.write("eig words %s\n" % " ".join("%016x" % word for word in eig_words))


def main():
    parser = argparse.ArgumentParser(description="MWF engine reference model")
    parser.add_argument("--seed-table", action="store_true", help="print the 64 rsqrt seeds")
    parser.add_argument("--trace", type=int, metavar="N", help="trace solver unit vector N")
    parser.add_argument("--vectors", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "solver_unit.in.hex"),
        help="solver unit vector file")
    args = parser.parse_args()

    if args.seed_table:
        for index, value in enumerate(SEED):
            print("%2d %7d 0x%06x" % (index, value, value))
    if args.trace is not None:
        words = read_hex(args.vectors)
        count = len(words) // UNIT_IN_LINES
        if len(words) % UNIT_IN_LINES or not 0 <= args.trace < count:
            sys.exit("vector %d not in %s (%d vectors)" % (args.trace, args.vectors, count))
        start = args.trace * UNIT_IN_LINES
        print_trace(unit_from_words(words[start:start + UNIT_IN_LINES]))
    if not args.seed_table and args.trace is None:
        parser.print_help()
        sys.exit(1)


if __name__ == "__main__":
    main()
