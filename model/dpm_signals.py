import cmath
import math

POINTS = 64
FULL_SCALE = 32767


def inverse_fft(values):
    """Radix-2 inverse DFT without the 1/N factor."""
    size = len(values)
    data = list(values)
    shift = size.bit_length() - 1
    for index in range(size):
        reverse = int(format(index, f'0{shift}b')[::-1], 2)
        if reverse > index:
            data[index], data[reverse] = data[reverse], data[index]
    span = 2
    while span <= size:
        step = cmath.exp(2j * math.pi / span)
        for base in range(0, size, span):
            weight = 1.0
            for offset in range(span // 2):
                even = data[base + offset]
                odd = data[base + offset + span // 2] * weight
                data[base + offset] = even + odd
                data[base + offset + span // 2] = even - odd
                weight *= step
        span *= 2
    return data


def quantize(value):
    return max(-FULL_SCALE - 1, min(FULL_SCALE, int(math.floor(value + 0.5))))


def pack_pair(h, v):
    parts = [quantize(h.real), quantize(h.imag), quantize(v.real), quantize(v.imag)]
    word = 0
    for index, part in enumerate(parts):
        word |= (part & 0xFFFF) << (16 * index)
    return word


def gaussian_shape(center, width):
    shape = []
    for k in range(POINTS):
        distance = min(abs(k - center), abs(k - center + POINTS), abs(k - center - POINTS))
        shape.append(math.exp(-0.5 * (distance / width) ** 2))
    total = sum(shape)
    return [value / total for value in shape]


def complex_gaussian(rng):
    return complex(rng.gauss(0.0, math.sqrt(0.5)), rng.gauss(0.0, math.sqrt(0.5)))


def weather_dwell(rng, noise=300.0, snr_db=15.0, velocity=20.0, width=2.5, zdr_db=1.0,
                  rho=0.97, phase_deg=40.0, clutter_db=None, clutter_width=0.15):
    """64 sample pairs of one gate: Gaussian Doppler peak, optional zero-Doppler clutter, white noise.

    Powers are per sample and relative to the noise power of one channel.
    """
    noise_power = noise * noise
    weather = gaussian_shape(velocity, width)
    clutter = gaussian_shape(0.0, clutter_width) if clutter_db is not None else None
    weather_power = noise_power * 10.0 ** (snr_db / 10.0)
    clutter_power = noise_power * 10.0 ** (clutter_db / 10.0) if clutter else 0.0
    v_gain = 10.0 ** (-zdr_db / 20.0)
    rotation = cmath.exp(1j * math.radians(phase_deg))
    spread = math.sqrt(max(0.0, 1.0 - rho * rho))

    h_bins = []
    v_bins = []
    for k in range(POINTS):
        common = complex_gaussian(rng)
        own = complex_gaussian(rng)
        weather_amplitude = math.sqrt(weather_power * weather[k] * POINTS)
        h = weather_amplitude * common
        v = weather_amplitude * v_gain * rotation * (rho * common + spread * own)
        if clutter:
            amplitude = math.sqrt(clutter_power * clutter[k] * POINTS)
            ground = amplitude * complex_gaussian(rng)
            h += ground
            v += ground * 0.9
        h_bins.append(h)
        v_bins.append(v)

    h_samples = inverse_fft(h_bins)
    v_samples = inverse_fft(v_bins)
    pairs = []
    for n in range(POINTS):
        h = h_samples[n] / POINTS + noise * complex_gaussian(rng)
        v = v_samples[n] / POINTS + noise * complex_gaussian(rng)
        pairs.append(pack_pair(h, v))
    return pairs


def random_weather(rng, clutter_chance=0.3):
    clutter_db = rng.uniform(15.0, 40.0) if rng.random() < clutter_chance else None
    return weather_dwell(
        rng,
        noise=rng.uniform(150.0, 450.0),
        snr_db=rng.uniform(-6.0, 28.0),
        velocity=rng.uniform(0.0, 64.0),
        width=rng.uniform(0.8, 6.0),
        zdr_db=rng.uniform(-1.5, 4.0),
        rho=rng.uniform(0.85, 0.995),
        phase_deg=rng.uniform(-180.0, 180.0),
        clutter_db=clutter_db,
    )


def tone_dwell(bin_index, h_amplitude=FULL_SCALE, v_amplitude=FULL_SCALE, phase_deg=0.0):
    rotation = cmath.exp(1j * math.radians(phase_deg))
    pairs = []
    for n in range(POINTS):
        turn = cmath.exp(2j * math.pi * bin_index * n / POINTS)
        pairs.append(pack_pair(h_amplitude * turn, v_amplitude * turn * rotation))
    return pairs


def small_dwell(rng, noise, amplitude=0.0, bin_index=0, h_to_v=1.0, phase_deg=0.0):
    """A weak tone on a few LSB of white noise, rounded to whole LSB before packing."""
    rotation = cmath.exp(1j * math.radians(phase_deg))
    offset = rng.uniform(0.0, 2.0 * math.pi)
    pairs = []
    for n in range(POINTS):
        turn = amplitude * cmath.exp(1j * (2.0 * math.pi * bin_index * n / POINTS + offset))
        h = turn + noise * complex_gaussian(rng)
        v = turn * h_to_v * rotation + noise * complex_gaussian(rng)
        pairs.append(pack_pair(h, v))
    return pairs


def noise_dwell(rng, level):
    """White noise of the given RMS on each of H and V, clipped at full scale."""
    return [pack_pair(level * complex_gaussian(rng), level * complex_gaussian(rng)) for _ in range(POINTS)]


def constant_dwell(h, v):
    return [pack_pair(h, v) for _ in range(POINTS)]


def square_dwell(period, phase_i, phase_q, level=FULL_SCALE):
    """Full-scale square waves on I and Q, the same on H and V."""
    half = period // 2
    pairs = []
    for n in range(POINTS):
        real = level if ((n + phase_i) // half) % 2 == 0 else -level - 1
        imag = level if ((n + phase_q) // half) % 2 == 0 else -level - 1
        pairs.append(pack_pair(complex(real, imag), complex(real, imag)))
    return pairs


def alternating_dwell(level):
    return [pack_pair(complex(level, level) * (1 if n % 2 == 0 else -1),
                      complex(-level, level) * (1 if n % 2 == 0 else -1)) for n in range(POINTS)]


# window tables, unsigned with 1.0 = 65536

def hann_window():
    return [min(65535, int(65536.0 * (0.5 - 0.5 * math.cos(2.0 * math.pi * (k + 0.5) / POINTS)) + 0.5))
            for k in range(POINTS)]


def blackman_window():
    table = []
    for k in range(POINTS):
        x = 2.0 * math.pi * (k + 0.5) / POINTS
        value = 0.42 - 0.5 * math.cos(x) + 0.08 * math.cos(2.0 * x)
        table.append(min(65535, max(0, int(65536.0 * value + 0.5))))
    return table


def flat_window():
    return [65535] * POINTS
