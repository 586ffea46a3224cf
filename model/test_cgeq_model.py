# Reference model tests

import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cgeq_model as model

ZERO = [(0, 0)] * model.USERS
NO_MEANS = [(0, 0)] * model.USERS
NO_VARIANCES = [128] * model.USERS


# Build small systems

def identity_gram(diagonal=4096):
    return [[(diagonal, 0) if j == k else (0, 0) for j in range(model.USERS)] for k in range(model.USERS)]


def random_hermitian(rng, spread):
    gram = [[(0, 0)] * model.USERS for _ in range(model.USERS)]
    for k in range(model.USERS):
        gram[k][k] = (4096 + rng.randrange(-300, 301), 0)
        for j in range(k + 1, model.USERS):
            entry = (rng.randrange(-spread, spread + 1), rng.randrange(-spread, spread + 1))
            gram[k][j] = entry
            gram[j][k] = (entry[0], -entry[1])
    return gram


def gauss_solve(a, b):
    n = len(b)
    rows = [list(a[k]) + [b[k]] for k in range(n)]
    for column in range(n):
        pivot = max(range(column, n), key=lambda k: abs(rows[k][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for k in range(n):
            if k != column:
                factor = rows[k][column] / rows[column][column]
                rows[k] = [x - factor * y for x, y in zip(rows[k], rows[column])]
    return [rows[k][n] / rows[k][k] for k in range(n)]


def float_solution(gram, y, m, v, n0, mask):
    a, b, _ = model.prior_terms(gram, y, m, v, n0, mask)
    matrix = [[complex(*a[k][j]) / 4096 for j in range(model.USERS)] for k in range(model.USERS)]
    return gauss_solve(matrix, [complex(*entry) for entry in b])


def largest_error(z, reference):
    return max(max(abs(x.real - re), abs(x.imag - im)) for x, (re, im) in zip(reference, z))


# Arithmetic helpers

def test_rnd_edges():
    print("rnd rounds half away from zero and is exact for s = 0")
    assert model.rnd(1, 1) == 1
    assert model.rnd(-1, 1) == -1
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -2
    assert model.rnd(5, 2) == 1
    assert model.rnd(6, 2) == 2
    assert model.rnd(-6, 2) == -2
    assert model.rnd(-5, 2) == -1
    assert model.rnd(12345, 0) == 12345
    assert model.rnd(-12345, 0) == -12345
    assert model.rnd((1 << 39) - 1, 40) == 0
    assert model.rnd(1 << 39, 40) == 1
    assert model.rnd(-(1 << 39), 40) == -1


def test_sat16_edges():
    print("sat16 limits to -32768 .. 32767")
    assert model.sat16(32767) == 32767
    assert model.sat16(32768) == 32767
    assert model.sat16(-32768) == -32768
    assert model.sat16(-32769) == -32768
    assert model.sat16(1 << 40) == 32767
    assert model.sat16(0) == 0


def test_variance_reciprocal_table():
    print("R[v] = 32768 / v rounded half up, R[0] = 65535")
    assert model.R[0] == 65535
    assert model.R[1] == 32768
    assert model.R[2] == 16384
    assert model.R[3] == 10923
    assert model.R[128] == 256
    assert model.R[255] == 129
    assert all(0 < value <= 65535 for value in model.R)


def test_seed_table():
    print("SEED[i] = 2^31 / (32768 + 128 i + 64) rounded")
    assert model.SEED[0] == 65408
    assert model.SEED[128] == 43634
    assert model.SEED[255] == 32800
    assert all(model.SEED[i] > model.SEED[i + 1] for i in range(255))


def test_recip_mantissa_bound():
    print("recip of every normalized 16-bit x is within 1 LSB of 2^31 / x")
    worst = 0.0
    for x in range(32768, 65536):
        mant, shift = model.recip(x)
        assert shift == 31
        worst = max(worst, abs(mant - (1 << 31) / x))
    print("  worst error %.3f LSB" % worst)
    assert worst <= 1.0


def test_recip_relative_bound():
    print("recip of random 1- to 36-bit x is within 2^-14 of 1/x")
    rng = random.Random(7)
    for _ in range(20000):
        x = rng.randrange(1, 1 << rng.randrange(1, 37))
        mant, shift = model.recip(x)
        assert abs(mant * x / 2 ** shift - 1) < 2 ** -14


def test_recip_rejects_non_positive():
    print("recip refuses 0 and negative values")
    with pytest.raises(ValueError):
        model.recip(0)
    with pytest.raises(ValueError):
        model.recip(-5)


def test_mantissa():
    print("mantissa puts the leading one in bit 15")
    assert model.mantissa(0) == 0
    assert model.mantissa(1) == 32768
    assert model.mantissa(3) == 49152
    assert model.mantissa((1 << 36) - 1) == 65535
    assert model.mantissa(100800) == 50400


def test_apply_edges():
    print("apply shifts left at most 18, right at most 40, and limits to 18 bits")
    assert model.apply(1, 1, 16) == 1 << 16
    assert model.apply(1, 1, 17) == (1 << 17) - 1
    assert model.apply(1, 1, 30) == (1 << 17) - 1
    assert model.apply(-1, 1, 30) == -(1 << 17)
    assert model.apply(3, 1, -1) == 2
    assert model.apply(-3, 1, -1) == -2
    assert model.apply(-32768, 65535, -31) == -1
    assert model.apply(-32768, 65535, -60) == 0
    assert model.apply(1000, 0, 10) == 0


def test_rsb_and_scaling():
    print("rsb counts the repeated sign bits, and scaling keeps 4 of them")
    assert model.rsb(0) == 15
    assert model.rsb(-1) == 15
    assert model.rsb(1) == 14
    assert model.rsb(1024) == 4
    assert model.rsb(-1024) == 5
    assert model.rsb(16384) == 0
    assert model.rsb(-32768) == 0
    p_s, e = model.scale_direction([(100, 0)] + ZERO[1:])
    assert (p_s[0], e) == ((1600, 0), 4)
    p_s, e = model.scale_direction(ZERO)
    assert e == 11 and p_s == ZERO
    p_s, e = model.scale_direction([(-1, 0)] + ZERO[1:])
    assert (p_s[0], e) == ((-2048, 0), 11)
    p_s, e = model.scale_direction([(20000, -5)] + ZERO[1:])
    assert e == -4 and p_s[0] == (1250, 0)
    p_s, e = model.scale_direction([(32767, -32768)] + ZERO[1:])
    assert e == -4 and p_s[0] == (2048, -2048)


def test_prior_terms():
    print("d, A and b follow the prior rules, pass-0 priors give d = N0")
    gram = identity_gram()
    y = [(1000, -1000)] * model.USERS
    a, b, d = model.prior_terms(gram, y, NO_MEANS, NO_VARIANCES, 410, 0xFF)
    assert d == [410] * model.USERS
    assert a[0][0] == (4506, 0)
    assert b[0] == (1000, -1000)
    a, b, d = model.prior_terms(gram, y, [(127, -128)] * model.USERS, [0] * model.USERS, 0xFFFF, 0x01)
    assert d[0] == 32767 and d[1] == 0
    assert a[0][0] == (32767, 0) and a[1][1] == (4096, 0)
    assert b[0] == (32767, -32768) and b[1] == (0, 0)


def test_gain():
    print("gain is G/A in 15 fraction bits, 0 for a non-positive diagonal")
    assert model.gain(4096, 4096) == 32768
    assert model.gain(4096, 8192) == 16384
    assert model.gain(0, 4096) == 0
    assert model.gain(100, -5) == 0
    assert model.gain(32767, 1) == 32768


# Conjugate gradients

def test_solve_converges():
    print("solve with K = 4 from z0 = 0 lands within 4 LSB of the float solution")
    rng = random.Random(11)
    worst = 0.0
    for _ in range(100):
        gram = random_hermitian(rng, 200)
        y = [(rng.randrange(-3000, 3001), rng.randrange(-3000, 3001)) for _ in range(model.USERS)]
        z, _ = model.solve(gram, y, NO_MEANS, NO_VARIANCES, 400, 0xFF, 4, ZERO)
        worst = max(worst, largest_error(z, float_solution(gram, y, NO_MEANS, NO_VARIANCES, 400, 0xFF)))
    print("  worst error %.2f LSB" % worst)
    assert worst <= 4


def test_solve_warm_start_converges():
    print("three warm-started passes with K = 2 land within 2 LSB of the float solution")
    rng = random.Random(12)
    worst = 0.0
    for _ in range(100):
        gram = random_hermitian(rng, 300)
        y = [(rng.randrange(-3000, 3001), rng.randrange(-3000, 3001)) for _ in range(model.USERS)]
        z = ZERO
        for _ in range(3):
            z, _ = model.solve(gram, y, NO_MEANS, NO_VARIANCES, 400, 0xFF, 2, z)
        worst = max(worst, largest_error(z, float_solution(gram, y, NO_MEANS, NO_VARIANCES, 400, 0xFF)))
    print("  worst error %.2f LSB" % worst)
    assert worst <= 2


def test_solve_with_priors_converges():
    print("priors move the solution to (G + diag(d)) z = y + d m")
    rng = random.Random(13)
    gram = random_hermitian(rng, 200)
    y = [(rng.randrange(-3000, 3001), rng.randrange(-3000, 3001)) for _ in range(model.USERS)]
    m = [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(model.USERS)]
    v = [rng.randrange(0, 256) for _ in range(model.USERS)]
    z = ZERO
    for _ in range(3):
        z, _ = model.solve(gram, y, m, v, 600, 0xFF, 4, z)
    error = largest_error(z, float_solution(gram, y, m, v, 600, 0xFF))
    print("  error %.2f LSB" % error)
    assert error <= 4


def test_inactive_users_stay_zero():
    print("inactive users give zero z and gain even with a nonzero warm start")
    rng = random.Random(14)
    gram = random_hermitian(rng, 300)
    y = [(2000, 1000)] * model.USERS
    z0 = [(500, 500)] * model.USERS
    z, gains = model.solve(gram, y, NO_MEANS, NO_VARIANCES, 400, 0x0F, 2, z0)
    assert z[4:] == ZERO[4:] and gains[4:] == [0] * 4
    assert all(entry != (0, 0) for entry in z[:4])


def test_sigma_negative_holds():
    print("sigma <= 0 holds z, r and p: a negative diagonal keeps z at z0")
    gram = identity_gram(-4096)
    y = [(1000, 0)] + ZERO[1:]
    z0 = [(77, -3)] + ZERO[1:]
    trace = []
    z, _ = model.solve(gram, y, NO_MEANS, NO_VARIANCES, 0, 0x01, 3, z0, trace)
    assert z[0] == (77, -3)
    assert [record["held"] for record in trace[2:]] == [True, True, True]
    assert trace[2]["sigma"] < 0


def test_sigma_zero_correlated_users_hold():
    print("two almost equal users with p along (1, -1): q rounds to 0, sigma = 0, z is held")
    gram = identity_gram()
    gram[0][0] = gram[1][1] = (3277, 0)
    gram[0][1] = gram[1][0] = (3276, 0)
    y = [(1, 0), (-1, 0)] + ZERO[2:]
    trace = []
    z, _ = model.solve(gram, y, NO_MEANS, NO_VARIANCES, 0, 0x03, 2, ZERO, trace)
    assert trace[2]["sigma"] == 0 and trace[2]["held"]
    assert z == ZERO


def test_correlated_users_scaled_direction():
    print("A = [[0.8, 0.7], [0.7, 0.8]] with r = (1, -1): scaling keeps sigma above zero")
    gram = identity_gram()
    gram[0][0] = gram[1][1] = (3277, 0)
    gram[0][1] = gram[1][0] = (2867, 0)
    y = [(1, 0), (-1, 0)] + ZERO[2:]
    trace = []
    z, _ = model.solve(gram, y, NO_MEANS, NO_VARIANCES, 0, 0x03, 1, ZERO, trace)
    assert trace[1]["e"] == 10
    assert trace[2]["sigma"] > 0 and not trace[2]["held"]
    print("  z = %s" % (z[:2],))
    assert abs(z[0][0] - 10) <= 1 and abs(z[1][0] + 10) <= 1


def test_rho_zero_holds():
    print("y = 0 gives rho = 0, every iteration is held and z stays 0")
    rng = random.Random(15)
    gram = random_hermitian(rng, 300)
    trace = []
    z, _ = model.solve(gram, ZERO, NO_MEANS, NO_VARIANCES, 400, 0xFF, 3, ZERO, trace)
    assert z == ZERO
    assert trace[1]["rho"] == 0
    assert all(record["held"] for record in trace[2:])


def test_weak_user():
    print("weak user A = 160, y = 100, z0 = 0: z comes out near 2560, not 0")
    gram = identity_gram(160)
    y = [(100, 0)] + ZERO[1:]
    trace = []
    z, gains = model.solve(gram, y, NO_MEANS, NO_VARIANCES, 0, 0x01, 2, ZERO, trace)
    print("  z = %d, e = %d after product 0" % (z[0][0], trace[1]["e"]))
    assert trace[1]["e"] == 4
    assert abs(z[0][0] - 2560) <= 32
    assert gains[0] == 32768


def test_strong_prior_keeps_q_in_range():
    print("strong prior (v = 4, N0 = 0.2, so A = 7.4): scaling p down keeps q in range, within 8 LSB of float")
    gram = identity_gram()
    y = [(2867, 0)] + ZERO[1:]
    m = [(115, 0)] + ZERO[1:]
    v = [4] * model.USERS
    trace = []
    z, _ = model.solve(gram, y, m, v, 819, 0x01, 2, ZERO, trace)
    reference = float_solution(gram, y, m, v, 819, 0x01)[0].real
    print("  z = %d, float solution %.1f, q after product 1 = %d" % (z[0][0], reference, trace[2]["q"][0][0]))
    assert abs(z[0][0] - reference) <= 8


def test_weak_user_second_pass_recovers():
    print("weak user: the warm-started second pass recomputes r and closes to within 8 LSB")
    gram = identity_gram(160)
    y = [(100, 0)] + ZERO[1:]
    z, _ = model.solve(gram, y, NO_MEANS, NO_VARIANCES, 0, 0x01, 2, ZERO)
    z, _ = model.solve(gram, y, NO_MEANS, NO_VARIANCES, 0, 0x01, 2, z)
    print("  z = %d" % z[0][0])
    assert abs(z[0][0] - 2560) <= 8


# Packet layer

def small_batch(slot, tag, rbs=1, k=1, passes=1, mask=0xFF, n0=400, timeout=255, seed=1):
    rng = random.Random(seed)
    grams = [random_hermitian(rng, 300) for _ in range(rbs)]
    vectors = [[(rng.randrange(-2000, 2001), rng.randrange(-2000, 2001)) for _ in range(model.USERS)]
               for _ in range(12 * rbs)]
    load = model.cfg_packet(slot, tag, n0, mask, k, rbs, passes, timeout)
    for rb in range(rbs):
        load += model.gram_packet(slot, rb, grams[rb])
        load += model.mf_packet(slot, rb, vectors[12 * rb:12 * rb + 12])
    means = [[(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(model.USERS)]
             for _ in range(12 * rbs)]
    variances = [[rng.randrange(0, 256) for _ in range(model.USERS)] for _ in range(12 * rbs)]
    priors = {p: model.prior_packet(tag, p, means, variances) for p in (1, 2)}
    return load, priors


def parsed(block):
    return [model.parse_output(packet) for packet in block.outputs]


def results(block):
    return [(o["slot"], o["tag"], o["pass"], o["subcarrier"], o["abort"], o.get("z"), o.get("gains"))
            for o in parsed(block)]


def shorten(packet):
    return packet[:-2] + [(packet[-2][0], 1)]


def test_single_batch_outputs():
    print("one batch gives one seven-beat packet per subcarrier and pass, in subcarrier order")
    load, priors = small_batch(0, 0x12, rbs=1, passes=2)
    block = model.run_block(load, priors[1])
    outputs = parsed(block)
    assert [(o["pass"], o["subcarrier"]) for o in outputs] == [(p, sc) for p in range(2) for sc in range(12)]
    assert all(o["length"] == 7 and o["tag"] == 0x12 and o["drops"] == 0 for o in outputs)
    assert all(beat[1] == (i % 7 == 6) for i, beat in enumerate(block.output_beats))
    assert block.slots[0].state == model.FREE


def test_configuration_dropped():
    print("a configuration with K = 0 is dropped and leaves the slot free")
    load, _ = small_batch(0, 0x12)
    bad = model.cfg_packet(0, 0x12, 400, 0xFF, 0, 1, 1, 255)
    block = model.run_block(bad + load, [])
    reference = model.run_block(load, [])
    assert block.drops == 1
    assert results(block) == results(reference)
    assert all(o["drops"] == 1 for o in parsed(block))


def test_bad_configuration_fields():
    print("RBS 0 or 5, PASSES 0 and a one-beat configuration are all dropped")
    packets = [model.cfg_packet(0, 1, 0, 0xFF, 1, 0, 1, 0), model.cfg_packet(0, 1, 0, 0xFF, 1, 5, 1, 0),
               model.cfg_packet(0, 1, 0, 0xFF, 1, 1, 0, 0), model.make_packet([model.TYPE_CFG << 60])]
    block = model.run_block([beat for packet in packets for beat in packet], [])
    assert block.drops == 4 and block.outputs == []


def test_long_configuration_dropped():
    print("a configuration one beat too long is dropped even when its extra beat holds valid fields")
    load, _ = small_batch(1, 0x34, seed=4)
    header, fields = [word for word, _ in load[:2]]
    block = model.run_block(model.make_packet([header, fields, fields]) + load[2:], [])
    assert block.drops == 3 and block.outputs == []


def test_load_packet_for_idle_slot_has_no_effect():
    print("an MF packet for a slot that is not loading is dropped with no effect")
    load, _ = small_batch(0, 0x12, seed=2)
    stray = model.mf_packet(0, 0, [[(1234, 1234)] * model.USERS] * 12)
    block = model.run_block(load + stray, [])
    reference = model.run_block(load, [])
    assert block.drops == 1
    assert results(block) == results(reference)


def test_unknown_type_dropped():
    print("an unknown type is consumed to tlast, dropped and counted")
    load, _ = small_batch(0, 0x12, seed=3)
    junk = model.make_packet([0x7 << 60, 1, 2, 3])
    block = model.run_block(junk + load, [])
    assert block.drops == 1
    assert results(block) == results(model.run_block(load, []))


def test_short_gram_aborts_load():
    print("a Gram packet one beat short for a loading slot aborts it with pass 0")
    rng = random.Random(4)
    load = model.cfg_packet(1, 0x33, 400, 0xFF, 1, 2, 1, 255)
    load += shorten(model.gram_packet(1, 0, random_hermitian(rng, 300)))
    block = model.run_block(load, [])
    outputs = parsed(block)
    assert len(outputs) == 1
    assert outputs[0]["abort"] == 1 and outputs[0]["length"] == 1
    assert (outputs[0]["slot"], outputs[0]["tag"], outputs[0]["pass"], outputs[0]["subcarrier"]) == (1, 0x33, 0, 0)
    assert outputs[0]["drops"] == 1
    assert block.slots[1].state == model.FREE


def test_long_packets_abort():
    print("a Gram, MF or prior packet one beat too long for its slot aborts it like a short one")
    load, priors = small_batch(0, 0x36, passes=2, seed=9)
    header_end = 2 + model.GRAM_LENGTH
    long_gram = load[:header_end - 1] + [(load[header_end - 1][0], 0), load[header_end - 1]]
    long_mf = load[:-1] + [(load[-1][0], 0), load[-1]]
    long_prior = priors[1][:-1] + [(priors[1][-1][0], 0), priors[1][-1]]
    for gram, prior, pass_number in ((long_gram, [], 0), (long_mf, [], 0), (load, long_prior, 1)):
        block = model.run_block(gram, prior)
        aborts = [(o["tag"], o["pass"]) for o in parsed(block) if o["abort"]]
        assert aborts == [(0x36, pass_number)]
        assert block.drops == 1 and block.slots[0].state == model.FREE


def test_resource_block_out_of_range_aborts():
    print("a Gram packet for a resource block at or beyond RBS aborts the load")
    rng = random.Random(5)
    load = model.cfg_packet(0, 0x34, 400, 0xFF, 1, 2, 1, 255)
    load += model.gram_packet(0, 2, random_hermitian(rng, 300))
    outputs = parsed(model.run_block(load, []))
    assert [(o["abort"], o["pass"]) for o in outputs] == [(1, 0)]


def test_short_prior_aborts_wait():
    print("a prior packet one beat short for a waiting slot aborts it with the pass that was due")
    load, priors = small_batch(0, 0x21, passes=3, seed=6)
    block = model.run_block(load, shorten(priors[1]))
    outputs = parsed(block)
    assert len(outputs) == 13
    assert (outputs[-1]["abort"], outputs[-1]["pass"], outputs[-1]["tag"]) == (1, 1, 0x21)
    assert block.drops == 1


def test_prior_after_short_prior_taken():
    print("a prior packet that follows a short one for another batch is parsed from its own header")
    first, first_priors = small_batch(1, 0x23, passes=2, seed=7)
    second, second_priors = small_batch(1, 0x24, passes=2, seed=8)
    block = model.run_block(first + second, shorten(first_priors[1]) + second_priors[1])
    outputs = parsed(block)
    assert [(o["tag"], o["pass"], o["abort"]) for o in outputs if o["pass"] == 1] \
        == [(0x23, 1, 1)] + [(0x24, 1, 0)] * 12
    reference = model.run_block(second, second_priors[1])
    assert [r for r in results(block) if r[1] == 0x24] == results(reference)


def test_stale_prior_dropped():
    print("priors whose tag matches no slot are dropped with no effect")
    load, priors = small_batch(0, 0x21, passes=2, seed=7)
    _, stale = small_batch(0, 0x51, passes=2, seed=8)
    block = model.run_block(load, stale[1] + priors[1])
    reference = model.run_block(load, priors[1])
    assert block.drops == 1
    assert results(block) == results(reference)
    assert all(o["drops"] == 1 for o in parsed(block))


def test_prior_with_wrong_pass_dropped():
    print("priors with the right tag and a wrong pass for a waiting slot are dropped with no effect")
    waiting, waiting_priors = small_batch(0, 0x25, passes=2, seed=14)
    running, running_priors = small_batch(1, 0x26, passes=2, seed=15)
    reference = model.run_block(waiting + running, running_priors[1] + waiting_priors[1])
    for pass_number in (0, 3):
        wrong = [(model.prior_header(0x25, pass_number), 0)] + waiting_priors[2][1:]
        block = model.run_block(waiting + running, running_priors[1] + wrong + waiting_priors[1])
        assert ("drop", "prior", "no slot for tag 25 pass %d" % pass_number) in block.events
        assert results(block) == results(reference)
        assert block.drops == 1


def test_header_only_prior_aborts_wait():
    print("a prior packet of its header alone for a waiting slot aborts it with the pass that was due")
    load, _ = small_batch(1, 0x27, passes=2, seed=16)
    block = model.run_block(load, model.make_packet([model.prior_header(0x27, 1)]))
    outputs = parsed(block)
    assert [(o["abort"], o["pass"]) for o in outputs] == [(0, 0)] * 12 + [(1, 1)]
    assert ("abort", 1, 0x27, 1, "prior packet") in block.events
    assert block.drops == 1


def test_configuration_held_for_busy_slot():
    print("a configuration for a busy slot waits until that slot frees")
    first, first_priors = small_batch(0, 0x01, passes=2, seed=9)
    second, _ = small_batch(0, 0x02, seed=10)
    block = model.run_block(first + second, first_priors[1])
    outputs = parsed(block)
    assert [o["tag"] for o in outputs] == [0x01] * 24 + [0x02] * 12
    assert ("hold", "gram", 0) in block.events
    assert block.drops == 0


def test_prior_held_while_previous_pass_runs():
    print("priors that arrive while their slot runs the previous pass are held, then taken")
    load, priors = small_batch(0, 0x05, passes=2, seed=11)
    block = model.Block(load, priors[1]).run()
    assert ("hold", "prior", 0) in block.events
    assert results(block) == results(model.run_block(load, priors[1]))
    assert block.drops == 0


def test_prior_during_load_dropped():
    print("priors that arrive while their slot still loads match nothing and are dropped")
    load, priors = small_batch(0, 0x06, passes=2, seed=12)
    block = model.Block(load[:-49], priors[1]).run()
    outputs = parsed(block)
    assert block.drops == 1
    assert [(o["abort"], o["pass"]) for o in outputs] == [(1, 0)]


def test_timeout_in_load():
    print("a load that misses its MF packet times out with an abort packet for pass 0")
    load, _ = small_batch(1, 0x62, seed=13)
    follow, _ = small_batch(1, 0x63, seed=14)
    block = model.run_block(load[:-49] + follow, [])
    outputs = parsed(block)
    assert (outputs[0]["abort"], outputs[0]["tag"], outputs[0]["pass"]) == (1, 0x62, 0)
    assert [o["tag"] for o in outputs[1:]] == [0x63] * 12


def test_abort_causes():
    print("each abort packet carries the cause of its own abort, and results carry 0")
    load, priors = small_batch(0, 0x71, passes=2, timeout=0, seed=18)
    rng = random.Random(19)
    short_gram = model.cfg_packet(0, 0x72, 400, 0xFF, 1, 1, 1, 255)
    short_gram += shorten(model.gram_packet(0, 0, random_hermitian(rng, 300)))
    wide_mf = model.cfg_packet(0, 0x73, 400, 0xFF, 1, 1, 1, 255)
    wide_mf += model.mf_packet(0, 1, [[(0, 0)] * model.USERS] * 12)
    cases = [
        (short_gram, [], 0x72, 0, model.CAUSE_LOAD_PACKET),
        (wide_mf, [], 0x73, 0, model.CAUSE_LOAD_PACKET),
        (load[:-49], [], 0x71, 0, model.CAUSE_LOAD_TIMEOUT),
        (load, [], 0x71, 1, model.CAUSE_PRIOR_TIMEOUT),
        (load, shorten(priors[1]), 0x71, 1, model.CAUSE_PRIOR_PACKET),
        (load, model.make_packet([model.prior_header(0x71, 1)]), 0x71, 1, model.CAUSE_PRIOR_PACKET),
    ]
    for gram, prior, tag, pass_number, cause in cases:
        outputs = parsed(model.run_block(gram, prior))
        aborts = [(o["tag"], o["pass"], o["cause"]) for o in outputs if o["abort"]]
        assert aborts == [(tag, pass_number, cause)]
        assert all(o["cause"] == 0 for o in outputs if not o["abort"])


def test_abort_cause_bits():
    print("CAUSE sits in header bits 58:57 of an abort packet")
    load, _ = small_batch(1, 0x74, passes=2, timeout=0, seed=20)
    block = model.run_block(load, model.make_packet([model.prior_header(0x74, 1)]))
    header = block.outputs[-1][0][0]
    assert header >> 57 == (model.TYPE_OUT << 3) | (1 << 2) | model.CAUSE_PRIOR_PACKET
    assert (header >> 56) & 1 == 1


def test_both_slots_keep_own_cause():
    print("when both slots abort, each abort packet carries its own slot's cause")
    waiting, _ = small_batch(0, 0x75, passes=2, timeout=0, seed=21)
    rng = random.Random(22)
    loading = model.cfg_packet(1, 0x76, 400, 0xFF, 1, 2, 1, 255)
    loading += model.gram_packet(1, 0, random_hermitian(rng, 300))
    loading += model.make_packet([(model.TYPE_MF << 60) | (1 << 56)])
    block = model.run_block(waiting + loading, [])
    aborts = [(o["slot"], o["tag"], o["pass"], o["cause"]) for o in parsed(block) if o["abort"]]
    assert sorted(aborts) == [(0, 0x75, 1, model.CAUSE_PRIOR_TIMEOUT), (1, 0x76, 0, model.CAUSE_LOAD_PACKET)]
    assert block.drops == 1


def test_header_mask_bits():
    print("bits 31:24 of every output header carry MASK, and bits 23:0 are zero")
    for mask in (0x00, 0xFF, 0x96):
        load, priors = small_batch(1, 0x77, passes=2, mask=mask, timeout=0, seed=23)
        block = model.run_block(load, model.make_packet([model.prior_header(0x77, 1)]))
        headers = [packet[0][0] for packet in block.outputs]
        assert len(headers) == 13 and block.outputs[-1][0][0] >> 59 & 1 == 1
        assert all((header >> 24) & 0xFF == mask and header & 0xFFFFFF == 0 for header in headers)


def test_abort_carries_own_mask():
    print("an abort packet carries its batch's MASK, and the next batch in the slot carries its own")
    rng = random.Random(24)
    short_gram = model.cfg_packet(0, 0x78, 400, 0x5A, 1, 1, 1, 255)
    short_gram += shorten(model.gram_packet(0, 0, random_hermitian(rng, 300)))
    waiting, _ = small_batch(0, 0x79, passes=2, mask=0xA5, seed=25)
    following, _ = small_batch(0, 0x7A, mask=0x5A, seed=26)
    block = model.run_block(short_gram + waiting + following, model.make_packet([model.prior_header(0x79, 1)]))
    seen = [(o["tag"], o["abort"], o["mask"]) for o in parsed(block)]
    assert seen[0] == (0x78, 1, 0x5A)
    assert seen[1:13] == [(0x79, 0, 0xA5)] * 12
    assert seen[13] == (0x79, 1, 0xA5)
    assert seen[14:] == [(0x7A, 0, 0x5A)] * 12


def test_slots_keep_own_mask():
    print("with both slots in flight, each header carries its own slot's MASK")
    first, first_priors = small_batch(0, 0x7B, passes=2, mask=0x00, seed=27)
    second, second_priors = small_batch(1, 0x7C, passes=2, mask=0xFF, seed=28)
    block = model.run_block(first + second, first_priors[1] + second_priors[1])
    outputs = parsed(block)
    assert len(outputs) == 48
    assert all(o["mask"] == (0x00 if o["slot"] == 0 else 0xFF) for o in outputs)
    assert all(o["z"] == [(0, 0)] * model.USERS and o["gains"] == [0] * model.USERS
               for o in outputs if o["slot"] == 0)


def test_abort_cause_needs_load_or_wait():
    print("a timeout has a cause only in LOAD and WAIT")
    assert model.abort_cause("timeout", model.LOAD) == model.CAUSE_LOAD_TIMEOUT
    assert model.abort_cause("timeout", model.WAIT) == model.CAUSE_PRIOR_TIMEOUT
    for state in (model.FREE, model.RUN, model.DRAIN):
        with pytest.raises(ValueError):
            model.abort_cause("timeout", state)


def test_same_tag_matches_slot_zero_first():
    print("with the same tag in both slots, slot 0 takes the priors first")
    first, priors = small_batch(0, 0x44, passes=2, seed=15)
    second, _ = small_batch(1, 0x44, passes=2, seed=16)
    block = model.Block(first + second, priors[1] + priors[1]).run()
    taken = [o["slot"] for o in parsed(block) if o["pass"] == 1]
    assert taken[:12] == [0] * 12 and taken[12:] == [1] * 12


def test_drop_count_saturates():
    print("the drop count saturates at 255")
    junk = model.make_packet([0x7 << 60])
    load, _ = small_batch(0, 0x12, seed=17)
    block = model.run_block(junk * 300 + load, [])
    assert block.drops == 255
    assert all(o["drops"] == 255 for o in parsed(block))


def test_cases_up_to_date():
    print("tests/cases matches a fresh run of make_cases.py")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "make_cases.py")
    completed = subprocess.run([sys.executable, script, "--check"], capture_output=True, text=True)
    print(completed.stdout)
    assert completed.returncode == 0


# Stream layouts and case files

def test_word_layouts():
    print("entries, prior words and configuration fields sit where the interface puts them")
    assert model.pack_pair((1, -1), (-2, 3)) == 0x0003FFFE_FFFF0001
    means = [[(-1, 2), (3, -4)] + [(0, 0)] * 6]
    variances = [[128, 255, 0, 1, 2, 3, 4, 5]]
    words = model.prior_words(means, variances)
    assert words == [0x0000_0000_FC03_02FF, 0, 0x0504_0302_0100_FF80]
    config = model.cfg_packet(1, 0xAB, 0x1234, 0x0F, 2, 4, 3, 0xCD)
    assert config[0] == (0x1100_0000_0000_0000, 0)
    assert config[1] == (0x00CD_0342_0F12_34AB, 1)
    header = model.prior_packet(0x5A, 2, means, variances)[0][0]
    assert header == 0x405A_8000_0000_0000


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    assert lines[0] == "// generated by model/make_cases.py"
    return [line for line in lines[1:] if line]


@pytest.mark.parametrize("name", ["workload", "halfload", "idle", "backpressure", "malformed", "limits",
                                  "sigma", "reset_pre", "reset_post", "timeout", "drops", "load_abort",
                                  "stale_priors", "abort_causes", "mask_slots", "mask_aborts", "mask_reset_pre",
                                  "mask_reset_post"])
def test_case_files_consistent(name):
    print("case %s: counts match, packets are well formed and unique" % name)
    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", name)
    streams = [read_hex(os.path.join(folder, f)) for f in ("gram.hex", "prior.hex", "expect.hex")]
    counts = [int(line, 16) for line in read_hex(os.path.join(folder, "count.hex"))]
    assert counts[:3] == [len(lines) for lines in streams]
    assert all(len(line) == 17 and line[0] in "01" for lines in streams for line in lines)

    beats = [(int(line[1:], 16), int(line[0])) for line in streams[2]]
    packets, rest = model.split_packets(beats)
    assert rest == []
    seen = set()
    for packet in packets:
        output = model.parse_output(packet)
        assert output["type"] == model.TYPE_OUT
        assert output["length"] == (1 if output["abort"] else 7)
        if output["abort"]:
            assert output["cause"] in ((0, 1) if output["pass"] == 0 else (2, 3))
        else:
            assert output["cause"] == 0
        assert output["drops"] <= counts[3]
        assert output["reserved"] == 0
        key = (output["slot"], output["tag"], output["pass"], output["subcarrier"], output["abort"])
        assert key not in seen
        seen.add(key)
