# ============================================================================
# test_scenes.py : scene generator, reference and point-target acceptance
# ============================================================================

import copy
import json
import math
import os

import numpy as np
import pytest

from model import acceptance, geometry, reference, scenes

FULL_SCENES = os.environ.get("TW_FULL_SCENES") == "1"
POWER_LIMIT = acceptance.POWER_LIMIT
ALL_SCENES = scenes.scene_names()


@pytest.fixture(scope="module")
def results():
    return {}


def scene_result(results, name):
    if name not in results:
        results[name] = acceptance.run_scene(scenes.load(name))
    return results[name]


# ---------------------------------------------------------------- scene generator
def test_scene_files_load():
    assert len(ALL_SCENES) >= 6
    for name in ALL_SCENES:
        scene = scenes.load(name)
        assert scene.targets
        for low, high in scene.window:
            assert -(1 << 47) <= low <= high < (1 << 47) and high - low <= geometry.WINDOW_WIDTH_MAX


# At 14 kHz the squinted window lies more than 32,768 echoes ahead of the
# burst centre, which needs the upper halves of WINDOW_LOW and WINDOW_HIGH.
def test_squint_window_needs_wide_registers():
    scene = scenes.load("squint")
    assert scene.radar.prf == 14000.0
    assert min(low for low, _ in scene.window) < -(1 << 31)


def test_scene_outside_registers_refused():
    with open(os.path.join(scenes.SCENE_FOLDER, "squint.json")) as stream:
        data = json.load(stream)
    data["radar"]["prf"] = 30000.0
    with pytest.raises(ValueError, match="does not fit the registers"):
        scenes.from_dict(data)


def test_replica_fits_its_format():
    replica = scenes.replica(scenes.load("midway").radar)
    assert replica.shape == (4096, 2)
    assert replica.min() >= -32768 and replica.max() <= 32767
    magnitude = np.hypot(replica[:, 0], replica[:, 1])
    assert abs(magnitude.max() - 32767) <= 1


def test_positive_doppler_advances_phase():
    scene = scenes.load("low_prf_high_rate")
    target = scene.targets[0]
    burst = scene.bursts_for(0)[0]
    samples = scenes.burst_echoes(scene, burst)
    echoes = samples[..., 0] + 1j * samples[..., 1]
    lag = np.sum(echoes[1:] * np.conj(echoes[:-1]))

    # Mid-burst Doppler of the target, in cycles per echo
    time = burst.centre_echo / scene.radar.prf
    expected = scenes.doppler(scene.radar, target, time) / scene.radar.prf
    assert expected > 0.01
    assert abs(np.angle(lag) / (2 * np.pi) - expected) < 0.05 * expected


def test_echo_delay_sets_range_bin():
    scene = scenes.load("low_prf_walk")
    target = scene.targets[0]
    burst = scene.bursts_for(0)[1]
    samples = scenes.burst_echoes(scene, burst)
    spectrum = reference.echo_spectra(samples[128:129], reference._replica_complex(scene))
    compressed = np.fft.ifft(spectrum[0]) * scenes.RANGE_POINTS
    slant = scenes.range_history(scene.radar, target, (burst.first_echo + 128) / scene.radar.prf)
    expected = (slant - scene.near_range[0]) / scene.radar.bin_spacing
    assert abs(int(np.argmax(np.abs(compressed[:3072]))) - expected) <= 0.5


def test_schedule_matches_geometry():
    scene = scenes.load("swath_four")
    setup, _ = scenes.registers(scene)
    for subswath in range(4):
        for burst in scene.bursts_for(subswath)[:3]:
            cycle = geometry.cycle_of(setup, subswath, burst.first_echo)
            assert cycle is not None
            assert geometry.burst_centre(setup, subswath, cycle) == burst.centre_echo


# ---------------------------------------------------------------- reference
def test_reference_range_matches_inverse_transform():
    scene = scenes.load("low_prf_high_rate")
    burst = scene.bursts_for(0)[1]
    samples = scenes.burst_echoes(scene, burst)[100:104]
    spectra = reference.echo_spectra(samples, reference._replica_complex(scene))
    columns = np.arange(150, 170)
    direct = np.fft.ifft(spectra, axis=-1)[:, columns] * scenes.RANGE_POINTS
    walked = reference.compressed_at(spectra, np.zeros(4), columns.astype(float))
    assert np.allclose(walked, direct, rtol=0, atol=1e-9 * np.abs(direct).max())

    # A walk of one bin moves the samples by exactly one column
    shifted = reference.compressed_at(spectra, np.ones(4), columns[:-1].astype(float))
    assert np.allclose(shifted, direct[:, 1:], rtol=0, atol=1e-9 * np.abs(direct).max())


def test_reference_peak_at_target():
    for name in ("low_prf_high_rate", "low_prf_walk"):
        scene = scenes.load(name)
        bursts = scenes.simulate(scene)
        for patch in reference.target_patches(scene, bursts):
            power = patch["power"]
            row, column = np.unravel_index(np.argmax(power), power.shape)
            target = patch["target"]
            assert patch["lines"][row] == round(scene.target_line(target))
            assert abs(patch["columns"][column] - scene.target_column(target)) <= 1.0


# ---------------------------------------------------------------- acceptance
@pytest.mark.parametrize("name", ALL_SCENES)
def test_scene(results, name):
    scene = scenes.load(name)
    if scene.slow and not FULL_SCENES:
        pytest.skip("full scene, run by make scenes or with TW_FULL_SCENES=1")
    result = scene_result(results, name)
    assert result.targets
    for entry in result.targets:
        assert entry.reference_looks >= 2, entry.name
    assert result.passed, "\n" + acceptance.table(result)


def test_midway_looks_fall_between_bins(results):
    result = scene_result(results, "midway")
    fractions = [f / 64.0 for t in result.targets for f in t.bin_fractions]
    assert len(fractions) >= 3
    near_half = [f for f in fractions if abs(f - 0.5) <= 0.125]
    assert len(near_half) * 2 >= len(fractions), fractions


# ---------------------------------------------------------------- planted faults
def broken(results, change):
    """Scene check fed with the real chain output, altered."""
    good = scene_result(results, "low_prf_high_rate")

    def model(setup, grid, replica, echoes, **options):
        for _ in echoes:
            pass
        output = copy.deepcopy(good.output)
        for lines in output.lines.values():
            for line in lines:
                line.power = change(line.power)
        return output

    return good, acceptance.run_scene(scenes.load("low_prf_high_rate"), model=model)


def test_check_fails_on_shifted_image(results):
    good, result = broken(results, lambda power: np.roll(power, 2))
    assert good.passed and not result.passed
    assert result.targets[0].column_offset == good.targets[0].column_offset + 2


def test_check_fails_on_low_power(results):
    good, result = broken(results, lambda power: power * 8 // 10)
    assert good.passed and not result.passed
    drop = result.targets[0].power_difference - good.targets[0].power_difference
    assert math.isclose(drop, 10 * math.log10(0.8), abs_tol=0.01)


# Fast scenes that show each planted fault of the acceptance record
FAULT_SCENES = {
    "bins written to column r + D_b": "low_prf_walk",
    "walk rotation with unsigned bin index": "low_prf_walk",
    "deramp rate with the wrong sign": "low_prf_high_rate",
}


@pytest.mark.parametrize("description, fault", [(d, f) for d, _, f in acceptance.PLANTED])
def test_check_fails_on_planted_fault(description, fault):
    with acceptance.planted(fault):
        result = acceptance.run_scene(scenes.load(FAULT_SCENES[description]))
    assert not result.passed
    assert min(t.power_difference for t in result.targets) < -POWER_LIMIT
