"""Bit-exact reference model of the QUIVER-DPM moment arithmetic."""
import math

TL = [round(1024 * math.log2(1 + m / 256)) for m in range(256)]
TE = [round(32768 * 2 ** (j / 256)) for j in range(256)]
ATAN = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(14)]
LK = 737
DB_SCALE = 19266
RESERVED = 0x8000


def log2_fixed(x):
    if x <= 1:
        return 0
    e = x.bit_length() - 1
    if e >= 8:
        m = (x >> (e - 8)) - 256
    else:
        m = (x << (8 - e)) - 256
    return 1024 * e + TL[m]


def db(y):
    return (y * DB_SCALE + 32768) >> 16


def sat(v):
    return max(-32767, min(32767, v))


def exp2_fixed(y):
    k = y >> 10
    j = (y - 1024 * k) >> 2
    if -k >= 16:
        return 0
    return TE[j] >> (-k)


def cordic(x, y):
    m = max(abs(x), abs(y))
    s = 0
    while (m >> s) >= 1 << 20:
        s += 1
    x >>= s
    y >>= s
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        z &= 0xFFFF
    return x, s, z


def signed16(v):
    v &= 0xFFFF
    return v - 65536 if v & 0x8000 else v


def moments(n_pulses, sums_h, sums_v, noise_h, noise_v, threshold):
    """sums_*: dict with pco, pcx, r2re, r2im, r1re, r1im. Returns six 16-bit codes."""
    c_h = (n_pulses + 1) // 2
    c_v = n_pulses // 2
    c1 = n_pulses - 1
    c2 = n_pulses - 2
    p_h = max(1, sums_h["pco"] - c_h * noise_h)
    p_v = max(1, sums_v["pco"] - c_v * noise_v)
    x_h = max(1, sums_h["pcx"] - c_h * noise_v)
    l_h = log2_fixed(p_h) - log2_fixed(c_h)
    l_v = log2_fixed(p_v) - log2_fixed(c_v)
    l_p = (l_h + l_v) >> 1
    r1h, s1h, a1h = cordic(sums_h["r1re"], sums_h["r1im"])
    r1v, s1v, a1v = cordic(sums_v["r1re"], sums_v["r1im"])
    r2, s2, _ = cordic(sums_h["r2re"] + sums_v["r2re"], sums_h["r2im"] + sums_v["r2im"])
    l1 = log2_fixed((r1h << s1h) + (r1v << s1v)) - LK - log2_fixed(c1) - l_p
    l2 = min(0, log2_fixed(r2) + 1024 * s2 - LK - log2_fixed(c2) - l_p)
    lr = l1 - (l2 >> 2)
    rho = 32767 if lr >= 0 else min(32767, exp2_fixed(lr))
    d = signed16(a1v - a1h)
    out = [sat(db(l_h)), sat(db(l_v)), sat(db(l_h - l_v)),
           sat(db(log2_fixed(x_h) - log2_fixed(p_h))), rho, d >> 1]
    if sat(db(l_h - log2_fixed(max(1, noise_h)))) < threshold:
        return [RESERVED] * 6
    return [v & 0xFFFF for v in out]
