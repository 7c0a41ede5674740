# ============================================================================
# test_model_chain.py : whole chain and the committed case files
# ============================================================================

import filecmp
import os
from dataclasses import replace

import numpy as np
import pytest

from model import azimuth, chain, geometry as geo
from model.mosaic import unpack_header


def _read_lines(path):
    lines = []
    with open(path) as stream:
        for text in stream:
            header, pixels = text.split()
            lines.append((unpack_header(int(header, 16)), np.frombuffer(bytes.fromhex(pixels), np.uint8)))
    return lines


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    folders = {}
    for name in chain.CASES:
        folders[name] = str(tmp_path_factory.mktemp(name))
        chain.write_case(name, folders[name])
    return folders


@pytest.fixture(scope="module")
def regenerated(cases):
    return cases["short"]


@pytest.mark.parametrize("name", sorted(chain.CASES))
def test_case_files_are_current(cases, name):
    committed = os.path.join(chain.CASE_FOLDER, name)
    names = sorted(os.listdir(cases[name]))
    assert names == sorted(os.listdir(committed))
    for file in names:
        assert filecmp.cmp(os.path.join(cases[name], file), os.path.join(committed, file), shallow=False), file


def test_targets_focus_at_their_place(regenerated):
    spec = chain.short_case()
    grid = spec["grid"]
    for polarization, suffix in enumerate("ab"):
        lines = _read_lines(os.path.join(regenerated, "lines_%s.txt" % suffix))
        for target in spec["scenes"][polarization].targets:
            rows = [(h["line"], p) for h, p in lines if h["subswath"] == target.subswath]
            image = np.array([p for _, p in rows], dtype=np.int64)
            expected_line = (target.zero_doppler * geo.TIME_ONE - grid.origin) / grid.pitch
            column = int(round(target.range_bin))
            near = image[:, column - 3:column + 4]
            row, offset = np.unravel_index(np.argmax(near), near.shape)
            assert abs(rows[row][0] - expected_line) <= 1.0
            assert abs(column - 3 + offset - target.range_bin) <= 1.0
            assert near.max() > 120


def test_line_headers(regenerated):
    for polarization, suffix in enumerate("ab"):
        lines = _read_lines(os.path.join(regenerated, "lines_%s.txt" % suffix))
        for subswath in range(4):
            numbers = [h["line"] for h, _ in lines if h["subswath"] == subswath]
            assert numbers == list(range(numbers[0], numbers[0] + len(numbers)))
        assert max(h["looks"] for h, _ in lines) == 2
        assert all(h["polarization"] == polarization and h["missing"] == 0 for h, _ in lines)
        replaced = [h for h, _ in lines if h["replaced"]]
        if polarization == 0:
            assert not replaced
        else:
            assert replaced and all(h["subswath"] == 2 and h["replaced"] == 1 for h in replaced)


def test_centroid_latch():
    spec = chain.short_case()
    geometry = spec["geometry"]
    scene = spec["scenes"][0]
    echoes = chain.burst_echoes(scene, geometry, range(2))
    result = chain.focus(geometry, spec["grid"], chain.replica_spectrum(scene), echoes)
    host = [geometry.subswaths[s].centroid % 2 ** 48 for s in range(4)]
    first = {s: use for s, burst, use in result.centroids if burst < 4}
    second = {s: use for s, burst, use in result.centroids if burst >= 4}
    for subswath in range(4):
        assert np.all(first[subswath] == host[subswath])
        assert not np.all(second[subswath] == host[subswath])



def test_fault_case_headers(cases):
    lines = _read_lines(os.path.join(cases["faults"], "lines_a.txt"))
    by_subswath = {s: [h for h, _ in lines if h["subswath"] == s] for s in range(4)}

    # CRC errors on the first and the last echo of a burst
    assert {h["replaced"] for h in by_subswath[0]} == {0, 1}
    assert {h["replaced"] for h in by_subswath[3]} == {0, 1}

    # A skipped burst and the burst cut by the link loss count as missing
    for subswath in (1, 2):
        missing = [h for h in by_subswath[subswath] if h["missing"]]
        assert missing and all(h["missing"] == 1 for h in missing)
        assert any(h["looks"] == 0 for h in missing)
    assert not any(h["missing"] for s in (0, 3) for h in by_subswath[s])

    with open(os.path.join(cases["faults"], "case.txt")) as stream:
        summary = dict(line.strip().split(" = ") for line in stream)
    assert summary["link_loss_a"] != "none" and summary["link_loss_b"] == "none"


def test_link_loss_resets_centroid():
    spec = chain.short_case()
    geometry = spec["geometry"]
    scene = spec["scenes"][0]
    echoes = chain.burst_echoes(scene, geometry, range(3), loss=(2, 1, 20, 2))
    result = chain.focus(geometry, spec["grid"], chain.replica_spectrum(scene), echoes)
    assert result.link_losses == 1
    host = geometry.subswaths[0].centroid % 2 ** 48
    uses = [(s, burst, use) for s, burst, use in result.centroids if s == 0]
    assert np.all(uses[0][2] == host) and not np.all(uses[1][2] == host)
    assert np.all(uses[2][2] == host)
    assert (2, 6) not in [(d.subswath, d.burst_number) for d in result.descriptors]


def test_link_loss_in_first_burst():
    # The first burst of subswath 1 is lost after its echo 20, so its lines
    # leave from its first window line with a missing count.
    spec = chain.short_case()
    geometry, grid = spec["geometry"], spec["grid"]
    scene = spec["scenes"][0]
    echoes = chain.burst_echoes(scene, geometry, range(3), loss=(1, 0, 20, 2))
    result = chain.focus(geometry, grid, chain.replica_spectrum(scene), echoes)
    first, last = geo.window_lines(grid, geometry.subswaths[1], geo.burst_centre(geometry, 1, 0))
    following = geo.window_lines(grid, geometry.subswaths[1], geo.burst_centre(geometry, 1, 1))[0]
    lines = result.lines[1]
    assert first < following <= last
    assert [line.line for line in lines[:2]] == [first, first + 1]
    assert all(line.missing == (line.line <= last) for line in lines)
    assert all(line.looks == 0 for line in lines if line.line < following)
    assert all(line.looks > 0 for line in lines if following <= line.line <= last)


def test_geometry_commit_reaches_next_burst():
    spec = chain.short_case()
    geometry = spec["geometry"]
    scene = spec["scenes"][0]
    moved = replace(geometry, version=2, subswaths=[replace(sub, near_range=sub.near_range + (40 << 14))
                                                    for sub in geometry.subswaths])
    too_fast = replace(geometry, version=3, prf=14000)
    echoes = chain.burst_echoes(scene, geometry, range(2))
    echoes.insert(300, chain.GeometryCommit(too_fast))
    echoes.insert(301, chain.GeometryCommit(moved))
    result = chain.focus(geometry, spec["grid"], chain.replica_spectrum(scene), echoes)

    # Echo 300 lies inside the burst of subswath 0 in cycle 1
    versions = [(d.subswath, d.cycle_number, d.geometry_version) for d in result.descriptors]
    assert versions[:5] == [(0, 0, 1), (1, 0, 1), (2, 0, 1), (3, 0, 1), (0, 1, 1)]
    assert all(version == 2 for _, _, version in versions[5:])
    assert result.refused_commits == 1
    with pytest.raises(ValueError):
        moved_window = replace(geometry, subswaths=[replace(geometry.subswaths[0], window_low=0)] +
                               geometry.subswaths[1:])
        chain.focus(geometry, spec["grid"], chain.replica_spectrum(scene),
                    [chain.GeometryCommit(moved_window)])


def test_control_reset_outcome():
    spec = chain.short_case()
    geometry, grid = spec["geometry"], spec["grid"]
    scene = spec["scenes"][0]
    replica = chain.replica_spectrum(scene)
    echoes = chain.burst_echoes(scene, geometry, range(3))

    # Reset after echo 20 of subswath 1 in cycle 1, chain running again from
    # echo 10 of subswath 0 in cycle 2
    def position(subswath, cycle, index):
        number = geo.burst_first_echo(geometry, subswath, cycle) + index
        return next(i for i, e in enumerate(echoes) if e.echo_number == number)

    stop, start = position(1, 1, 20), position(0, 2, 10)
    reset = echoes[:stop + 1] + [chain.ControlReset()] + echoes[start:]
    result = chain.focus(geometry, grid, replica, reset, detection_shift=4, output_offset=20)
    plain = chain.focus(geometry, grid, replica, echoes, detection_shift=4, output_offset=20)
    assert result.control_resets == 1

    # Lines of bursts closed before the reset leave as without it
    def key(line):
        return (line.line, line.looks, line.missing, line.replaced, line.line_echo, line.codes.tobytes())

    before = [key(line) for line in plain.lines[0]
              if geo.last_cycle_of_line(geometry, grid, 0, line.line) <= 1]
    assert before and [key(line) for line in result.lines[0]][:len(before)] == before

    # The cut burst is declared missing, the bursts skipped while stopped are not
    missing = [line for line in result.lines[1] if line.missing]
    assert missing and all(line.missing == 1 for line in missing)
    assert not any(line.missing for s in (0, 2, 3) for line in result.lines[s])

    # The next burst opens in mid-burst with the host centroid
    after = [d for d in result.descriptors if d.cycle_number == 2]
    assert (after[0].subswath, after[0].first_echo_number) == (0, geo.burst_first_echo(geometry, 0, 2))
    host = geometry.subswaths[0].centroid % 2 ** 48
    uses = [use for s, burst, use in result.centroids if s == 0]
    assert np.all(uses[-1] == host) and not np.all(uses[-2] == host)


def test_cut_case_headers(cases):
    lines = _read_lines(os.path.join(cases["cut"], "lines_a.txt"))
    short = {(h["subswath"], h["line"]): h for h, _ in _read_lines(os.path.join(cases["short"], "lines_a.txt"))}

    # The cut echo closes its burst as a replaced echo
    cut = [h for h, _ in lines if h["subswath"] == 1 and h["replaced"]]
    assert cut and all(h["replaced"] == 1 and h["missing"] == 0 for h in cut)

    # The burst after the cut is never opened, so subswath 2 starts a cycle later
    first = {s: min(h["line"] for h, _ in lines if h["subswath"] == s) for s in range(4)}
    assert first[2] > min(line for s, line in short if s == 2)
    assert all(first[s] == min(line for t, line in short if t == s) for s in (0, 1, 3))


# The RTL estimator has no replaced flags. A replaced echo reaches it as a
# zero row, whose lag products are zero, which is the model's skip.
def test_zero_row_is_skipped_by_the_estimator():
    generator = np.random.default_rng(5)
    columns = generator.integers(-2 ** 17, 2 ** 17, size=(3072, 64, 2))
    in_use = np.zeros(32, dtype=np.int64)
    for row in (0, 17, 63):
        zeroed = columns.copy()
        zeroed[:, row] = 0
        replaced = np.zeros(64, dtype=bool)
        replaced[row] = True
        skipped = azimuth.estimate_centroids(columns, replaced, in_use)
        assert np.array_equal(azimuth.estimate_centroids(zeroed, np.zeros(64, dtype=bool), in_use), skipped)
