# Damavand-CGEQ reference model

USERS = 8
SUBCARRIERS_PER_RB = 12

MASK16 = (1 << 16) - 1
MASK64 = (1 << 64) - 1

TYPE_CFG = 0x1
TYPE_GRAM = 0x2
TYPE_MF = 0x3
TYPE_PRIOR = 0x4
TYPE_OUT = 0x8

# Abort causes in output header bits 58:57
CAUSE_LOAD_TIMEOUT = 0
CAUSE_LOAD_PACKET = 1
CAUSE_PRIOR_TIMEOUT = 2
CAUSE_PRIOR_PACKET = 3

GRAM_LENGTH = 33
MF_LENGTH = 49
CFG_LENGTH = 2
OUT_LENGTH = 7


# Arithmetic helpers

def rnd(x, s):
    if s == 0:
        return x
    half = 1 << (s - 1)
    if x >= 0:
        return (x + half) >> s
    return -((-x + half) >> s)


def sat16(x):
    return max(-32768, min(32767, x))


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


# Build the lookup tables

def _variance_reciprocal(v):
    if v == 0:
        return 65535
    return (32768 + v // 2) // v


def _seed(i):
    divisor = 32768 + 128 * i + 64
    return ((1 << 32) + divisor) // (2 * divisor)


R = tuple(_variance_reciprocal(v) for v in range(256))
SEED = tuple(_seed(i) for i in range(256))


# Reciprocal, mantissa and step sizes

def mantissa(x):
    if x == 0:
        return 0
    length = x.bit_length()
    return (x << (36 - length)) >> 20


def recip(x):
    if x <= 0 or x >= 1 << 36:
        raise ValueError("recip takes a positive 36-bit value, not %d" % x)
    length = x.bit_length()
    xm = (x << (36 - length)) >> 20
    y0 = SEED[(xm >> 7) & 0xFF]
    t = xm * y0
    u = (1 << 32) - t
    y1 = min(65535, (y0 * u + (1 << 30)) >> 31)
    return y1, length + 15


def apply(x, mant, exp):
    w = x * mant
    if exp >= 0:
        w = w << min(exp, 18)
    else:
        w = rnd(w, min(-exp, 40))
    return max(-(1 << 17), min((1 << 17) - 1, w))


# Direction scaling

def rsb(c):
    if c < 0:
        c = ~c
    return 15 - c.bit_length()


def scale_direction(p):
    components = [part for entry in p for part in entry]
    e = min(rsb(c) for c in components) - 4
    if e >= 0:
        return [(re << e, im << e) for re, im in p], e
    return [(rnd(re, -e), rnd(im, -e)) for re, im in p], e


# Products

def matvec(a, u, mask, accumulators=None):
    q = []
    for k in range(USERS):
        if not (mask >> k) & 1:
            q.append((0, 0))
            if accumulators is not None:
                accumulators.append((0, 0))
            continue
        acc_re = 0
        acc_im = 0
        for j in range(USERS):
            a_re, a_im = a[k][j]
            u_re, u_im = u[j]
            acc_re += a_re * u_re - a_im * u_im
            acc_im += a_re * u_im + a_im * u_re
        if accumulators is not None:
            accumulators.append((acc_re, acc_im))
        q.append((sat16(rnd(acc_re, 12)), sat16(rnd(acc_im, 12))))
    return q


def dot(a, b):
    return sum(x_re * y_re + x_im * y_im for (x_re, x_im), (y_re, y_im) in zip(a, b))


# Prior terms and gains

def diagonal_load(n0, v):
    return sat16(rnd(n0 * R[v], 8))


def prior_terms(gram, y, m, v, n0, mask):
    a = [list(row) for row in gram]
    b = []
    d = []
    for k in range(USERS):
        if not (mask >> k) & 1:
            d.append(0)
            b.append((0, 0))
            continue
        d_k = diagonal_load(n0, v[k])
        d.append(d_k)
        g_re, g_im = gram[k][k]
        a[k][k] = (sat16(g_re + d_k), g_im)
        b.append(tuple(sat16(y_part + rnd(d_k * m_part, 7)) for y_part, m_part in zip(y[k], m[k])))
    return a, b, d


def gain(g_kk, a_kk):
    if g_kk <= 0 or a_kk <= 0:
        return 0
    mant, shift = recip(a_kk)
    return min(32768, rnd(g_kk * mant, shift - 15))


def gains(gram, a, mask):
    result = []
    for k in range(USERS):
        if (mask >> k) & 1:
            result.append(gain(gram[k][k][0], a[k][k][0]))
        else:
            result.append(0)
    return result


# Conjugate gradients for one subcarrier and pass

def solve(gram, y, m, v, n0, mask, iterations, z0, trace=None):
    a, b, d = prior_terms(gram, y, m, v, n0, mask)
    active = [(mask >> k) & 1 for k in range(USERS)]
    z = [tuple(z0[k]) if active[k] else (0, 0) for k in range(USERS)]
    estimates = gains(gram, a, mask)
    if trace is not None:
        trace.append({
            "step": "setup",
            "d": d,
            "diagonal": [a[k][k] for k in range(USERS)],
            "b": b,
            "z0": list(z),
            "gains": estimates,
        })

    # Run product 0 on the warm start
    accumulators = []
    q = matvec(a, z, mask, accumulators)
    r = [(sat16(b_re - q_re), sat16(b_im - q_im)) for (b_re, b_im), (q_re, q_im) in zip(b, q)]
    rho = dot(r, r)
    p_s, e = scale_direction(r)
    if trace is not None:
        trace.append({
            "step": "product", "product": 0, "acc": accumulators, "q": q, "rho": rho, "r": list(r), "e": e,
            "p_s": list(p_s), "z": list(z),
        })

    for iteration in range(1, iterations + 1):
        accumulators = []
        q = matvec(a, p_s, mask, accumulators)
        sigma = dot(p_s, q)
        record = {"step": "product", "product": iteration, "acc": accumulators, "q": q, "sigma": sigma}

        # Hold z, r and p when the step size is undefined
        if sigma <= 0 or rho == 0:
            record.update({"held": True, "rho": rho, "r": list(r), "e": e, "p_s": list(p_s), "z": list(z)})
            if trace is not None:
                trace.append(record)
            continue

        ms, ss = recip(sigma)
        alpha = ((mantissa(rho) * ms) >> 16, rho.bit_length() + e - ss)
        z = [(sat16(z_re + apply(p_re, *alpha)), sat16(z_im + apply(p_im, *alpha)))
             for (z_re, z_im), (p_re, p_im) in zip(z, p_s)]
        r = [(sat16(r_re - apply(q_re, *alpha)), sat16(r_im - apply(q_im, *alpha)))
             for (r_re, r_im), (q_re, q_im) in zip(r, q)]
        rho_new = dot(r, r)

        mr, sr = recip(rho)
        beta = ((mantissa(rho_new) * mr) >> 16, rho_new.bit_length() - sr - e)
        p = [(sat16(r_re + apply(p_re, *beta)), sat16(r_im + apply(p_im, *beta)))
             for (r_re, r_im), (p_re, p_im) in zip(r, p_s)]
        p_s, e = scale_direction(p)
        rho = rho_new

        record.update({
            "held": False, "sigma_recip": (ms, ss), "alpha": alpha, "rho_recip": (mr, sr), "beta": beta,
            "rho": rho, "r": list(r), "p": p, "e": e, "p_s": list(p_s), "z": list(z),
        })
        if trace is not None:
            trace.append(record)

    return z, estimates


# Pack and unpack stream words

def pack_entry(entry):
    re, im = entry
    return (re & MASK16) | ((im & MASK16) << 16)


def unpack_entry(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_pair(low, high):
    return pack_entry(low) | (pack_entry(high) << 32)


def unpack_pair(word):
    return unpack_entry(word), unpack_entry(word >> 32)


def make_packet(words):
    return [(word & MASK64, int(i == len(words) - 1)) for i, word in enumerate(words)]


def cfg_packet(slot, tag, n0, mask, k, rbs, passes, timeout):
    header = (TYPE_CFG << 60) | (slot << 56)
    config = (tag | (n0 << 8) | (mask << 24) | (k << 32) | (rbs << 36) | (passes << 40) | (timeout << 48))
    return make_packet([header, config])


def gram_packet(slot, rb, matrix):
    header = (TYPE_GRAM << 60) | (slot << 56) | (rb << 48)
    words = [pack_pair(matrix[k][2 * w], matrix[k][2 * w + 1]) for k in range(USERS) for w in range(4)]
    return make_packet([header] + words)


def mf_packet(slot, rb, vectors):
    header = (TYPE_MF << 60) | (slot << 56) | (rb << 48)
    words = [pack_pair(y[2 * j], y[2 * j + 1]) for y in vectors for j in range(4)]
    return make_packet([header] + words)


def prior_header(tag, pass_number):
    return (TYPE_PRIOR << 60) | (tag << 48) | (pass_number << 46)


def prior_words(means, variances):
    words = []
    for m, v in zip(means, variances):
        for half in range(2):
            word = 0
            for u in range(4):
                re, im = m[4 * half + u]
                word |= ((re & 0xFF) | ((im & 0xFF) << 8)) << (16 * u)
            words.append(word)
        words.append(sum((v[u] & 0xFF) << (8 * u) for u in range(USERS)))
    return words


def prior_packet(tag, pass_number, means, variances):
    return make_packet([prior_header(tag, pass_number)] + prior_words(means, variances))


def split_packets(beats):
    packets = []
    current = []
    for tdata, tlast in beats:
        current.append((tdata, tlast))
        if tlast:
            packets.append(current)
            current = []
    return packets, current


def parse_output(packet):
    header = packet[0][0]
    result = {
        "type": header >> 60,
        "abort": (header >> 59) & 1,
        "cause": (header >> 57) & 3,
        "slot": (header >> 56) & 1,
        "tag": (header >> 48) & 0xFF,
        "pass": (header >> 46) & 3,
        "subcarrier": (header >> 40) & 0x3F,
        "drops": (header >> 32) & 0xFF,
        "mask": (header >> 24) & 0xFF,
        "reserved": header & 0xFFFFFF,
        "length": len(packet),
    }
    if len(packet) == OUT_LENGTH:
        z = []
        for j in range(4):
            z.extend(unpack_pair(packet[1 + j][0]))
        result["z"] = z
        result["gains"] = [(packet[5 + u // 4][0] >> (16 * (u % 4))) & MASK16 for u in range(USERS)]
    return result


# Slot states

FREE = "FREE"
LOAD = "LOAD"
RUN = "RUN"
WAIT = "WAIT"
DRAIN = "DRAIN"


class Slot:
    def __init__(self, index):
        self.index = index
        self.state = FREE
        self.tag = 0
        self.entered = 0

    def open(self, config):
        self.tag = config["tag"]
        self.n0 = config["n0"]
        self.mask = config["mask"]
        self.iterations = config["k"]
        self.rbs = config["rbs"]
        self.passes = config["passes"]
        self.gram = {}
        self.mf = {}
        self.pass_number = 0
        self.means = None
        self.variances = None
        self.warm = [[(0, 0)] * USERS for _ in range(self.subcarriers)]

    @property
    def subcarriers(self):
        return SUBCARRIERS_PER_RB * self.rbs

    @property
    def prior_length(self):
        return 1 + 3 * self.subcarriers


def decode_config(word):
    return {
        "tag": word & 0xFF,
        "n0": (word >> 8) & 0xFFFF,
        "mask": (word >> 24) & 0xFF,
        "k": (word >> 32) & 7,
        "rbs": (word >> 36) & 7,
        "passes": (word >> 40) & 3,
        "timeout": (word >> 48) & 0xFF,
    }


# Give the code of an abort's cause, which a timeout takes from the state that it ends

def abort_cause(cause, state):
    if cause == "load packet":
        return CAUSE_LOAD_PACKET
    if cause == "prior packet":
        return CAUSE_PRIOR_PACKET
    if cause == "timeout" and state in (LOAD, WAIT):
        return CAUSE_LOAD_TIMEOUT if state == LOAD else CAUSE_PRIOR_TIMEOUT
    raise ValueError("no abort cause for %s in %s" % (cause, state))


def config_valid(config):
    return 1 <= config["k"] <= 4 and 1 <= config["rbs"] <= 4 and 1 <= config["passes"] <= 3


# Block model

class Block:
    def __init__(self, gram_beats, prior_beats, gate_keys=frozenset(), solve_hook=None):
        self.gram_packets, self.gram_rest = split_packets(gram_beats)
        self.prior_packets, self.prior_rest = split_packets(prior_beats)
        self.gram_next = 0
        self.prior_next = 0
        self.gate_keys = set(gate_keys)
        self.solve_hook = solve_hook
        self.slots = [Slot(0), Slot(1)]
        self.run_queue = []
        self.drops = 0
        self.outputs = []
        self.emitted = set()
        self.events = []
        self.sequence = 0
        self.held_cfg = None
        self.held_prior = None

    # Record what happens

    def log(self, *event):
        self.events.append(event)

    def set_state(self, slot, state):
        self.log("state", slot.index, slot.state, state)
        slot.state = state
        self.sequence += 1
        slot.entered = self.sequence

    def drop(self, stream, reason):
        self.drops = min(255, self.drops + 1)
        self.log("drop", stream, reason)

    def emit(self, packet, tag, pass_number):
        self.outputs.append(packet)
        self.emitted.add((tag, pass_number))

    def header(self, slot, pass_number, subcarrier, abort, cause=0):
        return ((TYPE_OUT << 60) | (abort << 59) | (cause << 57) | (slot.index << 56) | (slot.tag << 48)
                | (pass_number << 46) | (subcarrier << 40) | (self.drops << 32) | (slot.mask << 24))

    def abort(self, slot, cause):
        pass_number = slot.pass_number if slot.state == WAIT else 0
        self.log("abort", slot.index, slot.tag, pass_number, cause)
        code = abort_cause(cause, slot.state)
        self.emit(make_packet([self.header(slot, pass_number, 0, 1, code)]), slot.tag, pass_number)
        self.set_state(slot, DRAIN)
        self.set_state(slot, FREE)

    # Consume the gram stream

    def step_gram(self):
        if self.gram_next >= len(self.gram_packets):
            return False
        packet = self.gram_packets[self.gram_next]
        header = packet[0][0]
        kind = header >> 60
        slot = self.slots[(header >> 56) & 1]

        # Hold a configuration for a busy slot
        if kind == TYPE_CFG:
            if slot.state != FREE:
                if self.held_cfg != self.gram_next:
                    self.log("hold", "gram", slot.index)
                    self.held_cfg = self.gram_next
                return False

            # Drop a bad configuration or open the slot
            self.gram_next += 1
            config = decode_config(packet[1][0]) if len(packet) > 1 else None
            if len(packet) != CFG_LENGTH or not config_valid(config):
                self.drop("gram", "configuration")
                return True
            slot.open(config)
            self.log("open", slot.index, config["tag"])
            self.set_state(slot, LOAD)
            return True

        # Drop what cannot fill a loading slot
        self.gram_next += 1
        if kind not in (TYPE_GRAM, TYPE_MF):
            self.drop("gram", "type %x" % kind)
            return True
        if slot.state != LOAD:
            self.drop("gram", "slot %d not loading" % slot.index)
            return True
        rb = (header >> 48) & 3
        length = GRAM_LENGTH if kind == TYPE_GRAM else MF_LENGTH
        if len(packet) != length or rb >= slot.rbs:
            self.drop("gram", "bad load packet")
            self.abort(slot, "load packet")
            return True

        # Store the resource block and start pass 0 once the load is complete
        words = [word for word, _ in packet[1:]]
        if kind == TYPE_GRAM:
            slot.gram[rb] = [[entry for w in range(4) for entry in unpack_pair(words[4 * k + w])]
                             for k in range(USERS)]
        else:
            slot.mf[rb] = [[entry for j in range(4) for entry in unpack_pair(words[4 * i + j])]
                           for i in range(SUBCARRIERS_PER_RB)]
        complete = all(index in slot.gram and index in slot.mf for index in range(slot.rbs))
        if complete:
            self.set_state(slot, RUN)
            self.run_queue.append(slot)
        return True

    # Consume the prior stream

    def step_prior(self):
        if self.prior_next >= len(self.prior_packets):
            return False
        packet = self.prior_packets[self.prior_next]
        header = packet[0][0]
        kind = header >> 60
        tag = (header >> 48) & 0xFF
        pass_number = (header >> 46) & 3

        # Offer a prior packet only after the first output of the pass that it answers, as a decoder
        # would. Packets that answer no output in the run are offered at once.
        if kind == TYPE_PRIOR and (tag, pass_number - 1) in self.gate_keys:
            if (tag, pass_number - 1) not in self.emitted:
                return False

        if kind != TYPE_PRIOR:
            self.prior_next += 1
            self.drop("prior", "type %x" % kind)
            return True

        # Take priors for a waiting slot, slot 0 first
        for slot in self.slots:
            if slot.state == WAIT and slot.tag == tag and slot.pass_number == pass_number:
                self.prior_next += 1
                self.take_priors(slot, packet)
                return True

        # Hold priors for a slot that still runs the previous pass
        for slot in self.slots:
            if slot.state == RUN and slot.tag == tag and slot.pass_number == pass_number - 1:
                if self.held_prior != self.prior_next:
                    self.log("hold", "prior", slot.index)
                    self.held_prior = self.prior_next
                return False

        # Drop stale priors
        self.prior_next += 1
        self.drop("prior", "no slot for tag %02x pass %d" % (tag, pass_number))
        return True

    def take_priors(self, slot, packet):
        if len(packet) != slot.prior_length:
            self.drop("prior", "bad length")
            self.abort(slot, "prior packet")
            return
        # Unpack the means and variances of each subcarrier
        means = []
        variances = []
        for i in range(slot.subcarriers):
            low, high, var = (packet[1 + 3 * i + n][0] for n in range(3))
            m = []
            for word in (low, high):
                for u in range(4):
                    field = word >> (16 * u)
                    m.append((signed(field, 8), signed(field >> 8, 8)))
            means.append(m)
            variances.append([(var >> (8 * u)) & 0xFF for u in range(USERS)])
        slot.means = means
        slot.variances = variances
        self.set_state(slot, RUN)
        self.run_queue.append(slot)

    # Run one pass in the lanes

    def step_lanes(self):
        if not self.run_queue:
            return False
        slot = self.run_queue.pop(0)
        pass_number = slot.pass_number
        self.log("pass", slot.index, slot.tag, pass_number)
        for sc in range(slot.subcarriers):

            # Solve with no prior in pass 0
            if pass_number == 0:
                m = [(0, 0)] * USERS
                v = [128] * USERS
            else:
                m = slot.means[sc]
                v = slot.variances[sc]
            gram = slot.gram[sc // SUBCARRIERS_PER_RB]
            y = slot.mf[sc // SUBCARRIERS_PER_RB][sc % SUBCARRIERS_PER_RB]
            arguments = (gram, y, m, v, slot.n0, slot.mask, slot.iterations, slot.warm[sc])
            z, estimates = solve(*arguments)
            if self.solve_hook is not None:
                self.solve_hook(slot.index, slot.tag, pass_number, sc, arguments)

            # Keep the warm start and send the results
            slot.warm[sc] = z
            words = [self.header(slot, pass_number, sc, 0)]
            words += [pack_pair(z[2 * j], z[2 * j + 1]) for j in range(4)]
            words += [sum(estimates[4 * j + u] << (16 * u) for u in range(4)) for j in range(2)]
            self.emit(make_packet(words), slot.tag, pass_number)

        # Wait for the next priors or free the slot
        if pass_number + 1 < slot.passes:
            slot.pass_number = pass_number + 1
            self.set_state(slot, WAIT)
        else:
            self.set_state(slot, DRAIN)
            self.set_state(slot, FREE)
        return True

    # Abort the slot that has waited longest when nothing else can move

    def step_timeout(self):
        waiting = [slot for slot in self.slots if slot.state in (LOAD, WAIT)]
        if not waiting:
            return False
        slot = min(waiting, key=lambda s: s.entered)
        self.abort(slot, "timeout")
        return True

    # Serve both streams before the lanes, because a packet takes tens of cycles and a pass thousands.
    # A timeout fires only when nothing else can move.
    def run(self):
        while self.step_gram() or self.step_prior() or self.step_lanes() or self.step_timeout():
            pass
        if self.gram_rest or self.prior_rest:
            self.log("unfinished", len(self.gram_rest), len(self.prior_rest))
        return self

    @property
    def output_beats(self):
        return [beat for packet in self.outputs for beat in packet]


def run_block(gram_beats, prior_beats, solve_hook=None):
    # Repeat the run until the set of answered outputs settles
    keys = frozenset()
    for _ in range(8):
        block = Block(gram_beats, prior_beats, keys).run()
        if block.emitted == keys:
            break
        keys = frozenset(block.emitted)
    else:
        raise RuntimeError("prior gating did not settle")
    if solve_hook is None:
        return block
    return Block(gram_beats, prior_beats, keys, solve_hook).run()
