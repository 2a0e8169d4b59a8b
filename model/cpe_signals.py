# Test signals for the model

import math
import random

POINTS = 4096
SAMPLE_MAX = 2047
SAMPLE_MIN = -2048


def quantize(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, math.floor(value + 0.5)))


def split_frames(samples):
    return [samples[start:start + POINTS] for start in range(0, len(samples), POINTS)]


def psk(order, frame_count, offset_bins, samples_per_symbol, amplitude, dip=0.0,
        noise_rms=0.0, seed=1, timing=0.37):
    """PSK of the given order with rectangular symbols and a dip at every symbol edge."""
    generator = random.Random(seed)
    total = frame_count * POINTS
    phase_step = 2.0 * math.pi * offset_bins / POINTS
    rotation = math.pi / order if order == 4 else 0.0
    samples = []
    symbol_index = None
    symbol_phase = 0.0

    for n in range(total):
        position = (n + timing) / samples_per_symbol
        if math.floor(position) != symbol_index:
            symbol_index = math.floor(position)
            symbol_phase = 2.0 * math.pi * generator.randrange(order) / order + rotation
        envelope = 1.0 - dip * 0.5 * (1.0 + math.cos(2.0 * math.pi * position))
        phase = phase_step * n + symbol_phase
        real = amplitude * envelope * math.cos(phase) + generator.gauss(0.0, noise_rms)
        imag = amplitude * envelope * math.sin(phase) + generator.gauss(0.0, noise_rms)
        samples.append((quantize(real), quantize(imag)))

    return split_frames(samples)


def tone(frame_count, frequency_bins, amplitude, modulation_bins=0.0, depth=0.0,
         noise_rms=0.0, seed=1, gains=None):
    """Complex tone, optionally amplitude modulated, with a gain for every frame."""
    generator = random.Random(seed)
    total = frame_count * POINTS
    samples = []

    for n in range(total):
        gain = gains[n // POINTS] if gains else 1.0
        envelope = 1.0 + depth * math.cos(2.0 * math.pi * modulation_bins * n / POINTS)
        phase = 2.0 * math.pi * frequency_bins * n / POINTS
        real = gain * amplitude * envelope * math.cos(phase)
        imag = gain * amplitude * envelope * math.sin(phase)
        if noise_rms:
            real += generator.gauss(0.0, noise_rms)
            imag += generator.gauss(0.0, noise_rms)
        samples.append((quantize(real), quantize(imag)))

    return split_frames(samples)


def noise(frame_count, noise_rms, seed=1):
    generator = random.Random(seed)
    samples = [(quantize(generator.gauss(0.0, noise_rms)), quantize(generator.gauss(0.0, noise_rms)))
               for _ in range(frame_count * POINTS)]
    return split_frames(samples)
